// Memory unit placement harness

module mem_place_top (
  input  wire        clk_osc,
  input  wire        host_reset_n,

  output wire [18:0] tex_addr,
  output wire [1:0]  tex_clk,
  output wire        tex_ce_n,
  output wire        tex_we_n,
  output wire        tex_adv_ld_n,
  output wire        tex_oe_n,
  inout  wire [63:0] tex_data,

  output wire [18:0] list_addr,
  output wire        list_clk,
  output wire        list_ce_n,
  output wire        list_we_n,
  output wire        list_adv_ld_n,
  output wire        list_oe_n,
  inout  wire [35:0] list_data,

  output wire [7:0]  panel_r,
  output wire [7:0]  panel_g,
  output wire [7:0]  panel_b
);

  // Project clocks and resets
  wire clk_mem, clk_mem_fwd, clk_ctl, clk_pix, clk_render;
  wire pll_a_locked, pll_b_locked;
  wire rst_ctl, rst_render, rst_mem, rst_pix;
  wire announce_ctl, announce_render, announce_mem;

  clock_gen #(.MEM_FWD_PHASE_STEPS(18)) clocks (
    .clk_osc(clk_osc), .clk_mem(clk_mem), .clk_mem_fwd(clk_mem_fwd), .clk_ctl(clk_ctl),
    .clk_pix(clk_pix), .clk_render(clk_render),
    .pll_a_locked(pll_a_locked), .pll_b_locked(pll_b_locked));

  reset_ctrl resets (
    .clk_osc(clk_osc), .host_reset_n(host_reset_n),
    .pll_a_locked(pll_a_locked), .pll_b_locked(pll_b_locked),
    .clk_ctl(clk_ctl), .clk_render(clk_render), .clk_mem(clk_mem), .clk_pix(clk_pix),
    .soft_reset(4'b0000),
    .rst_ctl(rst_ctl), .rst_render(rst_render), .rst_mem(rst_mem), .rst_pix(rst_pix),
    .announce_ctl(announce_ctl), .announce_render(announce_render), .announce_mem(announce_mem),
    .announce_pix());

  // Pseudo-random traffic in the render and control clocks keeps every port live
  reg  [63:0] render_noise;
  reg  [63:0] ctl_noise;

  always @(posedge clk_render or posedge rst_render) begin
    if (rst_render)
      render_noise <= 64'h0123456789ABCDEF;
    else
      render_noise <= {render_noise[62:0], render_noise[63] ^ render_noise[62] ^ render_noise[60] ^ render_noise[59]};
  end

  always @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl)
      ctl_noise <= 64'hFEDCBA9876543210;
    else
      ctl_noise <= {ctl_noise[62:0], ctl_noise[63] ^ ctl_noise[62] ^ ctl_noise[60] ^ ctl_noise[59]};
  end

  wire [3:0]      treq_ready;
  wire [3:0]      tret_valid;
  wire [4*64-1:0] tret_data;
  wire            texw_ready;
  wire            mem_texw_lost;
  wire            lsw_ready;
  wire            lsr_valid;
  wire [35:0]     lsr_data;
  wire            lwr_ready;
  wire            lwd_valid;
  wire [35:0]     lwd_data;
  wire            mem_rst_render;

  memory dut (
    .clk_mem(clk_mem), .clk_mem_fwd(clk_mem_fwd), .rst_mem(rst_mem),
    .clk_render(clk_render), .rst_render(rst_render),
    .clk_ctl(clk_ctl), .rst_ctl(rst_ctl),
    .announce_mem(announce_mem), .announce_render(announce_render), .announce_ctl(announce_ctl),
    .tex_addr(tex_addr), .tex_clk(tex_clk), .tex_ce_n(tex_ce_n), .tex_we_n(tex_we_n),
    .tex_adv_ld_n(tex_adv_ld_n), .tex_oe_n(tex_oe_n), .tex_data(tex_data),
    .list_addr(list_addr), .list_clk(list_clk), .list_ce_n(list_ce_n), .list_we_n(list_we_n),
    .list_adv_ld_n(list_adv_ld_n), .list_oe_n(list_oe_n), .list_data(list_data),
    .treq_valid(render_noise[3:0]), .treq_ready(treq_ready),
    .treq_addr({render_noise[18:0], render_noise[37:19], render_noise[56:38], render_noise[63:45]}),
    .treq_pair({render_noise[7:0], render_noise[15:8], render_noise[23:16], render_noise[31:24]}),
    .tret_valid(tret_valid), .tret_data(tret_data),
    .texw_valid(ctl_noise[0] & ctl_noise[5]), .texw_ready(texw_ready),
    .texw_addr(ctl_noise[18:0]), .texw_data({ctl_noise[31:0], ctl_noise[63:32]}),
    .mem_texw_lost(mem_texw_lost),
    .lsw_valid(ctl_noise[1]), .lsw_ready(lsw_ready), .lsw_write(ctl_noise[2]),
    .lsw_addr(ctl_noise[40:22]), .lsw_wdata(ctl_noise[59:24]),
    .lsr_valid(lsr_valid), .lsr_data(lsr_data),
    .lwr_valid(render_noise[4]), .lwr_ready(lwr_ready), .lwr_addr(render_noise[44:26]),
    .lwd_valid(lwd_valid), .lwd_data(lwd_data),
    .mem_rst_render(mem_rst_render));

  // Fold every result into the spare output pins
  reg [11:0] render_fold;
  reg [11:0] ctl_fold;

  always @(posedge clk_render) begin
    render_fold <= {treq_ready, tret_valid, lwr_ready, lwd_valid, mem_rst_render, ^tret_data[127:0]}
                   ^ {^tret_data[255:128], ^lwd_data, 10'd0};
  end

  always @(posedge clk_ctl) begin
    ctl_fold <= {texw_ready, mem_texw_lost, lsw_ready, lsr_valid, ^lsr_data, 7'd0};
  end

  assign panel_r = render_fold[7:0];
  assign panel_g = {render_fold[11:8], ctl_fold[11:8]};
  assign panel_b = ctl_fold[7:0] ^ {7'd0, rst_pix};

endmodule
