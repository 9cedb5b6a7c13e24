// QSPI target, serial clock side

module host_qspi (
  input  wire        qspi_sclk,
  input  wire        qspi_cs_n,
  input  wire [3:0]  qspi_io_in,
  output reg  [3:0]  qspi_io_out,
  output reg         qspi_io_oe,

  input  wire        hold,

  input  wire [10:0] list_commit,
  input  wire [7:0]  tex_commit,
  input  wire [6:0]  slot_commit,
  input  wire [10:0] list_read_gray,
  input  wire [7:0]  tex_read_gray,
  input  wire [31:0] read_data,

  output wire        list_we,
  output wire [9:0]  list_waddr,
  output wire [31:0] list_wdata,
  output wire        tex_we,
  output wire [7:0]  tex_waddr,
  output wire [64:0] tex_wdata,

  output reg         transfer_toggle,
  output reg  [2:0]  end_command,
  output reg         end_clean,
  output reg  [6:0]  end_words,
  output reg         end_overrun,

  output reg         write_toggle,
  output reg  [15:0] write_address,
  output reg  [23:0] write_data,

  output reg         read_toggle,
  output reg  [15:0] read_address
);

  localparam [2:0] CMD_NONE       = 3'd0;
  localparam [2:0] CMD_REG_WRITE  = 3'd1;
  localparam [2:0] CMD_REG_READ   = 3'd2;
  localparam [2:0] CMD_LIST_START = 3'd3;
  localparam [2:0] CMD_LIST_DATA  = 3'd4;
  localparam [2:0] CMD_LIST_END   = 3'd5;
  localparam [2:0] CMD_TEX_DATA   = 3'd6;

  localparam [2:0] PH_COMMAND = 3'd0;
  localparam [2:0] PH_ADDRESS = 3'd1;
  localparam [2:0] PH_DUMMY   = 3'd2;
  localparam [2:0] PH_DATA    = 3'd3;
  localparam [2:0] PH_OUTPUT  = 3'd4;
  localparam [2:0] PH_END     = 3'd5;
  localparam [2:0] PH_IGNORE  = 3'd6;

  // Track the transfer
  reg         started;
  reg  [2:0]  phase;
  reg  [4:0]  count;
  reg  [2:0]  command;
  reg  [59:0] shift;
  reg  [23:0] address;
  reg  [6:0]  words;
  reg         overrun;
  reg         slot_ok;
  reg  [10:0] list_base;
  reg  [7:0]  tex_base;
  reg  [6:0]  slot_base;
  reg  [27:0] out_word;

  // Capture the hold request at the falling edge of CS_N. A hold released
  // in the middle of a transfer keeps the rest of that transfer ignored, and
  // a release while CS_N is high takes effect as CS_N falls.
  reg hold_at_cs;

  always_ff @(negedge qspi_cs_n or posedge hold) begin
    if (hold)
      hold_at_cs <= 1'b1;
    else
      hold_at_cs <= 1'b0;
  end

  // Start at the reset values, as the device does after configuration. CS_N
  // idles high, so the framing reset may never show an edge to simulation.
  initial begin
    hold_at_cs      = 1'b1;
    started         = 1'b0;
    phase           = 3'd0;
    count           = 5'd0;
    command         = 3'd0;
    words           = 7'd0;
    overrun         = 1'b0;
    slot_ok         = 1'b0;
    transfer_toggle = 1'b0;
    write_toggle    = 1'b0;
    read_toggle     = 1'b0;
    end_command     = 3'd0;
    end_clean       = 1'b0;
    end_words       = 7'd0;
    end_overrun     = 1'b0;
    qspi_io_oe      = 1'b0;
    qspi_io_out     = 4'd0;
  end

  wire frame_rst = qspi_cs_n | hold_at_cs;
  wire active    = ~frame_rst;

  // Synchronize the read pointers
  wire [10:0] list_read_sync;
  wire [7:0]  tex_read_sync;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin : g_list_read
      sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) list_read_bit (
        .clk(qspi_sclk), .rst(hold), .d(list_read_gray[bit_index]), .q(list_read_sync[bit_index]));
    end
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_tex_read
      sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) tex_read_bit (
        .clk(qspi_sclk), .rst(hold), .d(tex_read_gray[bit_index]), .q(tex_read_sync[bit_index]));
    end
  endgenerate

  wire [10:0] list_read;
  wire [7:0]  tex_read;

  gray_decode #(.WIDTH(11)) list_read_decode (.gray(list_read_sync), .binary(list_read));
  gray_decode #(.WIDTH(8))  tex_read_decode (.gray(tex_read_sync), .binary(tex_read));


  wire [63:0] assembled    = {shift, qspi_io_in};
  wire [7:0]  command_byte = {shift[3:0], qspi_io_in};
  wire [23:0] tex_address  = {shift[19:0], qspi_io_in};
  wire [23:0] reg_address  = {8'd0, shift[11:0], qspi_io_in};

  // Check room for the next word
  wire [10:0] list_position = list_base + {4'd0, words};
  wire        list_room     = (list_position - list_read) < 11'd1024;
  wire [7:0]  tex_position  = tex_base + {1'b0, words};
  wire        tex_room      = (tex_position - tex_read) < 8'd128;

  // Decode the nibble
  reg  [2:0]  phase_next;
  reg  [4:0]  count_next;
  reg  [2:0]  command_next;
  reg  [23:0] address_next;
  reg  [6:0]  words_next;
  reg         overrun_next;
  reg         slot_ok_next;
  reg         clean_next;
  reg         take_bases;
  reg         list_write;
  reg         tex_write;
  reg         slot_write;
  reg         write_event;
  reg         read_event;
  reg         load_output;

  wire [4:0]  word_last = (command == CMD_TEX_DATA) ? 5'd15 : 5'd7;
  wire [6:0]  word_max  = (command == CMD_TEX_DATA) ? 7'd32 : 7'd64;

  always_comb begin
    phase_next   = phase;
    count_next   = count + 5'd1;
    command_next = command;
    address_next = address;
    words_next   = words;
    overrun_next = overrun;
    slot_ok_next = slot_ok;
    clean_next   = 1'b0;
    take_bases   = 1'b0;
    list_write   = 1'b0;
    tex_write    = 1'b0;
    slot_write   = 1'b0;
    write_event  = 1'b0;
    read_event   = 1'b0;
    load_output  = 1'b0;

    case (phase)
      PH_COMMAND: begin
        if (count == 5'd1) begin
          count_next = 5'd0;
          take_bases = 1'b1;
          case (command_byte)
            8'h02: begin command_next = CMD_REG_WRITE;  phase_next = PH_ADDRESS; end
            8'h0B: begin command_next = CMD_REG_READ;   phase_next = PH_ADDRESS; end
            8'h10: begin command_next = CMD_LIST_START; phase_next = PH_END; clean_next = 1'b1; end
            8'h11: begin command_next = CMD_LIST_DATA;  phase_next = PH_DATA; end
            8'h12: begin command_next = CMD_LIST_END;   phase_next = PH_END; clean_next = 1'b1; end
            8'h20: begin command_next = CMD_TEX_DATA;   phase_next = PH_ADDRESS; end
            default: begin command_next = CMD_NONE;     phase_next = PH_IGNORE; end
          endcase
        end
      end

      PH_ADDRESS: begin
        if (count == ((command == CMD_TEX_DATA) ? 5'd5 : 5'd3)) begin
          count_next   = 5'd0;
          address_next = (command == CMD_TEX_DATA) ? tex_address : reg_address;
          case (command)
            CMD_REG_WRITE: begin
              phase_next = PH_DATA;
              clean_next = 1'b1;
            end
            CMD_REG_READ: begin
              phase_next = PH_DUMMY;
              read_event = 1'b1;
            end
            default: begin
              // Keep the burst address only while the texture FIFO has a word free
              phase_next   = PH_DATA;
              slot_write   = tex_room;
              slot_ok_next = tex_room;
            end
          endcase
        end
      end

      PH_DUMMY: begin
        if (count == 5'd15) begin
          count_next  = 5'd0;
          phase_next  = PH_OUTPUT;
          load_output = 1'b1;
        end
      end

      PH_OUTPUT: begin
        if (count == 5'd7) begin
          phase_next = PH_END;
          clean_next = 1'b1;
        end
      end

      PH_DATA: begin
        if (command != CMD_REG_WRITE && count == 5'd0 && words == word_max) begin
          phase_next = PH_IGNORE;
        end else if (count == word_last) begin
          count_next = 5'd0;
          clean_next = 1'b1;
          case (command)
            CMD_REG_WRITE: begin
              write_event  = 1'b1;
              address_next = address + 24'd1;
            end
            CMD_LIST_DATA: begin
              words_next   = words + 7'd1;
              list_write   = list_room & ~overrun;
              overrun_next = overrun | ~list_room;
            end
            default: begin
              words_next   = words + 7'd1;
              tex_write    = tex_room & slot_ok & ~overrun;
              overrun_next = overrun | ~tex_room | ~slot_ok;
            end
          endcase
        end
      end

      default: begin
        phase_next = PH_IGNORE;
      end
    endcase
  end

  // Update the framing registers
  always_ff @(posedge qspi_sclk or posedge frame_rst) begin
    if (frame_rst) begin
      started <= 1'b0;
      phase   <= PH_COMMAND;
      count   <= 5'd0;
      command <= CMD_NONE;
      words   <= 7'd0;
      overrun <= 1'b0;
      slot_ok <= 1'b0;
    end else begin
      started <= 1'b1;
      phase   <= phase_next;
      count   <= count_next;
      command <= command_next;
      words   <= words_next;
      overrun <= overrun_next;
      slot_ok <= slot_ok_next;
    end
  end

  always_ff @(posedge qspi_sclk) begin
    shift   <= assembled[59:0];
    address <= address_next;
    if (take_bases) begin
      list_base <= list_commit;
      tex_base  <= tex_commit;
      slot_base <= slot_commit[6:0];
    end
    if (load_output)
      out_word <= read_data[27:0];
    else
      out_word <= {out_word[23:0], 4'd0};
  end

  // Write the upload RAMs
  assign list_we    = active & list_write;
  assign list_waddr = list_position[9:0];
  assign list_wdata = assembled[31:0];

  assign tex_we    = active & (tex_write | slot_write);
  assign tex_waddr = slot_write ? {1'b1, slot_base} : {1'b0, tex_position[6:0]};
  assign tex_wdata = slot_write ? {46'd0, assembled[18:0]} : {words == 7'd0, assembled};

  // The CS_N release bound leaves the RAM write ports out because no write
  // can fall on the first SCLK edge of a transfer. Stop if one does.
`ifndef SYNTHESIS
  always @(posedge qspi_sclk)
    if (!started && (list_write || tex_write || slot_write))
      $error("host_qspi: upload RAM write at the first SCLK edge of a transfer");
`endif

  // Record events and the outcome so far
  always_ff @(posedge qspi_sclk or posedge hold) begin
    if (hold) begin
      transfer_toggle <= 1'b0;
      write_toggle    <= 1'b0;
      read_toggle     <= 1'b0;
      end_command     <= CMD_NONE;
      end_clean       <= 1'b0;
      end_words       <= 7'd0;
      end_overrun     <= 1'b0;
    end else if (active) begin
      if (!started)
        transfer_toggle <= ~transfer_toggle;
      if (write_event)
        write_toggle <= ~write_toggle;
      if (read_event)
        read_toggle <= ~read_toggle;
      end_command <= command_next;
      end_clean   <= clean_next;
      end_words   <= words_next;
      end_overrun <= overrun_next;
    end
  end

  always_ff @(posedge qspi_sclk) begin
    if (active && write_event) begin
      write_address <= address[15:0];
      write_data    <= assembled[23:0];
    end
    if (active && read_event)
      read_address <= assembled[15:0];
  end

  // Drive each read nibble from the rising edge before the one at which the
  // host samples it. A launch from the falling edge leaves the host half a
  // period, which misses its setup at 50 MHz.
  always_ff @(posedge qspi_sclk or posedge frame_rst) begin : read_launch
    if (frame_rst) begin
      qspi_io_oe  <= 1'b0;
      qspi_io_out <= 4'd0;
    end else begin
      qspi_io_oe  <= load_output | (phase == PH_OUTPUT && count != 5'd7);
      qspi_io_out <= load_output ? read_data[31:28] : out_word[27:24];
    end
  end

endmodule
