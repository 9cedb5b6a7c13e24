// Host port control, register file and list state

module host_ctl (
  input  wire        clk_ctl,
  input  wire        rst_ctl,
  input  wire        rst_ctl_hard,
  input  wire        rst_mem_ctl,
  input  wire        rst_any_ctl,
  input  wire        qspi_cs_n,

  output reg         hold,

  input  wire        transfer_toggle,
  input  wire [2:0]  end_command,
  input  wire        end_clean,
  input  wire [6:0]  end_words,
  input  wire        end_overrun,
  input  wire        write_toggle,
  input  wire [15:0] write_address,
  input  wire [23:0] write_data,
  input  wire        read_toggle,
  input  wire [15:0] read_address,
  output reg  [31:0] read_data,

  output wire        list_commit_valid,
  output wire [6:0]  list_commit_words,
  output wire        list_begin,
  output wire        list_end,
  output wire        list_drop,
  input  wire        list_start_sent,
  input  wire        list_end_sent,
  input  wire [10:0] list_free,

  output wire        tex_commit_valid,
  output wire [5:0]  tex_commit_words,
  input  wire [7:0]  tex_free,

  output wire        log_write_valid,
  output wire [8:0]  log_write_address,
  output wire [23:0] log_write_data,
  output wire        log_discard,
  input  wire        log_overflow,
  output wire        swap_event,
  input  wire        replay_busy,

  output wire [8:0]  shadow_raddr,
  input  wire [23:0] shadow_rdata,

  input  wire        frame_start_toggle,
  input  wire        frame_report_toggle,
  input  wire        range_hit,
  input  wire [8:0]  range_line,
  input  wire        time_hit,
  input  wire [8:0]  time_line,
  input  wire        list_swapped_toggle,
  input  wire        swap_idle,
  input  wire        front_valid_render,
  input  wire        geom_parse_error,
  input  wire        geom_drained,
  input  wire        mem_texw_lost,

  output reg         host_rdy,
  output reg         host_irq_n,
  output reg  [4:0]  soft_reset,
  output wire        list_complete,
  output reg         complete_half,
  output wire        complete_load,
  output wire        back_half
);

  localparam [2:0] CMD_LIST_START = 3'd3;
  localparam [2:0] CMD_LIST_DATA  = 3'd4;
  localparam [2:0] CMD_LIST_END   = 3'd5;
  localparam [2:0] CMD_TEX_DATA   = 3'd6;

  localparam [2:0] LIST_IDLE     = 3'd0;
  localparam [2:0] LIST_BUILDING = 3'd1;
  localparam [2:0] LIST_BAD      = 3'd2;
  localparam [2:0] LIST_DRAINING = 3'd3;
  localparam [2:0] LIST_COMPLETE = 3'd4;

  localparam [31:0] ID_VALUE = 32'h50494C31;

  // Mask the listed bits of a render state register
  function automatic [23:0] render_mask(input [15:0] address);
    if (address == 16'h0010 || address == 16'h0011 || address == 16'h0013 ||
        (address >= 16'h0018 && address <= 16'h001B))
      render_mask = 24'hFFFFFF;
    else if (address == 16'h0012)
      render_mask = 24'h001F01;
    else if (address == 16'h0014)
      render_mask = 24'h000003;
    else if (address == 16'h0015)
      render_mask = 24'h3F3F3F;
    else if (address >= 16'h0020 && address <= 16'h005F)
      render_mask = 24'h0000FF;
    else if (address >= 16'h0100 && address <= 16'h01FF)
      render_mask = 24'h00FFFF;
    else
      render_mask = 24'h000000;
  endfunction

  // Receive the serial side events
  wire host_rst = rst_ctl | hold;
  wire transfer_event;
  wire write_event;
  wire read_event;
  wire transfer_level_unused;
  wire write_level_unused;
  wire read_level_unused;

  host_toggle_rx #(.SYNC(1), .PRIME(0)) transfer_rx (
    .clk(clk_ctl), .rst(host_rst), .toggle(transfer_toggle),
    .level(transfer_level_unused), .event_pulse(transfer_event));

  host_toggle_rx #(.SYNC(1), .PRIME(0)) write_rx (
    .clk(clk_ctl), .rst(host_rst), .toggle(write_toggle),
    .level(write_level_unused), .event_pulse(write_event));

  host_toggle_rx #(.SYNC(1), .PRIME(0)) read_rx (
    .clk(clk_ctl), .rst(host_rst), .toggle(read_toggle),
    .level(read_level_unused), .event_pulse(read_event));

  wire cs_high;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) cs_sync (
    .clk(clk_ctl), .rst(rst_ctl), .d(qspi_cs_n), .q(cs_high));

  // Receive the render and panel events
  wire frame_event;
  wire report_event;
  wire swapped_level;
  wire frame_level_unused;
  wire report_level_unused;

  host_toggle_rx #(.SYNC(1), .PRIME(1)) frame_rx (
    .clk(clk_ctl), .rst(rst_ctl), .toggle(frame_start_toggle),
    .level(frame_level_unused), .event_pulse(frame_event));

  host_toggle_rx #(.SYNC(1), .PRIME(1)) report_rx (
    .clk(clk_ctl), .rst(rst_ctl), .toggle(frame_report_toggle),
    .level(report_level_unused), .event_pulse(report_event));

  // Take the swap acknowledge on the pin reset alone. An acknowledge that
  // arrives while clk_ctl is in reset is kept and taken once the reset has
  // ended, so SWAPS counts every swap exactly once.
  wire swap_arrived;
  reg  ctl_running;
  reg  swap_owed;

  host_toggle_rx #(.SYNC(1), .PRIME(0)) swapped_rx (
    .clk(clk_ctl), .rst(rst_ctl_hard), .toggle(list_swapped_toggle),
    .level(swapped_level), .event_pulse(swap_arrived));

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl)
      ctl_running <= 1'b0;
    else
      ctl_running <= 1'b1;

  always_ff @(posedge clk_ctl or posedge rst_ctl_hard)
    if (rst_ctl_hard)
      swap_owed <= 1'b0;
    else
      swap_owed <= (swap_owed | swap_arrived) & ~ctl_running;

  assign swap_event = ctl_running & (swap_arrived | swap_owed);

  // The toggle level counts swaps, so it names the front half
  assign back_half = ~swapped_level;

  // Hear the walker report that no swap is sampled or in progress
  wire swap_idle_sync;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) swap_idle_synchronizer (
    .clk(clk_ctl), .rst(rst_ctl), .d(swap_idle), .q(swap_idle_sync));

  // Take the front list flag from the walker, which keeps it through a
  // clk_ctl reset. Its four stages make it arrive at least one cycle after
  // the swap acknowledge, even when the two synchronizers resolve a cycle
  // apart, so STATUS never shows it before the back list turns idle.
  wire front_valid_sync;

  sync_bit #(.STAGES(4), .RESET_VALUE(1'b0)) front_sync (
    .clk(clk_ctl), .rst(rst_ctl), .d(front_valid_render), .q(front_valid_sync));

  // End a transfer when CS_N is seen high after its first SCLK edge
  reg        transfer_open;
  reg        end_valid;
  reg [2:0]  end_command_q;
  reg        end_clean_q;
  reg [6:0]  end_words_q;
  reg        end_overrun_q;

  wire transfer_end = transfer_open & cs_high;

  // Stage the accesses one cycle after their event
  reg        write_valid;
  reg [15:0] write_address_q;
  reg [23:0] write_data_q;
  reg        read_stage1;
  reg        read_stage2;
  reg [15:0] read_address_q;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      transfer_open <= 1'b0;
      end_valid     <= 1'b0;
      write_valid   <= 1'b0;
      read_stage1   <= 1'b0;
      read_stage2   <= 1'b0;
    end else if (hold) begin
      transfer_open <= 1'b0;
      end_valid     <= 1'b0;
      write_valid   <= 1'b0;
      read_stage1   <= 1'b0;
      read_stage2   <= 1'b0;
    end else begin
      if (transfer_event)
        transfer_open <= 1'b1;
      else if (transfer_end)
        transfer_open <= 1'b0;
      end_valid   <= transfer_end;
      write_valid <= write_event;
      read_stage1 <= read_event;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (transfer_end) begin
      end_command_q <= end_command;
      end_clean_q   <= end_clean;
      end_words_q   <= end_words;
      end_overrun_q <= end_overrun;
    end
    if (write_event) begin
      write_address_q <= write_address;
      write_data_q    <= write_data[23:0];
    end
    if (read_event)
      read_address_q <= read_address;
  end

  // Decode register writes
  reg  [2:0] list_state;
  reg  [8:0] error;
  reg  [8:0] range_line_q;
  reg  [8:0] time_line_q;
  reg        irq_status;
  reg        irq_enable;
  reg [31:0] frames;
  reg [31:0] swaps;
  reg  [7:0] watchdog;
  reg  [7:0] watchdog_count;
  reg  [1:0] hold_age;
  reg        swap_seen;
  reg        resync;
  reg        ignore_list;

  wire [23:0] write_mask    = render_mask(write_address_q);
  wire        write_render  = write_valid & (write_mask != 24'd0);
  wire        write_error   = write_valid & (write_address_q == 16'h0002);
  wire        write_irq     = write_valid & (write_address_q == 16'h0006);
  wire        write_enable  = write_valid & (write_address_q == 16'h0007);
  wire        write_dog     = write_valid & (write_address_q == 16'h000A);
  wire        write_soft    = write_valid & (write_address_q == 16'h000B);
  wire        framing_reset = write_soft & write_data_q[4];

  // Take render state only into the log of a list under construction
  wire        write_refused = write_render & (list_state != LIST_BUILDING);

  assign log_write_valid   = write_render & (list_state == LIST_BUILDING);
  assign log_write_address = write_address_q[8:0] - 9'h010;
  assign log_write_data    = write_data_q[23:0] & write_mask;

  // Expire the watchdog
  wire [8:0] watchdog_sum    = {1'b0, watchdog_count} + 9'd1;
  wire       watchdog_expire = frame_event & (watchdog != 8'd0) & ~end_valid &
                               (watchdog_sum >= {1'b0, watchdog});

  // Step the list state machine
  reg  [2:0] state_next;
  reg        ignore_next;
  reg        begin_next;
  reg        end_next;
  reg        drop_next;
  reg        commit_list;
  reg        commit_tex;
  reg        go_bad;
  reg        discard_log;
  reg  [8:0] error_set;
  reg        in_list;

  always_comb begin
    state_next  = list_state;
    ignore_next = ignore_list;
    begin_next  = 1'b0;
    end_next    = 1'b0;
    drop_next   = 1'b0;
    commit_list = 1'b0;
    commit_tex  = 1'b0;
    go_bad      = 1'b0;
    discard_log = 1'b0;
    error_set   = 9'd0;
    in_list     = 1'b0;

    // Apply the swap and the drain
    if (swap_event && state_next == LIST_COMPLETE)
      state_next = LIST_IDLE;
    if (geom_drained && state_next == LIST_DRAINING && list_end_sent)
      state_next = LIST_COMPLETE;

    // Act on the transfer that has just ended
    if (end_valid) begin
      if (end_overrun_q && end_command_q == CMD_LIST_DATA)
        error_set[0] = 1'b1;
      if (end_overrun_q && end_command_q == CMD_TEX_DATA)
        error_set[1] = 1'b1;
      if (!end_clean_q)
        error_set[2] = 1'b1;

      case (end_command_q)
        CMD_LIST_START:
          if (end_clean_q) begin
            if (state_next == LIST_COMPLETE || state_next == LIST_DRAINING) begin
              error_set[7] = 1'b1;
              ignore_next  = 1'b1;
            end else begin
              drop_next   = (state_next == LIST_BUILDING);
              begin_next  = 1'b1;
              state_next  = LIST_BUILDING;
              ignore_next = 1'b0;
            end
          end
        CMD_LIST_END:
          if (end_clean_q) begin
            if (state_next == LIST_BUILDING) begin
              end_next   = 1'b1;
              state_next = LIST_DRAINING;
            end else if (state_next != LIST_BAD && !ignore_next) begin
              error_set[2] = 1'b1;
            end
          end
        CMD_LIST_DATA:
          if (!end_clean_q || end_overrun_q) begin
            go_bad = (state_next == LIST_BUILDING);
          end else if (state_next == LIST_BUILDING) begin
            commit_list = 1'b1;
          end else if (state_next != LIST_BAD && !ignore_next) begin
            error_set[2] = 1'b1;
          end
        CMD_TEX_DATA:
          commit_tex = end_clean_q & ~end_overrun_q;
        default: ;
      endcase
    end

    // Spoil the list under construction
    in_list = (state_next == LIST_BUILDING) || (state_next == LIST_DRAINING);
    if (geom_parse_error) begin
      error_set[2] = 1'b1;
      if (in_list && list_start_sent && !begin_next)
        go_bad = 1'b1;
    end
    if (rst_mem_ctl && in_list) begin
      error_set[6] = 1'b1;
      go_bad       = 1'b1;
    end
    if (framing_reset && state_next == LIST_BUILDING)
      go_bad = 1'b1;
    if (watchdog_expire) begin
      error_set[3] = 1'b1;
      if (in_list || state_next == LIST_BAD)
        go_bad = 1'b1;
    end
    if (mem_texw_lost)
      error_set[6] = 1'b1;
    if (log_overflow || write_refused)
      error_set[8] = 1'b1;
    if (report_event) begin
      error_set[4] = range_hit;
      error_set[5] = time_hit;
    end

    if (go_bad) begin
      if (state_next != LIST_BAD)
        drop_next = 1'b1;
      state_next  = LIST_BAD;
      begin_next  = 1'b0;
      discard_log = 1'b1;
    end
  end

  assign list_commit_valid = commit_list;
  assign list_commit_words = end_words_q;
  assign list_begin        = begin_next;
  assign list_end          = end_next;
  assign list_drop         = drop_next;
  assign tex_commit_valid  = commit_tex;
  assign tex_commit_words  = end_words_q[5:0];
  assign log_discard       = discard_log;
  assign list_complete     = (list_state == LIST_COMPLETE);
  assign complete_load     = (state_next == LIST_COMPLETE) && (list_state != LIST_COMPLETE);

  wire [8:0] error_kept = error & ~(write_error ? write_data_q[8:0] : 9'd0);

  // Freeze the half that the complete list names
  // It has no reset, because the walker can still take a list whose
  // list_complete it sampled just before a clk_ctl reset.
  always_ff @(posedge clk_ctl)
    if (complete_load)
      complete_half <= back_half;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      list_state     <= LIST_IDLE;
      ignore_list    <= 1'b0;
      error          <= 9'd0;
      range_line_q   <= 9'd0;
      time_line_q    <= 9'd0;
      irq_status     <= 1'b0;
      irq_enable     <= 1'b1;
      frames         <= 32'd0;
      swaps          <= 32'd0;
      watchdog       <= 8'd8;
      watchdog_count <= 8'd0;
      hold           <= 1'b1;
      hold_age       <= 2'd0;
      swap_seen      <= 1'b0;
      resync         <= 1'b1;
      soft_reset     <= 5'd0;
      host_rdy       <= 1'b0;
      host_irq_n     <= 1'b1;
    end else begin
      list_state  <= state_next;
      ignore_list <= ignore_next;

      // Wait out a swap that the walker may have sampled before this reset,
      // because back_half and the log are unknown until it has finished,
      // and the shadow replay, so that the first read returns displayed state
      if (hold_age == 2'd3 && swap_idle_sync && !replay_busy)
        resync <= 1'b0;

      // Keep sticky errors, a set wins over a clear
      error <= error_kept | error_set;
      if (report_event && range_hit && !error_kept[4])
        range_line_q <= range_line;
      if (report_event && time_hit && !error_kept[5])
        time_line_q <= time_line;

      // Raise the interrupt
      irq_status <= (irq_status & ~(write_irq & write_data_q[0])) | frame_event;
      if (write_enable)
        irq_enable <= write_data_q[0];
      host_irq_n <= ~(irq_status & irq_enable);

      // Count frames and swaps
      if (frame_event)
        frames <= frames + 32'd1;
      if (swap_event) begin
        swaps     <= swaps + 32'd1;
        swap_seen <= 1'b1;
      end

      // Count toward the watchdog
      if (write_dog)
        watchdog <= write_data_q[7:0];
      if (end_valid || framing_reset || watchdog_expire)
        watchdog_count <= 8'd0;
      else if (frame_event && watchdog != 8'd0 && watchdog_count != 8'hFF)
        watchdog_count <= watchdog_count + 8'd1;

      // Pulse the soft resets
      soft_reset <= write_soft ? write_data_q[4:0] : 5'd0;

      // Hold the serial side until CS_N is seen high after the request
      if (framing_reset || watchdog_expire) begin
        hold     <= 1'b1;
        hold_age <= 2'd0;
      end else if (hold) begin
        if (hold_age != 2'd3)
          hold_age <= hold_age + 2'd1;
        else if (cs_high && !resync)
          hold <= 1'b0;
      end

      host_rdy <= ~rst_any_ctl & ~hold & (list_free >= 11'd64) & (tex_free >= 8'd32);
    end
  end

  // Show the front list as soon as the swap is seen here, because the
  // walker flag can still be crossing when the back list turns idle
  wire front_valid = swap_seen | front_valid_sync;

  // Read registers
  wire [23:0] read_mask = render_mask(read_address_q);
  assign shadow_raddr = read_address_q[8:0] - 9'h010;

  reg [31:0] read_value;

  always_comb begin
    case (read_address_q)
      16'h0000: read_value = ID_VALUE;
      16'h0001: read_value = {26'd0, hold, ~rst_any_ctl, front_valid, list_state};
      16'h0002: read_value = {23'd0, error};
      16'h0003: read_value = {23'd0, range_line_q};
      16'h0004: read_value = {23'd0, time_line_q};
      16'h0005: read_value = {8'd0, tex_free, 5'd0, list_free};
      16'h0006: read_value = {31'd0, irq_status};
      16'h0007: read_value = {31'd0, irq_enable};
      16'h0008: read_value = frames;
      16'h0009: read_value = swaps;
      16'h000A: read_value = {24'd0, watchdog};
      default:  read_value = {8'd0, (shadow_rdata ^ (read_address_q == 16'h0015 ? 24'h101010 : 24'd0)) & read_mask};
    endcase
  end

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl)
      read_data <= 32'd0;
    else if (read_stage2)
      read_data <= read_value;
  end

endmodule
