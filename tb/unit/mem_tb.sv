// Memory unit testbench

`timescale 1ns/1ps

module mem_tb;

  // Board timing of the test, the nominal figures of the SRAM timing budget
  localparam real FWD_PHASE = 5.75;
  localparam real T_OUT     = 2.8;
  localparam real T_IN      = 1.5;
  localparam real T_SU_IN   = 0.5;
  localparam real T_H_IN    = 0.5;

  localparam int LANES       = 4;
  localparam int OUTSTANDING = 64;
  localparam int QUEUE       = 256;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30)
      $display("%0t ERROR %s", $time, text);
  endtask

  // Random numbers from one generator, seeded by +seed
  logic [31:0] rng_state = 32'h2545F491;

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic logic [63:0] tex_pattern(input logic [18:0] a);
    return {13'h1A5, a, 13'h0C3, a} ^ {32'(a) * 32'h9E3779B1, 32'(a) * 32'h85EBCA6B};
  endfunction

  function automatic logic [35:0] list_pattern(input logic [18:0] a);
    return {17'h15A5A, a} ^ {4'h0, 32'(a) * 32'hC2B2AE35};
  endfunction

  // Clocks drift on separate triangular ramps of up to 1.5 percent
  logic clk_mem     = 1'b0;
  wire  clk_mem_fwd;
  logic clk_render  = 1'b0;
  logic clk_ctl     = 1'b0;

  function automatic real drifted(input real nominal, input int step, input int ramp);
    return nominal * (1.0 + 0.015 * step / ramp);
  endfunction

  initial begin : mem_clock
    int step;
    int direction;
    step = 0;
    direction = 1;
    forever begin
      #(drifted(8.0, step, 3001) / 2.0) clk_mem = 1'b1;
      #(drifted(8.0, step, 3001) / 2.0) clk_mem = 1'b0;
      step = step + direction;
      if (step == 3001 || step == -3001)
        direction = -direction;
    end
  end

  initial begin : render_clock
    int step;
    int direction;
    step = 0;
    direction = 1;
    forever begin
      #(drifted(11.111, step, 2203) / 2.0) clk_render = 1'b1;
      #(drifted(11.111, step, 2203) / 2.0) clk_render = 1'b0;
      step = step + direction;
      if (step == 2203 || step == -2203)
        direction = -direction;
    end
  end

  initial begin : ctl_clock
    int step;
    int direction;
    step = 0;
    direction = 1;
    forever begin
      #(drifted(20.0, step, 1409) / 2.0) clk_ctl = 1'b1;
      #(drifted(20.0, step, 1409) / 2.0) clk_ctl = 1'b0;
      step = step + direction;
      if (step == 1409 || step == -1409)
        direction = -direction;
    end
  end

  // The forwarded clock follows clk_mem at the PLL phase offset
  mem_board_delay #(.WIDTH(1), .DELAY(FWD_PHASE)) fwd_phase (.a(clk_mem), .y(clk_mem_fwd));

  // Resets
  logic rst_mem    = 1'b1;
  logic rst_render = 1'b1;
  logic rst_ctl    = 1'b1;

  // Announces lead each reset by the reset controller's eight clk_osc cycles
  localparam realtime ANNOUNCE_LEAD = 8 * 40.0;

  logic announce_mem    = 1'b1;
  logic announce_render = 1'b1;
  logic announce_ctl    = 1'b1;

  // Ports
  wire  [18:0]     tex_addr;
  wire  [1:0]      tex_clk;
  wire             tex_ce_n, tex_we_n, tex_adv_ld_n, tex_oe_n;
  wire  [63:0]     tex_data;
  wire  [18:0]     list_addr;
  wire             list_clk;
  wire             list_ce_n, list_we_n, list_adv_ld_n, list_oe_n;
  wire  [35:0]     list_data;

  logic [3:0]      treq_valid = '0;
  wire  [3:0]      treq_ready;
  logic [4*19-1:0] treq_addr  = '0;
  logic [4*8-1:0]  treq_pair  = '0;
  wire  [3:0]      tret_valid;
  wire  [4*64-1:0] tret_data;

  logic            texw_valid = 1'b0;
  wire             texw_ready;
  logic [18:0]     texw_addr  = '0;
  logic [63:0]     texw_data  = '0;
  wire             mem_texw_lost;

  logic            lsw_valid  = 1'b0;
  wire             lsw_ready;
  logic            lsw_write  = 1'b0;
  logic [18:0]     lsw_addr   = '0;
  logic [35:0]     lsw_wdata  = '0;
  wire             lsr_valid;
  wire  [35:0]     lsr_data;

  logic            lwr_valid  = 1'b0;
  wire             lwr_ready;
  logic [18:0]     lwr_addr   = '0;
  wire             lwd_valid;
  wire  [35:0]     lwd_data;
  wire             mem_rst_render;

  // A build with four-word list return FIFOs makes the read credits bind
`ifdef MEM_TB_SMALL_RETURNS
  localparam int GEOM_RETURN_LOG2 = 2;
  localparam int WALK_RETURN_LOG2 = 2;
