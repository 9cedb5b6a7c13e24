// Pilcomayo engine top level

module pilcomayo_top #(
    parameter int LINES       = 480,
    parameter int LINES_TOTAL = 525
) (
    input  wire        clk_osc,
    input  wire        host_reset_n,

    input  wire        qspi_sclk,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,
    output wire        host_rdy,
    output wire        host_irq_n,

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
    output wire [7:0]  panel_b,
    output wire        panel_pclk,
    output wire        panel_de,
    output wire        panel_hsync,
    output wire        panel_vsync
);

    // Clocks
    wire clk_mem, clk_mem_fwd, clk_ctl, clk_pix, clk_render;
    wire pll_a_locked, pll_b_locked;

    // Delay the forwarded SRAM clocks by 5.75 ns, the phase of the SRAM
    // timing budget, so read data is captured by clk_mem one cycle later
    clock_gen #(.MEM_FWD_PHASE_STEPS(23)) clocks (
        .clk_osc      (clk_osc),
        .clk_mem      (clk_mem),
        .clk_mem_fwd  (clk_mem_fwd),
        .clk_ctl      (clk_ctl),
        .clk_pix      (clk_pix),
        .clk_render   (clk_render),
        .pll_a_locked (pll_a_locked),
        .pll_b_locked (pll_b_locked)
    );

    // Resets
    // Every domain reset also feeds synchronizers in other clocks as data
    /* verilator lint_off SYNCASYNCNET */
    wire rst_ctl, rst_render, rst_mem, rst_pix;
    /* verilator lint_on SYNCASYNCNET */
    wire announce_ctl, announce_render, announce_mem, announce_pix;

    // SOFT_RESET bit 4 acts inside the host port only
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0] soft_reset;
    /* verilator lint_on UNUSEDSIGNAL */

    reset_ctrl resets (
        .clk_osc      (clk_osc),
        .host_reset_n (host_reset_n),
        .pll_a_locked (pll_a_locked),
        .pll_b_locked (pll_b_locked),
        .clk_ctl      (clk_ctl),
        .clk_render   (clk_render),
        .clk_mem      (clk_mem),
        .clk_pix      (clk_pix),
        .soft_reset   (soft_reset[3:0]),
        .rst_ctl      (rst_ctl),
        .rst_render   (rst_render),
        .rst_mem      (rst_mem),
        .rst_pix      (rst_pix),
        .announce_ctl    (announce_ctl),
        .announce_render (announce_render),
        .announce_mem    (announce_mem),
        .announce_pix    (announce_pix)
    );

    // Keep render state and the front list through a soft render reset
    wire hard_reset = !host_reset_n || !pll_a_locked || !pll_b_locked;
    /* verilator lint_off SYNCASYNCNET */
    wire rst_render_hard;
    /* verilator lint_on SYNCASYNCNET */

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) render_hard_sync (
        .clk (clk_render),
        .rst (hard_reset),
        .d   (1'b0),
        .q   (rst_render_hard)
    );

    // Keep the swap acknowledge and the shadow replay through a soft reset of clk_ctl
    wire rst_ctl_hard;

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) ctl_hard_sync (
        .clk (clk_ctl),
        .rst (hard_reset),
        .d   (1'b0),
        .q   (rst_ctl_hard)
    );

    // Bring neighbour resets into clk_ctl, each seen from its announce
    // until the reset itself has ended
    wire mem_reset_ctl, mem_announce_ctl, any_reset_ctl, any_announce_ctl;

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) mem_reset_sync (
        .clk (clk_ctl),
        .rst (rst_ctl),
        .d   (rst_mem),
        .q   (mem_reset_ctl)
    );

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) mem_announce_sync (
        .clk (clk_ctl),
        .rst (rst_ctl),
        .d   (announce_mem),
        .q   (mem_announce_ctl)
    );

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) any_reset_sync (
        .clk (clk_ctl),
        .rst (rst_ctl),
        .d   (rst_render | rst_mem | rst_pix),
        .q   (any_reset_ctl)
    );

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) any_announce_sync (
        .clk (clk_ctl),
        .rst (rst_ctl),
        .d   (announce_render | announce_mem | announce_pix),
        .q   (any_announce_ctl)
    );

    wire rst_mem_ctl = mem_reset_ctl | mem_announce_ctl;
    wire rst_any_ctl = any_reset_ctl | any_announce_ctl;

    // Host pads
    wire [3:0] qspi_io_in, qspi_io_out;
    wire       qspi_io_oe;

    genvar pin;
    generate
        for (pin = 0; pin < 4; pin++) begin : qspi_pad
