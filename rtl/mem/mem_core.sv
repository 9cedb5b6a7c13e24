// Memory unit without its pads

module mem_core #(
  parameter int REQUEST_SLICES   = 2,
  parameter int RETURN_SLICES    = 2,
  parameter int GEOM_RETURN_LOG2 = 4,
  parameter int WALK_RETURN_LOG2 = 5
) (
  input  wire           clk_mem,
  input  wire           rst_mem,
  input  wire           announce_mem,
  input  wire           clk_render,
  input  wire           rst_render,
  input  wire           announce_render,
  input  wire           clk_ctl,
  input  wire           rst_ctl,
  input  wire           announce_ctl,

  output wire [18:0]    tex_addr_next,
  output wire           tex_ce_n_next,
  output wire           tex_we_n_next,
  output wire [63:0]    tex_wdata_next,
  output wire           tex_tristate_next,
  input  wire [63:0]    tex_rdata,

  output wire [18:0]    list_addr_next,
  output wire           list_ce_n_next,
  output wire           list_we_n_next,
  output wire [35:0]    list_wdata_next,
  output wire           list_tristate_next,
  input  wire [35:0]    list_rdata,

  input  wire [3:0]     treq_valid,
  output wire [3:0]     treq_ready,
  input  wire [4*19-1:0] treq_addr,
  input  wire [4*8-1:0] treq_pair,
  output wire [3:0]     tret_valid,
  output wire [4*64-1:0] tret_data,

  input  wire           texw_valid,
  output wire           texw_ready,
  input  wire [18:0]    texw_addr,
  input  wire [63:0]    texw_data,
  output logic          mem_texw_lost,

  input  wire           lsw_valid,
  output wire           lsw_ready,
  input  wire           lsw_write,
  input  wire [18:0]    lsw_addr,
  input  wire [35:0]    lsw_wdata,
  output wire           lsr_valid,
  output wire [35:0]    lsr_data,
  output wire           list_writes_done,

  input  wire           lwr_valid,
  output wire           lwr_ready,
  input  wire [18:0]    lwr_addr,
  output wire           lwd_valid,
  output wire [35:0]    lwd_data,

  output wire           mem_rst_render
);

  // The crossing FIFOs leave the counts and flags they do not need open
  /* verilator lint_off PINCONNECTEMPTY */

  // Neighbour resets in each clock, carried as data so that each asserts on
  // a local clock edge. A neighbour is seen held from its announce, which
  // leads its reset, until its reset has ended. The two are synchronized
  // apart and combined in the local clock.
  wire render_rst_mem;
  wire render_announce_mem;
  wire ctl_rst_mem;
  wire ctl_announce_mem;
  wire mem_rst_at_render;
  wire mem_announce_render;
  wire mem_rst_at_ctl;
  wire mem_announce_ctl;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) render_reset_sync (
    .clk(clk_mem), .rst(1'b0), .d(rst_render), .q(render_rst_mem));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) render_announce_sync (
    .clk(clk_mem), .rst(1'b0), .d(announce_render), .q(render_announce_mem));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) ctl_reset_sync (
    .clk(clk_mem), .rst(1'b0), .d(rst_ctl), .q(ctl_rst_mem));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) ctl_announce_sync (
    .clk(clk_mem), .rst(1'b0), .d(announce_ctl), .q(ctl_announce_mem));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) mem_render_sync (
    .clk(clk_render), .rst(1'b0), .d(rst_mem), .q(mem_rst_at_render));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) mem_render_announce_sync (
    .clk(clk_render), .rst(1'b0), .d(announce_mem), .q(mem_announce_render));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) mem_ctl_sync (
    .clk(clk_ctl), .rst(1'b0), .d(rst_mem), .q(mem_rst_at_ctl));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) mem_ctl_announce_sync (
    .clk(clk_ctl), .rst(1'b0), .d(announce_mem), .q(mem_announce_ctl));

  assign mem_rst_render = mem_rst_at_render | mem_announce_render;

  wire mem_rst_ctl = mem_rst_at_ctl | mem_announce_ctl;

  // Requests of a held neighbour are dropped on the clk_mem side, and the
  // render side of the unit is flushed while clk_mem is in reset
  wire render_side_rst = rst_mem | render_rst_mem | render_announce_mem;
  wire ctl_side_rst    = rst_mem | ctl_rst_mem | ctl_announce_mem;

  // Texel request and return paths
  wire [3:0]      head_valid;
  wire [4*8-1:0]  head_pair;
  wire [4*19-1:0] head_addr;
  wire [3:0]      head_pop;
  wire [3:0]      return_valid;
  wire [63:0]     return_data;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire        slice_ready;
      wire        sliced_valid;
      wire [26:0] sliced_request;
      wire        request_full;
      wire        request_empty;
      wire [26:0] request_head;
      wire        request_read;
      wire        return_full;
      wire        return_empty;
      wire [63:0] return_head;

      // Hold each slice of the lane through a clk_mem reset from a
      // synchronizer of its own, placed with it, because one synchronizer
      // for every lane put a reset net across the die
      wire request_mem_reset;
      wire request_mem_announce;
      wire return_mem_reset;
      wire return_mem_announce;

      sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) request_reset_sync (
        .clk(clk_render), .rst(1'b0), .d(rst_mem), .q(request_mem_reset));

      sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) request_announce_sync (
        .clk(clk_render), .rst(1'b0), .d(announce_mem), .q(request_mem_announce));

      sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) return_reset_sync (
        .clk(clk_render), .rst(1'b0), .d(rst_mem), .q(return_mem_reset));

      sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) return_announce_sync (
        .clk(clk_render), .rst(1'b0), .d(announce_mem), .q(return_mem_announce));

      wire request_mem_rst = request_mem_reset | request_mem_announce;
      wire return_mem_rst  = return_mem_reset | return_mem_announce;

      // Close the port on the clk_mem reset alone. A render reset holds the
      // pipeline too, which then raises no request, and keeping rst_render
      // out of treq_ready keeps that net off the pipeline's entry logic.
      wire render_port_rst   = request_mem_rst;
      wire request_slice_rst = rst_render | request_mem_rst;
      wire return_slice_rst  = rst_render | return_mem_rst;

      // Request slices toward the arbiter at the left edge
      mem_slice #(.WIDTH(27), .STAGES(REQUEST_SLICES)) request_slice (
        .clk(clk_render), .rst(request_slice_rst),
        .in_valid(treq_valid[lane]), .in_ready(slice_ready),
        .in_data({treq_pair[8*lane +: 8], treq_addr[19*lane +: 19]}),
        .out_valid(sliced_valid), .out_ready(!request_full), .out_data(sliced_request));

      assign treq_ready[lane] = slice_ready && !render_port_rst;

      async_fifo #(.WIDTH(27), .DEPTH_LOG2(4)) request_fifo (
        .wr_clk(clk_render), .wr_rst(rst_render), .wr_announce(announce_render),
        .wr_en(sliced_valid), .wr_data(sliced_request),
        .wr_full(request_full), .wr_free(),
        .rd_clk(clk_mem), .rd_rst(rst_mem), .rd_announce(announce_mem),
        .rd_en(request_read), .rd_data(request_head),
        .rd_empty(request_empty), .rd_count());

      mem_prefetch #(.WIDTH(27)) request_head_buffer (
        .clk(clk_mem), .rst(render_side_rst),
        .fifo_empty(request_empty), .fifo_data(request_head), .fifo_read(request_read),
        .head_valid(head_valid[lane]),
        .head_data({head_pair[8*lane +: 8], head_addr[19*lane +: 19]}),
        .pop(head_pop[lane]));

      // Every request a pipeline may have outstanding fits in its return FIFO
      async_fifo #(.WIDTH(64), .DEPTH_LOG2(6), .LATE_FREE(1)) return_fifo (
        .wr_clk(clk_mem), .wr_rst(rst_mem), .wr_announce(announce_mem),
        .wr_en(return_valid[lane]), .wr_data(return_data),
        .wr_full(return_full), .wr_free(),
        .rd_clk(clk_render), .rd_rst(rst_render), .rd_announce(announce_render),
        .rd_en(1'b1), .rd_data(return_head),
        .rd_empty(return_empty), .rd_count());

      mem_pipe #(.WIDTH(64), .STAGES(RETURN_SLICES)) return_slice (
        .clk(clk_render), .rst(return_slice_rst),
        .in_valid(!return_empty), .in_data(return_head),
        .out_valid(tret_valid[lane]), .out_data(tret_data[64*lane +: 64]));

`ifndef SYNTHESIS
      always @(posedge clk_mem) begin
        if (return_valid[lane] && return_full)
          $error("memory: texel return FIFO %0d overflow", lane);
      end
`endif
    end
  endgenerate

  // Host texture writes, refused while clk_mem is held
  wire        texw_full;
  wire        texw_empty;
  wire [82:0] texw_head;
  wire        texw_read;
  wire        write_valid;
  wire [82:0] write_entry;
  wire        write_pop;
  wire        write_done;

  assign texw_ready = !texw_full && !mem_rst_ctl;

  async_fifo #(.WIDTH(83), .DEPTH_LOG2(4)) texw_fifo (
    .wr_clk(clk_ctl), .wr_rst(rst_ctl), .wr_announce(announce_ctl),
    .wr_en(texw_valid && texw_ready), .wr_data({texw_addr, texw_data}),
    .wr_full(texw_full), .wr_free(),
    .rd_clk(clk_mem), .rd_rst(rst_mem), .rd_announce(announce_mem),
    .rd_en(texw_read), .rd_data(texw_head),
    .rd_empty(texw_empty), .rd_count());

  mem_prefetch #(.WIDTH(83)) texw_head_buffer (
    .clk(clk_mem), .rst(ctl_side_rst),
    .fifo_empty(texw_empty), .fifo_data(texw_head), .fifo_read(texw_read),
    .head_valid(write_valid), .head_data(write_entry), .pop(write_pop));

  // Count accepted words until the SRAM has taken them. A clk_mem reset
  // that finds any left reports them as lost.
  wire ack_empty;

  async_fifo #(.WIDTH(1), .DEPTH_LOG2(5), .LATE_FREE(1)) texw_done_fifo (
    .wr_clk(clk_mem), .wr_rst(rst_mem), .wr_announce(announce_mem),
    .wr_en(write_done), .wr_data(1'b0),
    .wr_full(), .wr_free(),
    .rd_clk(clk_ctl), .rd_rst(rst_ctl), .rd_announce(announce_ctl),
    .rd_en(1'b1), .rd_data(),
    .rd_empty(ack_empty), .rd_count());

  logic [5:0] texw_pending;
  logic       mem_rst_seen;
  wire        texw_accept = texw_valid && texw_ready;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      texw_pending  <= 6'd0;
      mem_rst_seen  <= 1'b0;
      mem_texw_lost <= 1'b0;
    end else begin
      mem_rst_seen  <= mem_rst_ctl;
      mem_texw_lost <= mem_rst_ctl && !mem_rst_seen && texw_pending != 6'd0;
      if (mem_rst_ctl)
        texw_pending <= 6'd0;
      else if (texw_accept && ack_empty)
        texw_pending <= texw_pending + 6'd1;
      else if (!texw_accept && !ack_empty && texw_pending != 6'd0)
        texw_pending <= texw_pending - 6'd1;
    end
  end

  // Texture SRAM
  mem_texture texture (
    .clk(clk_mem), .rst(rst_mem), .render_rst(render_side_rst), .ctl_rst(ctl_side_rst),
    .head_valid(head_valid), .head_pair(head_pair), .head_addr(head_addr), .head_pop(head_pop),
    .write_valid(write_valid), .write_addr(write_entry[82:64]), .write_data(write_entry[63:0]),
    .write_pop(write_pop), .write_done(write_done),
    .return_valid(return_valid), .return_data(return_data),
    .addr_next(tex_addr_next), .ce_n_next(tex_ce_n_next), .we_n_next(tex_we_n_next),
    .wdata_next(tex_wdata_next), .tristate_next(tex_tristate_next), .rdata(tex_rdata));

  // Geometry port of the list SRAM
  wire        geom_full;
  wire        geom_empty;
  wire [55:0] geom_head;
  wire        geom_read;
  wire        geom_valid;
  wire [55:0] geom_entry;
  wire        geom_pop;
  wire [GEOM_RETURN_LOG2:0] geom_free;
  wire        geom_return;
  wire        geom_return_empty;

  assign lsw_ready = !geom_full;

  async_fifo #(.WIDTH(56), .DEPTH_LOG2(4)) geom_fifo (
    .wr_clk(clk_ctl), .wr_rst(rst_ctl), .wr_announce(announce_ctl),
    .wr_en(lsw_valid && lsw_ready), .wr_data({lsw_write, lsw_addr, lsw_wdata}),
    .wr_full(geom_full), .wr_free(),
    .rd_clk(clk_mem), .rd_rst(rst_mem), .rd_announce(announce_mem),
    .rd_en(geom_read), .rd_data(geom_head),
    .rd_empty(geom_empty), .rd_count());

  mem_prefetch #(.WIDTH(56)) geom_head_buffer (
    .clk(clk_mem), .rst(ctl_side_rst),
    .fifo_empty(geom_empty), .fifo_data(geom_head), .fifo_read(geom_read),
    .head_valid(geom_valid), .head_data(geom_entry), .pop(geom_pop));

  // Walker port of the list SRAM
  wire        walk_full;
  wire        walk_empty;
  wire [18:0] walk_head;
  wire        walk_read;
  wire        walk_valid;
  wire [18:0] walk_entry;
  wire        walk_pop;
  wire [WALK_RETURN_LOG2:0] walk_free;
  wire        walk_return;
  wire        walk_return_empty;

  assign lwr_ready = !walk_full;

  async_fifo #(.WIDTH(19), .DEPTH_LOG2(4)) walk_fifo (
    .wr_clk(clk_render), .wr_rst(rst_render), .wr_announce(announce_render),
    .wr_en(lwr_valid && lwr_ready), .wr_data(lwr_addr),
    .wr_full(walk_full), .wr_free(),
    .rd_clk(clk_mem), .rd_rst(rst_mem), .rd_announce(announce_mem),
    .rd_en(walk_read), .rd_data(walk_head),
    .rd_empty(walk_empty), .rd_count());

  mem_prefetch #(.WIDTH(19)) walk_head_buffer (
    .clk(clk_mem), .rst(render_side_rst),
    .fifo_empty(walk_empty), .fifo_data(walk_head), .fifo_read(walk_read),
    .head_valid(walk_valid), .head_data(walk_entry), .pop(walk_pop));

  // List SRAM
  wire [35:0] list_return_data;
  wire        list_write_performed;

  mem_list #(.GEOM_FREE_BITS(GEOM_RETURN_LOG2 + 1), .WALK_FREE_BITS(WALK_RETURN_LOG2 + 1)) list (
    .clk(clk_mem), .rst(rst_mem), .geom_rst(ctl_side_rst), .walk_rst(render_side_rst),
    .geom_valid(geom_valid), .geom_write(geom_entry[55]), .geom_addr(geom_entry[54:36]),
    .geom_wdata(geom_entry[35:0]), .geom_pop(geom_pop), .geom_free(geom_free),
    .walk_valid(walk_valid), .walk_addr(walk_entry), .walk_pop(walk_pop), .walk_free(walk_free),
    .geom_return(geom_return), .walk_return(walk_return), .return_data(list_return_data),
    .write_performed(list_write_performed),
    .addr_next(list_addr_next), .ce_n_next(list_ce_n_next), .we_n_next(list_we_n_next),
    .wdata_next(list_wdata_next), .tristate_next(list_tristate_next), .rdata(list_rdata));

  // Count performed list writes in Gray code for clk_ctl
  localparam int WRITE_COUNT_BITS = 6;

  logic [WRITE_COUNT_BITS-1:0] performed_count;
  logic [WRITE_COUNT_BITS-1:0] performed_next;
  logic [WRITE_COUNT_BITS-1:0] performed_gray;
  logic [WRITE_COUNT_BITS-1:0] performed_gray_next;

  assign performed_next = performed_count + 1'b1;

  gray_encode #(.WIDTH(WRITE_COUNT_BITS)) performed_encode (.binary(performed_next), .gray(performed_gray_next));

  always_ff @(posedge clk_mem or posedge ctl_side_rst) begin
    if (ctl_side_rst) begin
      performed_count <= '0;
      performed_gray  <= '0;
    end else if (list_write_performed) begin
      performed_count <= performed_next;
      performed_gray  <= performed_gray_next;
    end
  end

  // Compare with the writes handed over in clk_ctl. A clk_mem reset loses
  // the queued writes, so the handed-over count restarts with the far one.
  logic [WRITE_COUNT_BITS-1:0] performed_gray_ctl;
  logic [WRITE_COUNT_BITS-1:0] performed_ctl;
  logic [WRITE_COUNT_BITS-1:0] handed_count;

  genvar count_bit;
  generate
    for (count_bit = 0; count_bit < WRITE_COUNT_BITS; count_bit++) begin : g_performed
      sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) performed_sync (
        .clk(clk_ctl), .rst(rst_ctl), .d(performed_gray[count_bit]), .q(performed_gray_ctl[count_bit]));
    end
  endgenerate

  gray_decode #(.WIDTH(WRITE_COUNT_BITS)) performed_decode (.gray(performed_gray_ctl), .binary(performed_ctl));

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl)
      handed_count <= '0;
    else if (mem_rst_ctl)
      handed_count <= '0;
    else if (lsw_valid && lsw_ready && lsw_write)
      handed_count <= handed_count + 1'b1;
  end

  assign list_writes_done = handed_count == performed_ctl && !mem_rst_ctl;

  // List read data back to each requester
  async_fifo #(.WIDTH(36), .DEPTH_LOG2(GEOM_RETURN_LOG2), .LATE_FREE(1)) geom_return_fifo (
    .wr_clk(clk_mem), .wr_rst(rst_mem), .wr_announce(announce_mem),
    .wr_en(geom_return), .wr_data(list_return_data),
    .wr_full(), .wr_free(geom_free),
    .rd_clk(clk_ctl), .rd_rst(rst_ctl), .rd_announce(announce_ctl),
    .rd_en(1'b1), .rd_data(lsr_data),
    .rd_empty(geom_return_empty), .rd_count());

  assign lsr_valid = !geom_return_empty;

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(WALK_RETURN_LOG2), .LATE_FREE(1)) walk_return_fifo (
    .wr_clk(clk_mem), .wr_rst(rst_mem), .wr_announce(announce_mem),
    .wr_en(walk_return), .wr_data(list_return_data),
    .wr_full(), .wr_free(walk_free),
    .rd_clk(clk_render), .rd_rst(rst_render), .rd_announce(announce_render),
    .rd_en(1'b1), .rd_data(lwd_data),
    .rd_empty(walk_return_empty), .rd_count());

  assign lwd_valid = !walk_return_empty;

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