`else
  localparam int GEOM_RETURN_LOG2 = 4;
  localparam int WALK_RETURN_LOG2 = 5;
`endif

  wire             list_writes_done;

  memory #(.GEOM_RETURN_LOG2(GEOM_RETURN_LOG2), .WALK_RETURN_LOG2(WALK_RETURN_LOG2)) dut (
    .clk_mem(clk_mem), .clk_mem_fwd(clk_mem_fwd), .rst_mem(rst_mem),
    .clk_render(clk_render), .rst_render(rst_render),
    .clk_ctl(clk_ctl), .rst_ctl(rst_ctl),
    .announce_mem(announce_mem), .announce_render(announce_render), .announce_ctl(announce_ctl),
    .tex_addr(tex_addr), .tex_clk(tex_clk), .tex_ce_n(tex_ce_n), .tex_we_n(tex_we_n),
    .tex_adv_ld_n(tex_adv_ld_n), .tex_oe_n(tex_oe_n), .tex_data(tex_data),
    .list_addr(list_addr), .list_clk(list_clk), .list_ce_n(list_ce_n), .list_we_n(list_we_n),
    .list_adv_ld_n(list_adv_ld_n), .list_oe_n(list_oe_n), .list_data(list_data),
    .treq_valid(treq_valid), .treq_ready(treq_ready), .treq_addr(treq_addr), .treq_pair(treq_pair),
    .tret_valid(tret_valid), .tret_data(tret_data),
    .texw_valid(texw_valid), .texw_ready(texw_ready), .texw_addr(texw_addr), .texw_data(texw_data),
    .mem_texw_lost(mem_texw_lost),
    .lsw_valid(lsw_valid), .lsw_ready(lsw_ready), .lsw_write(lsw_write), .lsw_addr(lsw_addr),
    .lsw_wdata(lsw_wdata), .lsr_valid(lsr_valid), .lsr_data(lsr_data), .list_writes_done(list_writes_done),
    .lwr_valid(lwr_valid), .lwr_ready(lwr_ready), .lwr_addr(lwr_addr),
    .lwd_valid(lwd_valid), .lwd_data(lwd_data),
    .mem_rst_render(mem_rst_render));

  // Board between the pads and the SRAMs. Each direction of a bank is one
  // trace bundle with a transport delay, so the short unknown window of the
  // read data reaches the input flops.
  logic sram_check = 1'b0;

  logic [18:0] tex_addr_pin;
  logic        tex_clk_pin, tex_ce_n_pin, tex_we_n_pin, tex_adv_ld_n_pin, tex_oe_n_pin;
  logic [63:0] tex_din_pin;
  logic        tex_din_drive;
  wire  [63:0] tex_sram_bus;
  wire  [63:0] tex_sram_out   = tex_sram.dout;
  wire         tex_sram_drive = tex_sram.driving;
  logic [63:0] tex_bus_at_pad;
  logic        tex_drive_at_pad;
  wire  [63:0] tex_dut_out = dut.texture_pads.data_out;
  wire  [63:0] tex_dut_z   = dut.texture_pads.data_tristate;

  mem_board_delay #(.WIDTH(89), .DELAY(T_OUT)) tex_out_trace (
    .a({tex_clk[1], tex_addr, tex_ce_n, tex_we_n, tex_adv_ld_n, tex_oe_n, tex_dut_out, !tex_dut_z[0]}),
    .y({tex_clk_pin, tex_addr_pin, tex_ce_n_pin, tex_we_n_pin, tex_adv_ld_n_pin, tex_oe_n_pin,
        tex_din_pin, tex_din_drive}));

  mem_board_delay #(.WIDTH(65), .DELAY(T_IN)) tex_in_trace (
    .a({tex_sram_out, tex_sram_drive}), .y({tex_bus_at_pad, tex_drive_at_pad}));

  assign tex_data = tex_drive_at_pad ? tex_bus_at_pad : 64'bz;

  assign tex_sram_bus = tex_din_drive ? tex_din_pin : 64'bz;

  nobl_sram #(.WIDTH(64), .BURST_CONTINUE(0), .OE_ALWAYS_LOW(1), .NAME("texture sram")) tex_sram (
    .clk(tex_clk_pin), .addr(tex_addr_pin), .ce_n(tex_ce_n_pin), .we_n(tex_we_n_pin),
    .adv_ld_n(tex_adv_ld_n_pin), .oe_n(tex_oe_n_pin), .data(tex_sram_bus), .check(sram_check));

  logic [18:0] list_addr_pin;
  logic        list_clk_pin, list_ce_n_pin, list_we_n_pin, list_adv_ld_n_pin, list_oe_n_pin;
  logic [35:0] list_din_pin;
  logic        list_din_drive;
  wire  [35:0] list_sram_bus;
  wire  [35:0] list_sram_out   = list_sram.dout;
  wire         list_sram_drive = list_sram.driving;
  logic [35:0] list_bus_at_pad;
  logic        list_drive_at_pad;
  wire  [35:0] list_dut_out = dut.list_pads.data_out;
  wire  [35:0] list_dut_z   = dut.list_pads.data_tristate;

  mem_board_delay #(.WIDTH(61), .DELAY(T_OUT)) list_out_trace (
    .a({list_clk, list_addr, list_ce_n, list_we_n, list_adv_ld_n, list_oe_n, list_dut_out, !list_dut_z[0]}),
    .y({list_clk_pin, list_addr_pin, list_ce_n_pin, list_we_n_pin, list_adv_ld_n_pin, list_oe_n_pin,
        list_din_pin, list_din_drive}));

  mem_board_delay #(.WIDTH(37), .DELAY(T_IN)) list_in_trace (
    .a({list_sram_out, list_sram_drive}), .y({list_bus_at_pad, list_drive_at_pad}));

  assign list_data = list_drive_at_pad ? list_bus_at_pad : 36'bz;

  assign list_sram_bus = list_din_drive ? list_din_pin : 36'bz;

  nobl_sram #(.WIDTH(36), .BURST_CONTINUE(0), .OE_ALWAYS_LOW(1), .NAME("list sram")) list_sram (
    .clk(list_clk_pin), .addr(list_addr_pin), .ce_n(list_ce_n_pin), .we_n(list_we_n_pin),
    .adv_ld_n(list_adv_ld_n_pin), .oe_n(list_oe_n_pin), .data(list_sram_bus), .check(sram_check));

  // Bus contention at either end of the traces
  int contentions = 0;

  always @(tex_sram_drive or tex_din_drive or list_sram_drive or list_din_drive) begin
    if (sram_check && tex_sram_drive && tex_din_drive) begin
      contentions++;
      fail("texture bus driven by both sides at the SRAM");
    end
    if (sram_check && list_sram_drive && list_din_drive) begin
      contentions++;
      fail("list bus driven by both sides at the SRAM");
    end
  end

  always @(tex_drive_at_pad or tex_dut_z or list_drive_at_pad or list_dut_z) begin
    if (sram_check && tex_drive_at_pad && tex_dut_z !== '1) begin
      contentions++;
      fail("texture bus driven by both sides at the pads");
    end
    if (sram_check && list_drive_at_pad && list_dut_z !== '1) begin
      contentions++;
      fail("list bus driven by both sides at the pads");
    end
  end

  // Read capture window at the input flops
  realtime tex_bus_change  = 0.0;
  realtime list_bus_change = 0.0;
  realtime tex_capture     = -100.0;
  realtime list_capture    = -100.0;
  int      window_checks   = 0;

  real     setup_margin    = 100.0;
  real     hold_margin     = 100.0;

  always @(tex_data) begin
    tex_bus_change = $realtime;
    if (sram_check && $realtime - tex_capture < hold_margin)
      hold_margin = $realtime - tex_capture;
    if (sram_check && $realtime - tex_capture < T_H_IN)
      fail($sformatf("texture read data hold %.3f ns", $realtime - tex_capture));
  end

  always @(list_data) begin
    list_bus_change = $realtime;
    if (sram_check && $realtime - list_capture < hold_margin)
      hold_margin = $realtime - list_capture;
    if (sram_check && $realtime - list_capture < T_H_IN)
      fail($sformatf("list read data hold %.3f ns", $realtime - list_capture));
  end

  always @(posedge clk_mem) begin
    if (dut.core.texture.read_stage[2]) begin
      window_checks++;
      tex_capture = $realtime;
      if (sram_check && $realtime - tex_bus_change < setup_margin)
        setup_margin = $realtime - tex_bus_change;
      if (sram_check && $realtime - tex_bus_change < T_SU_IN)
        fail($sformatf("texture read data setup %.3f ns", $realtime - tex_bus_change));
    end
    if (dut.core.list.geom_stage[2] || dut.core.list.walk_stage[2]) begin
      window_checks++;
      list_capture = $realtime;
      if (sram_check && $realtime - list_bus_change < setup_margin)
        setup_margin = $realtime - list_bus_change;
      if (sram_check && $realtime - list_bus_change < T_SU_IN)
        fail($sformatf("list read data setup %.3f ns", $realtime - list_bus_change));
    end
  end

  // A granted read reaches its return FIFO write port six cycles later
  logic [3:0] grant_history [1:6];
  int         render_held_cycles = 0;
  int         latency_checks = 0;

  initial
    for (int k = 1; k <= 6; k++)
      grant_history[k] = 4'b0000;

  always @(posedge clk_mem) begin
    if (dut.core.render_side_rst)
      render_held_cycles = 0;
    else if (render_held_cycles < 8)
      render_held_cycles++;
    if (render_held_cycles >= 7) begin
      latency_checks++;
      if (dut.core.texture.return_valid !== grant_history[6])
        fail($sformatf("texel returns %b six cycles after grants %b", dut.core.texture.return_valid,
                       grant_history[6]));
    end
    for (int k = 6; k > 1; k--)
      grant_history[k] = grant_history[k-1];
    grant_history[1] = dut.core.texture.head_pop;
  end

  // Traffic controls
  int  texel_rate   = 0;
  int  pair_range   = 240;
  int  texw_rate    = 0;
  int  geom_rate    = 0;
  int  walk_rate    = 0;
  bit  readback     = 1'b0;
  int  readback_count = 0;
  logic [18:0] readback_addr [0:1023];
  int  readback_next = 0;

  // Texture write area and its expected contents
  localparam int TEX_AREA = 1024;

  logic [63:0] tex_expect [0:TEX_AREA-1];
  bit          tex_known  [0:TEX_AREA-1];

  function automatic logic [18:0] tex_area_addr(input int index);
    return 19'h40000 | 19'(index * 7);
  endfunction

  // Host texture writes
  int          texw_accepted = 0;
  int          texw_committed = 0;
  int          texw_head = 0;
  int          texw_tail = 0;
  int          texw_queue_index [0:QUEUE-1];
  logic [63:0] texw_queue_data  [0:QUEUE-1];
  bit          kick_ctl = 1'b0;

  always @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      texw_valid <= 1'b0;
    end else begin
      if (texw_valid && texw_ready) begin
        texw_accepted++;
        texw_queue_index[texw_tail % QUEUE] = (32'(texw_addr) - 32'h40000) / 7;
        texw_queue_data[texw_tail % QUEUE]  = texw_data;
        texw_tail++;
      end
      if (!texw_valid || texw_ready) begin
        if ((below(100) < texw_rate || kick_ctl) && texw_tail - texw_head < QUEUE - 8) begin
          int index;
          index = below(TEX_AREA);
          texw_valid <= 1'b1;
          texw_addr  <= tex_area_addr(index);
          texw_data  <= {random32(), random32()};
        end else begin
          texw_valid <= 1'b0;
        end
      end
    end
  end

  // Match every texture SRAM write to the next accepted word, and check that
  // accepted words reach the SRAM at least 40 cycles apart. The spacing
  // restarts when a clk_mem reset ends, and a write left over from before a
  // reset does not count.
  realtime last_texw_commit = -1000.0;
  bit      tex_orphans = 1'b0;
  int      tex_edges = 0;
  int      tex_last_write_edge = -1000;
  int      tex_write_gap_min = 1000000;

  always @(posedge tex_clk_pin) begin
    tex_edges++;
    #0.01;
    if (tex_sram.wrote) begin
      if (texw_head != texw_tail &&
          tex_area_addr(texw_queue_index[texw_head % QUEUE]) == tex_sram.wrote_addr &&
          texw_queue_data[texw_head % QUEUE] === tex_sram.wrote_data) begin
        if (tex_edges - tex_last_write_edge < tex_write_gap_min)
          tex_write_gap_min = tex_edges - tex_last_write_edge;
        if (tex_edges - tex_last_write_edge < 40)
          fail($sformatf("texture writes %0d cycles apart", tex_edges - tex_last_write_edge));
        tex_last_write_edge = tex_edges;
        tex_expect[texw_queue_index[texw_head % QUEUE]] = tex_sram.wrote_data;
        tex_known[texw_queue_index[texw_head % QUEUE]]  = 1'b1;
        texw_head++;
        texw_committed++;
        last_texw_commit = $realtime;
      end else if (tex_orphans) begin
        if (tex_sram.wrote_addr >= 19'h40000 && (tex_sram.wrote_addr - 19'h40000) % 7 == 0)
          tex_known[(tex_sram.wrote_addr - 19'h40000) / 7] = 1'b0;
      end else begin
        fail($sformatf("texture SRAM write %h of %h out of order", tex_sram.wrote_addr, tex_sram.wrote_data));
      end
    end
  end

  // Texel requesters with random pair numbers
  int          lane_outstanding [0:LANES-1];
  int          lane_head [0:LANES-1];
  int          lane_tail [0:LANES-1];
  logic [18:0] lane_queue_addr [0:LANES-1][0:QUEUE-1];
  bit          lane_queue_any  [0:LANES-1][0:QUEUE-1];
  logic [63:0] lane_queue_data [0:LANES-1][0:QUEUE-1];
  int          texel_accepted = 0;
  int          texel_returned = 0;
  int          texel_latency_min = 1000000;
  int          texel_latency_max = 0;
  int          lane_stamp [0:LANES-1][0:QUEUE-1];
  int          render_cycle = 0;
  bit          kick_render = 1'b0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      lane_outstanding[l] = 0;
      lane_head[l] = 0;
      lane_tail[l] = 0;
    end
  end

  always @(posedge clk_render)
    render_cycle++;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_requester
      always @(posedge clk_render or posedge rst_render) begin
        if (rst_render) begin
          treq_valid[lane] <= 1'b0;
          lane_outstanding[lane] = 0;
          lane_head[lane] = lane_tail[lane];
        end else begin
          // A clk_mem reset drops what is in flight, as the render side aborts
          if (mem_rst_render) begin
            lane_outstanding[lane] = 0;
            lane_head[lane] = lane_tail[lane];
          end
          if (treq_valid[lane] && treq_ready[lane]) begin
            texel_accepted++;
            lane_outstanding[lane]++;
            lane_stamp[lane][lane_tail[lane] % QUEUE] = render_cycle;
            lane_queue_addr[lane][lane_tail[lane] % QUEUE] = treq_addr[19*lane +: 19];
            if (readback && treq_addr[19*lane + 18]) begin
              lane_queue_any[lane][lane_tail[lane] % QUEUE] =
                !tex_known[(treq_addr[19*lane +: 19] - 19'h40000) / 7];
              lane_queue_data[lane][lane_tail[lane] % QUEUE] =
                tex_expect[(treq_addr[19*lane +: 19] - 19'h40000) / 7];
            end else begin
              lane_queue_any[lane][lane_tail[lane] % QUEUE]  = 1'b0;
              lane_queue_data[lane][lane_tail[lane] % QUEUE] = tex_pattern(treq_addr[19*lane +: 19]);
            end
            lane_tail[lane]++;
          end
          if (!treq_valid[lane] || treq_ready[lane]) begin
            if ((below(100) < texel_rate || kick_render) &&
                lane_outstanding[lane] + 1 < OUTSTANDING && !readback) begin
              treq_valid[lane] <= 1'b1;
              treq_addr[19*lane +: 19] <= 19'(below(32'h40000));
              treq_pair[8*lane +: 8]   <= 8'(below(pair_range));
            end else if (readback && lane == 0 && readback_next < readback_count &&
                         lane_outstanding[lane] + 1 < OUTSTANDING) begin
              treq_valid[lane] <= 1'b1;
              treq_addr[19*lane +: 19] <= readback_addr[readback_next];
              treq_pair[8*lane +: 8]   <= 8'd0;
              readback_next++;
            end else begin
              treq_valid[lane] <= 1'b0;
            end
          end
        end
      end

      // Returns come in request order with no back-pressure
      always @(posedge clk_render) begin
        if (tret_valid[lane]) begin
          if (lane_head[lane] == lane_tail[lane]) begin
            fail($sformatf("texel return on lane %0d with nothing outstanding", lane));
          end else begin
            if (!lane_queue_any[lane][lane_head[lane] % QUEUE] &&
                tret_data[64*lane +: 64] !== lane_queue_data[lane][lane_head[lane] % QUEUE])
              fail($sformatf("lane %0d texel %h: got %h, expected %h", lane,
                             lane_queue_addr[lane][lane_head[lane] % QUEUE], tret_data[64*lane +: 64],
                             lane_queue_data[lane][lane_head[lane] % QUEUE]));
            if (render_cycle - lane_stamp[lane][lane_head[lane] % QUEUE] < texel_latency_min)
              texel_latency_min = render_cycle - lane_stamp[lane][lane_head[lane] % QUEUE];
            if (render_cycle - lane_stamp[lane][lane_head[lane] % QUEUE] > texel_latency_max)
              texel_latency_max = render_cycle - lane_stamp[lane][lane_head[lane] % QUEUE];
            lane_head[lane]++;
            lane_outstanding[lane]--;
            texel_returned++;
          end
        end
      end
    end
  endgenerate

  // Oldest pair first, and one read per cycle while reads wait
  int grants = 0;
  int bus_reads = 0;
  int bus_cycles = 0;

  always @(posedge clk_mem) begin
    if (!rst_mem) begin
      for (int i = 0; i < LANES; i++) begin
        if (dut.core.texture.head_pop[i]) begin
          grants++;
          for (int j = 0; j < LANES; j++) begin
            if (j != i && dut.core.texture.head_valid[j] &&
                (dut.core.texture.head_pair[8*j +: 8] < dut.core.texture.head_pair[8*i +: 8] ||
                 (dut.core.texture.head_pair[8*j +: 8] == dut.core.texture.head_pair[8*i +: 8] && j < i)))
              fail($sformatf("grant to lane %0d pair %0d while lane %0d waits with pair %0d", i,
                             dut.core.texture.head_pair[8*i +: 8], j, dut.core.texture.head_pair[8*j +: 8]));
          end
        end
      end
      if (|dut.core.texture.head_valid && !dut.core.texture.write_due &&
          !dut.core.texture.cmd_write && !(|dut.core.texture.head_pop))
        fail("texel reads wait while the bus idles");
      if (|dut.core.texture.head_valid) begin
        bus_cycles++;
        if (|dut.core.texture.head_pop)
          bus_reads++;
      end
    end
  end

  // Walker reads held back for room in their return FIFO
  int credit_stalls = 0;

  always @(posedge clk_mem)
    if (dut.core.list.walk_valid && !dut.core.list.walk_credit)
      credit_stalls++;

  // Geometry side of the list SRAM: reads and writes in half 0
  localparam int GEOM_AREA = 256;

  logic [35:0] geom_expect [0:GEOM_AREA-1];
  bit          geom_known  [0:GEOM_AREA-1];
  int          geom_read_head = 0;
  int          geom_read_tail = 0;
  logic [35:0] geom_read_data [0:QUEUE-1];
  bit          geom_read_any  [0:QUEUE-1];
  int          geom_write_head = 0;
  int          geom_write_tail = 0;
  int          geom_write_index [0:QUEUE-1];
  logic [35:0] geom_write_data  [0:QUEUE-1];
  int          geom_reads = 0;
  int          geom_writes = 0;
  int          geom_returned = 0;
  bit          list_orphans = 1'b0;
  logic [1:0]  mem_rst_ctl_sync = 2'b11;
  bit          ctl_seen_mem_reset = 1'b0;

  initial begin
    for (int a = 0; a < GEOM_AREA; a++) begin
      geom_expect[a] = list_pattern(19'(a * 5));
      geom_known[a]  = 1'b1;
    end
    for (int a = 0; a < TEX_AREA; a++) begin
      tex_expect[a] = tex_pattern(tex_area_addr(a));
      tex_known[a]  = 1'b1;
    end
  end

  // Follow the memory unit, which takes rst_mem and its announce into
  // clk_ctl through two synchronizers
  logic [1:0] mem_announce_ctl_sync = 2'b11;

  always @(posedge clk_ctl) begin
    mem_rst_ctl_sync      <= {mem_rst_ctl_sync[0], rst_mem};
    mem_announce_ctl_sync <= {mem_announce_ctl_sync[0], announce_mem};
  end

  always @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      lsw_valid <= 1'b0;
      geom_read_head = geom_read_tail;
    end else begin
      if ((mem_rst_ctl_sync[1] || mem_announce_ctl_sync[1]) && !ctl_seen_mem_reset)
        geom_read_head = geom_read_tail;
      ctl_seen_mem_reset = mem_rst_ctl_sync[1] || mem_announce_ctl_sync[1];
      if (lsw_valid && lsw_ready) begin
        if (lsw_write) begin
          geom_writes++;
          geom_expect[32'(lsw_addr) / 5] = lsw_wdata;
          geom_known[lsw_addr / 5]  = 1'b1;
          geom_write_index[geom_write_tail % QUEUE] = lsw_addr / 5;
          geom_write_data[geom_write_tail % QUEUE]  = lsw_wdata;
          geom_write_tail++;
        end else begin
          geom_reads++;
          geom_read_data[geom_read_tail % QUEUE] = geom_expect[lsw_addr / 5];
          geom_read_any[geom_read_tail % QUEUE]  = !geom_known[lsw_addr / 5];
          geom_read_tail++;
        end
      end
      if (!lsw_valid || lsw_ready) begin
        if ((below(100) < geom_rate || kick_ctl) && geom_read_tail - geom_read_head < QUEUE - 8 &&
            geom_write_tail - geom_write_head < QUEUE - 8) begin
          int index;
          index = below(GEOM_AREA);
          lsw_valid <= 1'b1;
          lsw_write <= below(2) == 0;
          lsw_addr  <= 19'(index * 5);
          lsw_wdata <= {4'(below(16)), random32()};
        end else begin
          lsw_valid <= 1'b0;
        end
      end
      if (lsr_valid) begin
        if (geom_read_head == geom_read_tail) begin
          fail("list read data for the geometry port with nothing outstanding");
        end else begin
          if (!geom_read_any[geom_read_head % QUEUE] && lsr_data !== geom_read_data[geom_read_head % QUEUE])
            fail($sformatf("geometry read: got %h, expected %h", lsr_data, geom_read_data[geom_read_head % QUEUE]));
          geom_read_head++;
          geom_returned++;
        end
      end
    end
  end

  // Walker side of the list SRAM: reads of half 1, never written
  int          walk_head = 0;
  int          walk_tail = 0;
  logic [18:0] walk_queue_addr [0:QUEUE-1];
  int          walk_reads = 0;
  int          walk_returned = 0;

  always @(posedge clk_render or posedge rst_render) begin
    if (rst_render) begin
      lwr_valid <= 1'b0;
      walk_head = walk_tail;
    end else begin
      if (mem_rst_render)
        walk_head = walk_tail;
      if (lwr_valid && lwr_ready) begin
        walk_reads++;
        walk_queue_addr[walk_tail % QUEUE] = lwr_addr;
        walk_tail++;
      end
      if (!lwr_valid || lwr_ready) begin
        if ((below(100) < walk_rate || kick_render) && walk_tail - walk_head < QUEUE - 8) begin
          lwr_valid <= 1'b1;
          lwr_addr  <= 19'h40000 | 19'(below(32'h40000));
        end else begin
          lwr_valid <= 1'b0;
        end
      end
      if (lwd_valid) begin
        if (walk_head == walk_tail) begin
          fail("list read data for the walker with nothing outstanding");
        end else begin
          if (lwd_data !== list_pattern(walk_queue_addr[walk_head % QUEUE]))
            fail($sformatf("walker read %h: got %h, expected %h", walk_queue_addr[walk_head % QUEUE],
                           lwd_data, list_pattern(walk_queue_addr[walk_head % QUEUE])));
          walk_head++;
          walk_returned++;
        end
      end
    end
  end

  // Match every list SRAM write to the next accepted geometry write
  always @(posedge list_clk_pin) begin
    #0.01;
    if (list_sram.wrote) begin
      if (geom_write_head != geom_write_tail &&
          19'(geom_write_index[geom_write_head % QUEUE] * 5) == list_sram.wrote_addr &&
          geom_write_data[geom_write_head % QUEUE] === list_sram.wrote_data) begin
        geom_write_head++;
      end else if (list_orphans) begin
        if (list_sram.wrote_addr < 19'(GEOM_AREA * 5) && list_sram.wrote_addr % 5 == 0)
          geom_known[list_sram.wrote_addr / 5] = 1'b0;
      end else begin
        fail($sformatf("list SRAM write %h of %h out of order", list_sram.wrote_addr, list_sram.wrote_data));
      end
    end
  end

  // Check that no port takes a transfer while the logic behind it is in reset
  always @(posedge clk_render) begin
    if (rst_mem && (|(treq_valid & treq_ready) || (lwr_valid && lwr_ready)))
      fail("render port accepted a transfer while clk_mem is in reset");
  end

  always @(posedge clk_ctl) begin
    if (rst_mem && ((texw_valid && texw_ready) || (lsw_valid && lsw_ready)))
      fail("control port accepted a transfer while clk_mem is in reset");
  end

  // Check the same at every crossing FIFO inside the unit, on both sides
  task automatic check_fifo_side(input string name, input bit taken, input bit far_reset);
    if (taken && far_reset)
      fail($sformatf("%s took a word while the other side is in reset", name));
  endtask

  for (genvar l = 0; l < LANES; l++) begin : g_fifo_check
    always @(posedge clk_render) begin
      check_fifo_side($sformatf("request FIFO %0d write side", l),
                      dut.core.g_lane[l].request_fifo.wr_accept, rst_mem);
      check_fifo_side($sformatf("return FIFO %0d read side", l),
                      dut.core.g_lane[l].return_fifo.rd_accept, rst_mem);
    end

    always @(posedge clk_mem) begin
      check_fifo_side($sformatf("request FIFO %0d read side", l),
                      dut.core.g_lane[l].request_fifo.rd_accept, rst_render);
      check_fifo_side($sformatf("return FIFO %0d write side", l),
                      dut.core.g_lane[l].return_fifo.wr_accept, rst_render);
    end
  end

  always @(posedge clk_render) begin
    check_fifo_side("walker request FIFO write side", dut.core.walk_fifo.wr_accept, rst_mem);
    check_fifo_side("walker return FIFO read side", dut.core.walk_return_fifo.rd_accept, rst_mem);
  end

  always @(posedge clk_ctl) begin
    check_fifo_side("texture write FIFO write side", dut.core.texw_fifo.wr_accept, rst_mem);
    check_fifo_side("texture done FIFO read side", dut.core.texw_done_fifo.rd_accept, rst_mem);
    check_fifo_side("geometry request FIFO write side", dut.core.geom_fifo.wr_accept, rst_mem);
    check_fifo_side("geometry return FIFO read side", dut.core.geom_return_fifo.rd_accept, rst_mem);
  end

  always @(posedge clk_mem) begin
    check_fifo_side("walker request FIFO read side", dut.core.walk_fifo.rd_accept, rst_render);
    check_fifo_side("walker return FIFO write side", dut.core.walk_return_fifo.wr_accept, rst_render);
    check_fifo_side("texture write FIFO read side", dut.core.texw_fifo.rd_accept, rst_ctl);
    check_fifo_side("texture done FIFO write side", dut.core.texw_done_fifo.wr_accept, rst_ctl);
    check_fifo_side("geometry request FIFO read side", dut.core.geom_fifo.rd_accept, rst_ctl);
    check_fifo_side("geometry return FIFO write side", dut.core.geom_return_fifo.wr_accept, rst_ctl);
  end

  // Report list writes done only once the SRAM has taken every one of them.
  // A level that holds for a whole clk_ctl cycle covers the pad and board
  // delay of the last write.
  bit writes_done_check = 1'b1;
  bit writes_done_last = 1'b0;
  int writes_done_held = 0;

  always @(negedge clk_ctl) begin
    if (writes_done_check && !rst_ctl && !rst_mem && writes_done_last && list_writes_done === 1'b1) begin
      writes_done_held++;
      if (geom_write_head != geom_write_tail)
        fail($sformatf("list writes reported done with %0d not yet in the SRAM", geom_write_tail - geom_write_head));
    end
    writes_done_last = list_writes_done === 1'b1;
  end

  // Lost texture words are reported after a clk_mem reset
  int lost_pulses = 0;
  always @(posedge clk_ctl)
    if (mem_texw_lost)
      lost_pulses++;

  // Scenario steps
  task automatic wait_mem(input int cycles);
    repeat (cycles) @(posedge clk_mem);
  endtask

  task automatic report(input string name, input int failures_before);
    if (errors == failures_before) begin
      passed++;
      $display("mem_tb: %s passed", name);
    end else begin
      failed++;
      $display("mem_tb: %s FAILED (%0d errors)", name, errors - failures_before);
    end
  endtask

  task automatic traffic(input int texel, input int pairs, input int texw, input int geom, input int walk);
    texel_rate = texel;
    pair_range = pairs;
    texw_rate  = texw;
    geom_rate  = geom;
    walk_rate  = walk;
  endtask

  task automatic drain();
    traffic(0, 240, 0, 0, 0);
    for (int t = 0; t < 4000; t++) begin
      @(posedge clk_mem);
      if (lane_outstanding[0] + lane_outstanding[1] + lane_outstanding[2] + lane_outstanding[3] == 0 &&
          geom_read_head == geom_read_tail && walk_head == walk_tail && texw_head == texw_tail &&
          geom_write_head == geom_write_tail && !(|treq_valid) && !lwr_valid && !lsw_valid && !texw_valid)
        break;
    end
    if (lane_outstanding[0] + lane_outstanding[1] + lane_outstanding[2] + lane_outstanding[3] != 0 ||
        geom_read_head != geom_read_tail || walk_head != walk_tail || texw_head != texw_tail ||
        geom_write_head != geom_write_tail)
      fail($sformatf("traffic did not drain: texels %0d %0d %0d %0d, geometry reads %0d, walker reads %0d, texture writes %0d, list writes %0d",
                     lane_outstanding[0], lane_outstanding[1], lane_outstanding[2], lane_outstanding[3],
                     geom_read_tail - geom_read_head, walk_tail - walk_head, texw_tail - texw_head,
                     geom_write_tail - geom_write_head));
    repeat (4) @(posedge clk_ctl);
    if (list_writes_done !== 1'b1 && !rst_ctl && !rst_mem)
      fail("list writes not reported done after the traffic drained");
  endtask

  // Reset one domain at a random point and request in the first cycle after.
  // Short resets leave work in the head buffers, long ones let it drain. No
  // reset is shorter than RESET_MIN, because a crossing FIFO needs three
  // cycles of each of its clocks to hand a reset over, and the reset
  // controller holds every domain for at least 1.28 us.
  localparam realtime RESET_MIN = 120.0;

  int reset_cycles;

  task automatic reset_render();
    realtime asserted;
    #(below(11000) / 1000.0);
    announce_render = 1'b1;
    #(ANNOUNCE_LEAD);
    asserted = $realtime;
    rst_render = 1'b1;
    repeat (reset_cycles) @(posedge clk_render);
    while ($realtime - asserted < RESET_MIN)
      @(posedge clk_render);
    #0.1 announce_render = 1'b0;
    repeat (2) @(posedge clk_render);
    #0.1 rst_render = 1'b0;
    treq_valid[0]      = 1'b1;
    treq_addr[18:0]    = 19'(below(32'h40000));
    treq_pair[7:0]     = 8'(below(240));
    lwr_valid          = 1'b1;
    lwr_addr           = 19'h40000 | 19'(below(32'h40000));
    @(posedge clk_render);
    if (!(treq_valid[0] && treq_ready[0]) || !(lwr_valid && lwr_ready))
      fail("render requests not taken in the first cycle after the clk_render reset");
  endtask

  // Writes issued before a reset may still reach an SRAM for a few cycles
  task automatic wait_orphans(input realtime asserted);
    while ($realtime - asserted < 16 * 8.0)
      @(posedge clk_mem);
  endtask

  task automatic reset_ctl();
    int index;
    realtime asserted;
    #(below(20000) / 1000.0);
    announce_ctl = 1'b1;
    tex_orphans = 1'b1;
    list_orphans = 1'b1;
    #(ANNOUNCE_LEAD);
    asserted = $realtime;
    rst_ctl = 1'b1;
    for (int i = texw_head; i < texw_tail; i++)
      tex_known[texw_queue_index[i % QUEUE]] = 1'b0;
    texw_head = texw_tail;
    for (int i = geom_write_head; i < geom_write_tail; i++)
      geom_known[geom_write_index[i % QUEUE]] = 1'b0;
    geom_write_head = geom_write_tail;
    repeat (reset_cycles) @(posedge clk_ctl);
    while ($realtime - asserted < RESET_MIN)
      @(posedge clk_ctl);
    #0.1 announce_ctl = 1'b0;
    repeat (2) @(posedge clk_ctl);
    #0.1 rst_ctl = 1'b0;
    index      = below(TEX_AREA);
    texw_valid = 1'b1;
    texw_addr  = tex_area_addr(index);
    texw_data  = {random32(), random32()};
    index      = below(GEOM_AREA);
    lsw_valid  = 1'b1;
    lsw_write  = 1'b0;
    lsw_addr   = 19'(index * 5);
    @(posedge clk_ctl);
    if (!(texw_valid && texw_ready) || !(lsw_valid && lsw_ready))
      fail("control requests not taken in the first cycle after the clk_ctl reset");
    wait_orphans(asserted);
    tex_orphans = 1'b0;
    list_orphans = 1'b0;
  endtask

  task automatic reset_mem();
    int lost_before;
    bit must_report;
    bit may_report;
    realtime asserted;
    int tail_at_announce;
    #(below(8000) / 1000.0);
    lost_before = lost_pulses;
    must_report = texw_head != texw_tail;
    may_report  = must_report || $realtime - last_texw_commit < 200.0;
    tail_at_announce = texw_tail;
    announce_mem = 1'b1;
    #(ANNOUNCE_LEAD);

    // Words taken before the port closed are reported lost as well
    may_report = may_report || texw_tail != tail_at_announce;
    asserted = $realtime;
    sram_check = 1'b0;
    rst_mem = 1'b1;
    tex_orphans = 1'b1;
    list_orphans = 1'b1;
    for (int i = texw_head; i < texw_tail; i++)
      tex_known[texw_queue_index[i % QUEUE]] = 1'b0;
    texw_head = texw_tail;
    for (int i = geom_write_head; i < geom_write_tail; i++)
      geom_known[geom_write_index[i % QUEUE]] = 1'b0;
    geom_write_head = geom_write_tail;
    repeat (reset_cycles) @(posedge clk_mem);
    while ($realtime - asserted < RESET_MIN)
      @(posedge clk_mem);
    #0.1 announce_mem = 1'b0;
    repeat (2) @(posedge clk_mem);
    #0.1 rst_mem = 1'b0;
    tex_last_write_edge = -1000;
    kick_render = 1'b1;
    kick_ctl = 1'b1;
    #25 kick_render = 1'b0;
    kick_ctl = 1'b0;
    wait_mem(5);
    sram_check = 1'b1;
    wait_orphans(asserted);
    tex_orphans = 1'b0;
    list_orphans = 1'b0;
    repeat (12) @(posedge clk_ctl);
    if (must_report && lost_pulses == lost_before)
      fail("texture words lost to the clk_mem reset were not reported");
    if (!may_report && lost_pulses != lost_before)
      fail("mem_texw_lost pulsed with no texture word at risk");
    if (lost_pulses > lost_before + 1)
      fail("mem_texw_lost pulsed more than once for one reset");
  endtask

  int checks_before;
  int words;

  initial begin
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      rng_state = 32'h2545F491 ^ seed;
    end

    $display("mem_tb: loading SRAM contents");
    for (int a = 0; a < (1 << 19); a++) begin
      tex_sram.mem[a]  = tex_pattern(19'(a));
      list_sram.mem[a] = list_pattern(19'(a));
    end

    // Release the resets in their own clocks
    #100;
    announce_mem    = 1'b0;
    announce_render = 1'b0;
    announce_ctl    = 1'b0;
    @(posedge clk_mem) #0.1 rst_mem = 1'b0;
    @(posedge clk_render) #0.1 rst_render = 1'b0;
    @(posedge clk_ctl) #0.1 rst_ctl = 1'b0;
    wait_mem(8);
    sram_check = 1'b1;

    checks_before = errors;
    $display("mem_tb: mixed traffic");
    traffic(30, 240, 5, 20, 20);
    wait_mem(20000);
    drain();
    report("mixed traffic", checks_before);

    checks_before = errors;
    $display("mem_tb: saturated texel reads with tied pair numbers");
    bus_reads = 0;
    bus_cycles = 0;
    traffic(100, 3, 0, 0, 0);
    wait_mem(10000);
    drain();
    $display("mem_tb: %0d texel reads in %0d cycles with reads waiting", bus_reads, bus_cycles);
    if (bus_reads != bus_cycles)
      fail("the texel bus idled while reads were waiting and no write was pending");
    report("saturated reads", checks_before);

    checks_before = errors;
    $display("mem_tb: texel reads with host writes and list traffic");
    traffic(90, 240, 40, 50, 60);
    wait_mem(20000);
    drain();
    report("reads with writes", checks_before);

    checks_before = errors;
    $display("mem_tb: walker reads alone, faster than clk_render drains them");
    traffic(0, 240, 0, 0, 100);
    wait_mem(10000);
    drain();
    report("walker saturation", checks_before);

    // Check the list write count only where no reset drops writes
    checks_before = errors;
    writes_done_check = 1'b0;
    $display("mem_tb: list writes reported done in %0d held clk_ctl cycles, each with every write in the SRAM",
             writes_done_held);
    if (writes_done_held == 0)
      fail("list writes were never reported done in traffic");
    report("list writes done only when performed", checks_before);

    for (int round = 0; round < 4; round++) begin
      reset_cycles = round % 2 == 0 ? 1 + round / 2 : 3 + below(30);
      checks_before = errors;
      $display("mem_tb: clk_render reset %0d in mid-traffic", round);
      traffic(70, 240, 20, 30, 40);
      wait_mem(500 + below(3000));
      reset_render();
      wait_mem(2000);
      drain();
      report("clk_render reset", checks_before);

      checks_before = errors;
      $display("mem_tb: clk_mem reset %0d in mid-traffic", round);
      traffic(70, 240, 30 + 20 * (round % 2), 30, 40);
      wait_mem(500 + below(3000));
      reset_mem();
      wait_mem(2000);
      drain();
      report("clk_mem reset", checks_before);

      checks_before = errors;
      $display("mem_tb: clk_ctl reset %0d in mid-traffic", round);
      traffic(70, 240, 40, 40, 40);
      wait_mem(500 + below(3000));
      reset_ctl();
      wait_mem(2000);
      drain();
      report("clk_ctl reset", checks_before);
    end

    checks_before = errors;
    $display("mem_tb: clk_mem reset with no texture word at risk");
    traffic(70, 240, 0, 30, 40);
    wait_mem(2000);
    reset_cycles = 3 + below(30);
    reset_mem();
    wait_mem(2000);
    drain();
    report("quiet clk_mem reset", checks_before);

    checks_before = errors;
    $display("mem_tb: reading back the texture write area");
    readback_count = 0;
    for (int a = 0; a < TEX_AREA; a++) begin
      readback_addr[readback_count] = tex_area_addr(a);
      readback_count++;
    end
    readback = 1'b1;
    wait_mem(6000);
    drain();
    readback = 1'b0;
    words = 0;
    for (int a = 0; a < TEX_AREA; a++)
      if (tex_known[a]) begin
        words++;
        if (tex_sram.mem[tex_area_addr(a)] !== tex_expect[a])
          fail($sformatf("texture word %h holds %h, expected %h", tex_area_addr(a),
                         tex_sram.mem[tex_area_addr(a)], tex_expect[a]));
      end
    $display("mem_tb: %0d of %0d written words known and checked", words, TEX_AREA);
    report("texture readback", checks_before);

    checks_before = errors;
    if (tex_sram.violations != 0 || list_sram.violations != 0)
      fail($sformatf("SRAM protocol violations: texture %0d, list %0d", tex_sram.violations, list_sram.violations));
    if (contentions != 0)
      fail($sformatf("%0d bus contentions", contentions));
    report("SRAM protocol and bus turnaround", checks_before);

    $display("mem_tb: %0d texels requested, %0d returned, %0d grants checked, latency %0d to %0d render cycles",
             texel_accepted, texel_returned, grants, texel_latency_min, texel_latency_max);
    $display("mem_tb: %0d texture words accepted, %0d written at least %0d cycles apart, %0d lost reports",
             texw_accepted, texw_committed, tex_write_gap_min, lost_pulses);
    $display("mem_tb: read capture margins at the input flops: setup %.2f ns, hold %.2f ns, %0d latency checks",
             setup_margin, hold_margin, latency_checks);
    $display("mem_tb: SRAM input margins: setup %.2f ns, hold %.2f ns",
             tex_sram.setup_margin < list_sram.setup_margin ? tex_sram.setup_margin : list_sram.setup_margin,
             tex_sram.hold_margin < list_sram.hold_margin ? tex_sram.hold_margin : list_sram.hold_margin);
    $display("mem_tb: geometry %0d reads %0d writes %0d returned, walker %0d reads %0d returned, %0d capture windows",
             geom_reads, geom_writes, geom_returned, walk_reads, walk_returned, window_checks);
    $display("mem_tb: SRAM accesses: texture %0d reads %0d writes, list %0d reads %0d writes, %0d walker credit stalls",
             tex_sram.reads, tex_sram.writes, list_sram.reads, list_sram.writes, credit_stalls);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "mem_tb: failures");
    $finish;
  end

  // Stop a hung run
  initial begin
    #40ms;
    $display("mem_tb: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "mem_tb: timeout");
  end

endmodule