`ifdef SYNTHESIS
            BB pad (.I(qspi_io_out[pin]), .T(!qspi_io_oe), .O(qspi_io_in[pin]), .B(qspi_io[pin]));
`else
            assign qspi_io[pin]    = qspi_io_oe ? qspi_io_out[pin] : 1'bz;
            assign qspi_io_in[pin] = qspi_io[pin];
`endif
        end
    endgenerate

    // Host port
    wire        list_valid, list_ready;
    wire [1:0]  list_kind;
    wire [31:0] list_word;
    wire        geom_parse_error, geom_drained;
    wire        texw_valid, texw_ready;
    wire [18:0] texw_addr;
    wire [63:0] texw_data;
    wire        mem_texw_lost;
    wire        list_complete, list_swapped_toggle, back_half;
    wire        complete_half, swap_idle;
    wire [10:0] complete_base, apply_base;
    wire [9:0]  complete_count, apply_count;
    wire        list_writes_done;
    wire        frame_start_toggle, frame_report_toggle;
    wire        range_hit, time_hit;
    wire [8:0]  range_line, time_line;
    wire [9:0]  log_count;
    wire [8:0]  log_raddr;
    wire [32:0] log_rdata;
    wire        log_apply_toggle, log_applied_toggle;
    wire        front_valid;

    host_port host (
        .qspi_sclk           (qspi_sclk),
        .qspi_cs_n           (qspi_cs_n),
        .qspi_io_in          (qspi_io_in),
        .qspi_io_out         (qspi_io_out),
        .qspi_io_oe          (qspi_io_oe),
        .clk_ctl             (clk_ctl),
        .rst_ctl             (rst_ctl),
        .rst_ctl_hard        (rst_ctl_hard),
        .clk_render          (clk_render),
        .rst_mem_ctl         (rst_mem_ctl),
        .rst_any_ctl         (rst_any_ctl),
        .front_valid_render  (front_valid),
        .host_rdy            (host_rdy),
        .host_irq_n          (host_irq_n),
        .soft_reset          (soft_reset),
        .list_valid          (list_valid),
        .list_ready          (list_ready),
        .list_kind           (list_kind),
        .list_word           (list_word),
        .geom_parse_error    (geom_parse_error),
        .geom_drained        (geom_drained),
        .texw_valid          (texw_valid),
        .texw_ready          (texw_ready),
        .texw_addr           (texw_addr),
        .texw_data           (texw_data),
        .mem_texw_lost       (mem_texw_lost),
        .list_complete       (list_complete),
        .complete_half       (complete_half),
        .complete_base       (complete_base),
        .complete_count      (complete_count),
        .list_swapped_toggle (list_swapped_toggle),
        .swap_idle           (swap_idle),
        .back_half           (back_half),
        .frame_start_toggle  (frame_start_toggle),
        .frame_report_toggle (frame_report_toggle),
        .range_hit           (range_hit),
        .range_line          (range_line),
        .time_hit            (time_hit),
        .time_line           (time_line),
        .apply_base          (apply_base),
        .apply_count         (apply_count),
        .log_count           (log_count),
        .log_raddr           (log_raddr),
        .log_rdata           (log_rdata)
    );

    // Geometry and list writer
    wire        lsw_valid, lsw_ready, lsw_write;
    wire [18:0] lsw_addr;
    wire [35:0] lsw_wdata;
    wire        lsr_valid;
    wire [35:0] lsr_data;
    wire [8:0]  head_addr;
    wire        head_half;
    wire [13:0] head_data;

    geometry #(.LINES(LINES)) geom (
        .clk_ctl          (clk_ctl),
        .rst_ctl          (rst_ctl),
        .mem_reset        (rst_mem_ctl),
        .list_valid       (list_valid),
        .list_ready       (list_ready),
        .list_kind        (list_kind),
        .list_word        (list_word),
        .geom_parse_error (geom_parse_error),
        .geom_drained     (geom_drained),
        .back_half        (back_half),
        .lsw_valid        (lsw_valid),
        .lsw_ready        (lsw_ready),
        .lsw_write        (lsw_write),
        .lsw_addr         (lsw_addr),
        .lsw_wdata        (lsw_wdata),
        .lsr_valid        (lsr_valid),
        .lsr_data         (lsr_data),
        .list_writes_done (list_writes_done),
        .clk_render       (clk_render),
        .head_addr        (head_addr),
        .head_half        (head_half),
        .head_data        (head_data)
    );

    // Edge walker
    wire         mem_rst_render;
    wire         lwr_valid, lwr_ready;
    wire [18:0]  lwr_addr;
    wire         lwd_valid;
    wire [35:0]  lwd_data;
    wire [3:0]   span_valid, span_ready, span_kind;
    wire [4*452-1:0] span_data;
    wire         frame_flush;

    // The walker reads the head table of its front half by head_half itself
    /* verilator lint_off UNUSEDSIGNAL */
    wire         front_half;
    /* verilator lint_on UNUSEDSIGNAL */

    walker #(.LINES(LINES)) walk (
        .clk_render          (clk_render),
        .rst_render          (rst_render),
        .rst_render_hard     (rst_render_hard),
        .frame_start_toggle  (frame_start_toggle),
        .list_complete       (list_complete),
        .complete_half       (complete_half),
        .complete_base       (complete_base),
        .complete_count      (complete_count),
        .list_swapped_toggle (list_swapped_toggle),
        .swap_idle           (swap_idle),
        .apply_base          (apply_base),
        .apply_count         (apply_count),
        .front_half          (front_half),
        .front_valid         (front_valid),
        .log_apply_toggle    (log_apply_toggle),
        .log_applied_toggle  (log_applied_toggle),
        .frame_flush         (frame_flush),
        .head_addr           (head_addr),
        .head_half           (head_half),
        .head_data           (head_data),
        .lwr_valid           (lwr_valid),
        .lwr_ready           (lwr_ready),
        .lwr_addr            (lwr_addr),
        .lwd_valid           (lwd_valid),
        .lwd_data            (lwd_data),
        .list_port_reset     (mem_rst_render),
        .span_valid          (span_valid),
        .span_ready          (span_ready),
        .span_kind           (span_kind),
        .span_data           (span_data),
        .frame_report_toggle (frame_report_toggle),
        .range_hit           (range_hit),
        .range_line          (range_line),
        .time_hit            (time_hit),
        .time_line           (time_line)
    );

    // Span pipelines, which a clk_mem reset also clears because their
    // outstanding texel reads are lost with it. Each pipeline takes both
    // domain resets through its own synchronizer beside it, so no reset net
    // from a shared synchronizer reaches its logic across the die.
    wire [3:0]      treq_valid, treq_ready, tret_valid;
    wire [4*19-1:0] treq_addr;
    wire [4*8-1:0]  treq_pair;
    wire [4*64-1:0] tret_data;
    wire [3:0]      pair_done, pair_release;
    wire [4*8-1:0]  pair_number;
    wire [4*11-1:0] lb_addr;
    wire [4*64-1:0] lb_data;
    wire [4*8-1:0]  pal_addr;
    wire [4*16-1:0] pal_data;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane++) begin : pipe
            wire mem_reset_render, mem_announce_render;
            reg  rst_pipeline;

            sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) reset_sync (
                .clk (clk_render),
                .rst (rst_render),
                .d   (rst_mem),
                .q   (mem_reset_render)
            );

            sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) announce_sync (
                .clk (clk_render),
                .rst (rst_render),
                .d   (announce_mem),
                .q   (mem_announce_render)
            );

            // Register the combined reset, so a flop drives the pipeline's
            // reset net as before. The cycle it adds is inside the announce lead.
            always @(posedge clk_render or posedge rst_render) begin
                if (rst_render)
                    rst_pipeline <= 1'b1;
                else
                    rst_pipeline <= mem_reset_render | mem_announce_render;
            end

            span_pipeline pipeline (
                .clk_render   (clk_render),
                .rst_render   (rst_pipeline),
                .span_valid   (span_valid[lane]),
                .span_ready   (span_ready[lane]),
                .span_kind    (span_kind[lane]),
                .span_data    (span_data[452*lane +: 452]),
                .treq_valid   (treq_valid[lane]),
                .treq_ready   (treq_ready[lane]),
                .treq_addr    (treq_addr[19*lane +: 19]),
                .treq_pair    (treq_pair[8*lane +: 8]),
                .tret_valid   (tret_valid[lane]),
                .tret_data    (tret_data[64*lane +: 64]),
                .pal_addr     (pal_addr[8*lane +: 8]),
                .pal_data     (pal_data[16*lane +: 16]),
                .pair_done    (pair_done[lane]),
                .pair_number  (pair_number[8*lane +: 8]),
                .lb_addr      (lb_addr[11*lane +: 11]),
                .lb_data      (lb_data[64*lane +: 64]),
                .pair_release (pair_release[lane]),
                .frame_flush  (frame_flush)
            );
        end
    endgenerate

    // SRAM controllers and texel arbiter
    memory mem (
        .clk_mem       (clk_mem),
        .clk_mem_fwd   (clk_mem_fwd),
        .rst_mem       (rst_mem),
        .clk_render    (clk_render),
        .rst_render    (rst_render),
        .clk_ctl       (clk_ctl),
        .rst_ctl       (rst_ctl),
        .announce_mem    (announce_mem),
        .announce_render (announce_render),
        .announce_ctl    (announce_ctl),
        .mem_rst_render (mem_rst_render),
        .tex_addr      (tex_addr),
        .tex_clk       (tex_clk),
        .tex_ce_n      (tex_ce_n),
        .tex_we_n      (tex_we_n),
        .tex_adv_ld_n  (tex_adv_ld_n),
        .tex_oe_n      (tex_oe_n),
        .tex_data      (tex_data),
        .list_addr     (list_addr),
        .list_clk      (list_clk),
        .list_ce_n     (list_ce_n),
        .list_we_n     (list_we_n),
        .list_adv_ld_n (list_adv_ld_n),
        .list_oe_n     (list_oe_n),
        .list_data     (list_data),
        .treq_valid    (treq_valid),
        .treq_ready    (treq_ready),
        .treq_addr     (treq_addr),
        .treq_pair     (treq_pair),
        .tret_valid    (tret_valid),
        .tret_data     (tret_data),
        .texw_valid    (texw_valid),
        .texw_ready    (texw_ready),
        .texw_addr     (texw_addr),
        .texw_data     (texw_data),
        .mem_texw_lost (mem_texw_lost),
        .lsw_valid     (lsw_valid),
        .lsw_ready     (lsw_ready),
        .lsw_write     (lsw_write),
        .lsw_addr      (lsw_addr),
        .lsw_wdata     (lsw_wdata),
        .lsr_valid     (lsr_valid),
        .lsr_data      (lsr_data),
        .list_writes_done (list_writes_done),
        .lwr_valid     (lwr_valid),
        .lwr_ready     (lwr_ready),
        .lwr_addr      (lwr_addr),
        .lwd_valid     (lwd_valid),
        .lwd_data      (lwd_data)
    );

    // Post-processing, color cache and panel
    // Kept for the testbench, which watches the release count and the
    // underflow flags of the color cache
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] lines_released;
    wire       underflow_toggle, underflow_seen;
    /* verilator lint_on UNUSEDSIGNAL */

    post #(.LINES(LINES), .LINES_TOTAL(LINES_TOTAL)) finish (
        .clk_render         (clk_render),
        .rst_render         (rst_render),
        .rst_render_hard    (rst_render_hard),
        .clk_pix            (clk_pix),
        .rst_pix            (rst_pix),
        .pair_done          (pair_done),
        .pair_number        (pair_number),
        .lb_addr            (lb_addr),
        .lb_data            (lb_data),
        .pair_release       (pair_release),
        .frame_flush        (frame_flush),
        .pal_addr           (pal_addr),
        .pal_data           (pal_data),
        .log_apply_toggle   (log_apply_toggle),
        .log_applied_toggle (log_applied_toggle),
        .log_count          (log_count),
        .log_raddr          (log_raddr),
        .log_rdata          (log_rdata),
        .panel_r            (panel_r),
        .panel_g            (panel_g),
        .panel_b            (panel_b),
        .panel_de           (panel_de),
        .panel_hsync        (panel_hsync),
        .panel_vsync        (panel_vsync),
        .panel_pclk         (panel_pclk),
        .frame_start_toggle (frame_start_toggle),
        .lines_released     (lines_released),
        .underflow_toggle   (underflow_toggle),
        .underflow_seen     (underflow_seen)
    );

endmodule
