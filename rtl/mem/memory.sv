// Memory unit

module memory #(
  parameter int REQUEST_SLICES   = 2,
  parameter int RETURN_SLICES    = 2,
  parameter int GEOM_RETURN_LOG2 = 4,
  parameter int WALK_RETURN_LOG2 = 5,
  parameter int TEX_DELAY        = 0,
  parameter int LIST_DELAY       = 0
) (
  input  wire           clk_mem,
  input  wire           clk_mem_fwd,
  // Each domain reset also enters the other clocks' synchronizers as data
  /* verilator lint_off SYNCASYNCNET */
  input  wire           rst_mem,
  input  wire           clk_render,
  input  wire           rst_render,
  input  wire           clk_ctl,
  input  wire           rst_ctl,
  /* verilator lint_on SYNCASYNCNET */
  input  wire           announce_mem,
  input  wire           announce_render,
  input  wire           announce_ctl,

  output wire [18:0]    tex_addr,
  output wire [1:0]     tex_clk,
  output wire           tex_ce_n,
  output wire           tex_we_n,
  output wire           tex_adv_ld_n,
  output wire           tex_oe_n,
  inout  wire [63:0]    tex_data,

  output wire [18:0]    list_addr,
  output wire           list_clk,
  output wire           list_ce_n,
  output wire           list_we_n,
  output wire           list_adv_ld_n,
  output wire           list_oe_n,
  inout  wire [35:0]    list_data,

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
  output wire           mem_texw_lost,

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

  wire [18:0] tex_addr_next;
  wire        tex_ce_n_next;
  wire        tex_we_n_next;
  wire [63:0] tex_wdata_next;
  wire        tex_tristate_next;
  wire [63:0] tex_rdata;
  wire [18:0] list_addr_next;
  wire        list_ce_n_next;
  wire        list_we_n_next;
  wire [35:0] list_wdata_next;
  wire        list_tristate_next;
  wire [35:0] list_rdata;

  mem_core #(
    .REQUEST_SLICES(REQUEST_SLICES), .RETURN_SLICES(RETURN_SLICES),
    .GEOM_RETURN_LOG2(GEOM_RETURN_LOG2), .WALK_RETURN_LOG2(WALK_RETURN_LOG2)
  ) core (
    .clk_mem(clk_mem), .rst_mem(rst_mem), .announce_mem(announce_mem),
    .clk_render(clk_render), .rst_render(rst_render), .announce_render(announce_render),
    .clk_ctl(clk_ctl), .rst_ctl(rst_ctl), .announce_ctl(announce_ctl),
    .tex_addr_next(tex_addr_next), .tex_ce_n_next(tex_ce_n_next), .tex_we_n_next(tex_we_n_next),
    .tex_wdata_next(tex_wdata_next), .tex_tristate_next(tex_tristate_next), .tex_rdata(tex_rdata),
    .list_addr_next(list_addr_next), .list_ce_n_next(list_ce_n_next), .list_we_n_next(list_we_n_next),
    .list_wdata_next(list_wdata_next), .list_tristate_next(list_tristate_next), .list_rdata(list_rdata),
    .treq_valid(treq_valid), .treq_ready(treq_ready), .treq_addr(treq_addr), .treq_pair(treq_pair),
    .tret_valid(tret_valid), .tret_data(tret_data),
    .texw_valid(texw_valid), .texw_ready(texw_ready), .texw_addr(texw_addr), .texw_data(texw_data),
    .mem_texw_lost(mem_texw_lost),
    .lsw_valid(lsw_valid), .lsw_ready(lsw_ready), .lsw_write(lsw_write), .lsw_addr(lsw_addr),
    .lsw_wdata(lsw_wdata), .lsr_valid(lsr_valid), .lsr_data(lsr_data), .list_writes_done(list_writes_done),
    .lwr_valid(lwr_valid), .lwr_ready(lwr_ready), .lwr_addr(lwr_addr),
    .lwd_valid(lwd_valid), .lwd_data(lwd_data),
    .mem_rst_render(mem_rst_render));

  // Pads on clk_mem
  mem_pads #(.DATA_BITS(64), .CLOCKS(2), .DELAY_VALUE(TEX_DELAY)) texture_pads (
    .clk_mem(clk_mem), .clk_mem_fwd(clk_mem_fwd), .rst_mem(rst_mem),
    .addr_next(tex_addr_next), .ce_n_next(tex_ce_n_next), .we_n_next(tex_we_n_next),
    .wdata_next(tex_wdata_next), .tristate_next(tex_tristate_next), .rdata(tex_rdata),
    .sram_addr(tex_addr), .sram_clk(tex_clk), .sram_ce_n(tex_ce_n), .sram_we_n(tex_we_n),
    .sram_adv_ld_n(tex_adv_ld_n), .sram_oe_n(tex_oe_n), .sram_data(tex_data));

  mem_pads #(.DATA_BITS(36), .CLOCKS(1), .DELAY_VALUE(LIST_DELAY)) list_pads (
    .clk_mem(clk_mem), .clk_mem_fwd(clk_mem_fwd), .rst_mem(rst_mem),
    .addr_next(list_addr_next), .ce_n_next(list_ce_n_next), .we_n_next(list_we_n_next),
    .wdata_next(list_wdata_next), .tristate_next(list_tristate_next), .rdata(list_rdata),
    .sram_addr(list_addr), .sram_clk(list_clk), .sram_ce_n(list_ce_n), .sram_we_n(list_we_n),
    .sram_adv_ld_n(list_adv_ld_n), .sram_oe_n(list_oe_n), .sram_data(list_data));

endmodule
