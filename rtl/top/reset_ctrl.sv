// Domain reset controller

module reset_ctrl #(
  parameter SOFT_HOLD_CYCLES   = 32,
  parameter ANNOUNCE_CYCLES    = 8,
  parameter LOCK_SETTLE_CYCLES = 64
) (
  input  wire       clk_osc,
  input  wire       host_reset_n,
  input  wire       pll_a_locked,
  input  wire       pll_b_locked,

  input  wire       clk_ctl,
  input  wire       clk_render,
  input  wire       clk_mem,
  input  wire       clk_pix,

  input  wire [3:0] soft_reset,

  output wire       rst_ctl,
  output wire       rst_render,
  output wire       rst_mem,
  output wire       rst_pix,

  output wire       announce_ctl,
  output wire       announce_render,
  output wire       announce_mem,
  output wire       announce_pix
);

  localparam CTL    = 0;
  localparam RENDER = 1;
  localparam MEM    = 2;
  localparam PIX    = 3;

  // Assert from the pin or a lost lock without waiting for any clock
  wire hard_reset = ~host_reset_n | ~pll_a_locked | ~pll_b_locked;

  // Oscillator domain reset
  wire rst_osc;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) osc_reset_sync (
    .clk(clk_osc), .rst(~host_reset_n), .d(1'b0), .q(rst_osc));

  // Wait for both locks to stay up. Any drop of a lock, however short, clears
  // the synchronizer at once, which sets every hold and restarts the count
  // without a gap in which a domain could leave reset.
  localparam SETTLE_BITS = $clog2(LOCK_SETTLE_CYCLES + 1);

  wire                   locks_at_osc;
  reg  [SETTLE_BITS-1:0] settle_count;
  reg                    plls_settled;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) lock_sync (
    .clk(clk_osc), .rst(rst_osc | ~pll_a_locked | ~pll_b_locked), .d(1'b1), .q(locks_at_osc));

  wire settle_rst = ~locks_at_osc;

  always @(posedge clk_osc or posedge settle_rst) begin
    if (settle_rst) begin
      settle_count <= {SETTLE_BITS{1'b0}};
      plls_settled <= 1'b0;
    end else if (settle_count == LOCK_SETTLE_CYCLES[SETTLE_BITS-1:0]) begin
      plls_settled <= 1'b1;
    end else begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // Bring the soft reset pulses into clk_osc. The clk_ctl side runs on a reset
  // that soft resets leave alone, so a soft reset of clk_ctl is captured and
  // kept while clk_ctl itself is being reset.
  reg  ctl_base_hold;
  wire ctl_base_rst;

  always @(posedge clk_osc or posedge settle_rst) begin
    if (settle_rst)
      ctl_base_hold <= 1'b1;
    else
      ctl_base_hold <= ~plls_settled;
  end

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) ctl_base_sync (
    .clk(clk_ctl), .rst(hard_reset), .d(ctl_base_hold), .q(ctl_base_rst));

  wire [3:0] soft_at_osc;

  genvar domain;
  generate
    for (domain = 0; domain < 4; domain = domain + 1) begin : g_soft
      pulse_sync soft_sync (
        .src_clk(clk_ctl), .src_rst(ctl_base_rst), .src_pulse(soft_reset[domain]),
        .dst_clk(clk_osc), .dst_rst(rst_osc), .dst_pulse(soft_at_osc[domain]));
    end
  endgenerate

  // Count each soft reset and register its announce and its hold
  localparam COUNT_CYCLES = SOFT_HOLD_CYCLES + ANNOUNCE_CYCLES;
  localparam HOLD_BITS    = $clog2(COUNT_CYCLES + 1);

  wire [3:0] domain_announce;
  wire [3:0] domain_hold;

  generate
    for (domain = 0; domain < 4; domain = domain + 1) begin : g_hold
      reg  [HOLD_BITS-1:0] hold_count;
      reg                  announce;
      reg                  hold;
      wire [HOLD_BITS-1:0] hold_next =
          soft_at_osc[domain]              ? COUNT_CYCLES[HOLD_BITS-1:0] :
          (hold_count != {HOLD_BITS{1'b0}}) ? hold_count - 1'b1 :
                                             {HOLD_BITS{1'b0}};
      wire announce_next = ~plls_settled | (hold_next != {HOLD_BITS{1'b0}}) |
                           (hold_count != {HOLD_BITS{1'b0}});
      wire hold_due      = (hold_next != {HOLD_BITS{1'b0}}) &&
                           (hold_next <= SOFT_HOLD_CYCLES[HOLD_BITS-1:0]);

      // Keep both one cycle longer than the count. A domain samples them
      // on its own clock at both ends, which can shorten what it sees by up
      // to one of its cycles, and every domain clock is faster than clk_osc.
      // The hold starts ANNOUNCE_CYCLES after the announce, so every
      // neighbour has closed its ports into the domain before it resets, and
      // both end on the same edge, so the domain leaves reset before any
      // neighbour sees it released.
      always @(posedge clk_osc or posedge settle_rst) begin
        if (settle_rst) begin
          hold_count <= {HOLD_BITS{1'b0}};
          announce   <= 1'b1;
          hold       <= 1'b1;
        end else begin
          hold_count <= hold_next;
          announce   <= announce_next;
          hold       <= ~plls_settled | (announce_next & (hold | hold_due));
        end
      end

      assign domain_announce[domain] = announce;
      assign domain_hold[domain]     = hold;
    end
  endgenerate

  assign announce_ctl    = domain_announce[CTL];
  assign announce_render = domain_announce[RENDER];
  assign announce_mem    = domain_announce[MEM];
  assign announce_pix    = domain_announce[PIX];

  // Assert and release each domain in its own clock. Only the pin and the
  // locks reach the synchronizer reset, so a soft reset starts on a clock
  // edge of its domain and never lands inside one of its cycles.
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) ctl_reset_sync (
    .clk(clk_ctl), .rst(hard_reset), .d(domain_hold[CTL]), .q(rst_ctl));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) render_reset_sync (
    .clk(clk_render), .rst(hard_reset), .d(domain_hold[RENDER]), .q(rst_render));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) mem_reset_sync (
    .clk(clk_mem), .rst(hard_reset), .d(domain_hold[MEM]), .q(rst_mem));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) pix_reset_sync (
    .clk(clk_pix), .rst(hard_reset), .d(domain_hold[PIX]), .q(rst_pix));

endmodule
