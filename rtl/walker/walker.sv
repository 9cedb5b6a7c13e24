// Edge walker

module walker #(
  parameter int LINES = 480
) (
  input  logic           clk_render,
  input  logic           rst_render,
  input  logic           rst_render_hard,

  input  logic           frame_start_toggle,
  input  logic           list_complete,
  input  logic           complete_half,
  input  logic [10:0]    complete_base,
  input  logic [9:0]     complete_count,
  output logic           list_swapped_toggle,
  output logic           swap_idle,
  output logic [10:0]    apply_base,
  output logic [9:0]     apply_count,
  output logic           front_half,
  output logic           front_valid,
  output logic           log_apply_toggle,
  input  logic           log_applied_toggle,
  output logic           frame_flush,

  output logic [8:0]     head_addr,
  output logic           head_half,
  input  logic [13:0]    head_data,

  output logic           lwr_valid,
  input  logic           lwr_ready,
  output logic [18:0]    lwr_addr,
  input  logic           lwd_valid,
  input  logic [35:0]    lwd_data,
  input  logic           list_port_reset,

  output logic [3:0]     span_valid,
  input  logic [3:0]     span_ready,
  output logic [3:0]     span_kind,
  output logic [1807:0]  span_data,

  output logic           frame_report_toggle,
  output logic           range_hit,
  output logic [8:0]     range_line,
  output logic           time_hit,
  output logic [8:0]     time_line
);

  logic clk;
  logic rst;

  assign clk = clk_render;
  assign rst = rst_render;

  // Synchronize the inputs from other clocks. The toggle detectors run on
  // the hard reset, so a soft reset neither loses an event nor makes one up
  // from a toggle level that the far side kept. list_complete also runs on
  // the hard reset, so it is valid in the first cycle after a soft reset.
  logic frame_start_sync;
  logic list_complete_sync;
  logic log_applied_sync;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) frame_start_synchronizer (
    .clk(clk), .rst(rst_render_hard), .d(frame_start_toggle), .q(frame_start_sync));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) list_complete_synchronizer (
    .clk(clk), .rst(rst_render_hard), .d(list_complete), .q(list_complete_sync));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) log_applied_synchronizer (
    .clk(clk), .rst(rst_render_hard), .d(log_applied_toggle), .q(log_applied_sync));

  logic frame_start_seen;
  logic log_applied_seen;
  logic frame_event;
  logic applied_event;

  always_ff @(posedge clk or posedge rst_render_hard) begin
    if (rst_render_hard) begin
      frame_start_seen <= 1'b0;
      log_applied_seen <= 1'b0;
    end else begin
      frame_start_seen <= frame_start_sync;
      log_applied_seen <= log_applied_sync;
    end
  end

  assign frame_event   = frame_start_sync != frame_start_seen;
  assign applied_event = log_applied_sync != log_applied_seen;

  // Hold a frame start until the control is out of reset and free to take it
  logic alive;
  logic frame_pending;
  logic frame_taken;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      alive <= 1'b0;
    else
      alive <= 1'b1;
  end

  always_ff @(posedge clk or posedge rst_render_hard) begin
    if (rst_render_hard)
      frame_pending <= 1'b0;
    else if (frame_event)
      frame_pending <= 1'b1;
    else if (frame_taken)
      frame_pending <= 1'b0;
  end

  // Frame control
  typedef enum logic [2:0] {F_IDLE, F_WALK, F_ABORT, F_START, F_LOG, F_FLUSH, F_GO} frame_state_t;

  frame_state_t state;
  logic         swap;
  logic         swap_pending;
  logic         swap_new;
  logic         abort;
  logic         clear;
  logic         start;
  logic         running;

  logic         list_range_hit;
  logic [8:0]   list_range_line;
  logic         ledger_time_hit;
  logic [8:0]   ledger_time_line;

  assign frame_taken = alive && (state == F_IDLE || state == F_WALK) && frame_pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= F_IDLE;
    end else if (alive) begin
      case (state)
        F_IDLE, F_WALK: begin
          if (frame_taken) begin
            if (running)
              state <= F_ABORT;
            else
              state <= F_START;
          end else if (state == F_WALK && !running) begin
            state <= F_IDLE;
          end
        end
        F_ABORT: begin
          if (!running)
            state <= F_START;
        end
        F_START: begin
          if (swap)
            state <= F_LOG;
          else
            state <= F_FLUSH;
        end
        F_LOG: begin
          if (applied_event)
            state <= F_FLUSH;
        end
        F_FLUSH: state <= F_GO;
        F_GO:    state <= F_WALK;
        default: state <= F_IDLE;
      endcase
    end
  end

  // Take a list whose half is not the front, or resume a sampled swap. The
  // bundle fields hold still while the synchronized level is high.
  assign swap_new    = list_complete_sync && complete_half != front_half;
  assign swap        = swap_pending || swap_new;
  assign abort       = frame_taken && running;
  assign clear       = (state == F_FLUSH);
  assign start       = (state == F_GO);
  assign frame_flush = clear;

  // Front list, swap and the frame report. These survive a soft reset, so
  // the neighbours never see a false toggle, and a sampled swap is finished
  // at the next frame start with the whole log applied again.
  always_ff @(posedge clk or posedge rst_render_hard) begin
    if (rst_render_hard) begin
      front_half          <= 1'b0;
      front_valid         <= 1'b0;
      list_swapped_toggle <= 1'b0;
      log_apply_toggle    <= 1'b0;
      swap_pending        <= 1'b0;
      swap_idle           <= 1'b1;
      apply_base          <= 11'd0;
      apply_count         <= 10'd0;
      frame_report_toggle <= 1'b0;
      range_hit           <= 1'b0;
      range_line          <= 9'd0;
      time_hit            <= 1'b0;
      time_line           <= 9'd0;
    end else begin
      swap_idle <= !swap_pending && !list_complete_sync;

      // Publish the report and sample the list
      if (alive && state == F_START) begin
        frame_report_toggle <= !frame_report_toggle;
        range_hit           <= list_range_hit;
        range_line          <= list_range_line;
        time_hit            <= ledger_time_hit;
        time_line           <= ledger_time_line;
        if (swap) begin
          log_apply_toggle <= !log_apply_toggle;
          swap_pending     <= 1'b1;
        end
        if (swap_new && !swap_pending) begin
          apply_base  <= complete_base;
          apply_count <= complete_count;
        end
      end

      // Change the front half once the whole log is in
      if (alive && state == F_LOG && applied_event) begin
        front_half          <= !front_half;
        front_valid         <= 1'b1;
        list_swapped_toggle <= !list_swapped_toggle;
        swap_pending        <= 1'b0;
      end
    end
  end

  // Pair sequencer and active list
  logic         rec_valid;
  logic         rec_ready;
  logic [766:0] rec_bits;
  logic         rec_first;
  logic         rec_second;
  logic [8:0]   rec_line;
  logic         setup_idle;
  logic         token_valid;
  logic         token_ready;
  logic [1:0]   token_kind;
  logic [7:0]   pair;
  logic [19:0]  walk_cycles;
  logic [8:0]   union_entries;
  logic         ledger_busy;
  logic         pair_end_request;
  logic         pair_end_done;
  logic         writer_idle;

  walker_list #(.LINES(LINES)) list (
    .clk              (clk),
    .rst              (rst),
    .start            (start),
    .abort            (abort),
    .front_half       (front_half),
    .front_valid      (front_valid),
    .running          (running),
    .head_addr        (head_addr),
    .head_half        (head_half),
    .head_data        (head_data),
    .lwr_valid        (lwr_valid),
    .lwr_ready        (lwr_ready),
    .lwr_addr         (lwr_addr),
    .lwd_valid        (lwd_valid),
    .lwd_data         (lwd_data),
    .port_reset       (list_port_reset),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_bits         (rec_bits),
    .rec_first        (rec_first),
    .rec_second       (rec_second),
    .rec_line         (rec_line),
    .setup_idle       (setup_idle),
    .token_valid      (token_valid),
    .token_ready      (token_ready),
    .token_kind       (token_kind),
    .pair             (pair),
    .walk_cycles      (walk_cycles),
    .union_entries    (union_entries),
    .ledger_busy      (ledger_busy),
    .pair_end_request (pair_end_request),
    .pair_end_done    (pair_end_done),
    .writer_idle      (writer_idle),
    .range_hit        (list_range_hit),
    .range_line       (list_range_line)
  );

  // Span setup
  logic         span_full;
  logic         span_take;
  logic [451:0] span_item;
  logic [47:0]  q_last;
  logic [47:0]  u_last;
  logic [47:0]  v_last;

  walker_setup setup (
    .clk        (clk),
    .rst        (rst),
    .clear      (clear),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_bits   (rec_bits),
    .rec_first  (rec_first),
    .rec_second (rec_second),
    .rec_line   (rec_line),
    .span_full  (span_full),
    .span_take  (span_take),
    .span_data  (span_item),
    .q_end      (q_last),
    .u_end      (u_last),
    .v_end      (v_last),
    .idle       (setup_idle)
  );

  // Hand a finished span to the writer and the ledger together
  logic span_room;
  logic ledger_ready;

  assign span_take   = span_full && span_room && ledger_ready && !token_valid;
  assign token_ready = ledger_ready;

  logic        decision_valid;
  logic        decision_keep;

  walker_ledger ledger (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .in_valid       (token_valid || span_take),
    .in_ready       (ledger_ready),
    .in_kind        (token_valid ? token_kind : 2'd0),
    .in_pair        (pair),
    .in_walk_cycles (walk_cycles),
    .in_union       (union_entries),
    .in_line        (span_item[8:0]),
    .in_length      (span_item[28:19] - span_item[18:9]),
    .in_format      (span_item[46:45]),
    .in_q_first     (span_item[130:83]),
    .in_u_first     (span_item[222:175]),
    .in_v_first     (span_item[314:267]),
    .in_q_last      (q_last),
    .in_u_last      (u_last),
    .in_v_last      (v_last),
    .decision_valid (decision_valid),
    .decision_keep  (decision_keep),
    .busy           (ledger_busy),
    .time_hit       (ledger_time_hit),
    .time_line      (ledger_time_line)
  );

  // Queue writer and the four span queues
  logic [3:0]  write_enable;
  logic [71:0] write_data;
  logic [3:0]  rewind;
  logic [3:0]  commit;
  logic [47:0] free_beats;

  walker_writer writer (
    .clk              (clk),
    .rst              (rst),
    .clear            (clear),
    .queue            (pair[1:0]),
    .span_load        (span_take),
    .span_item        (span_item),
    .span_room        (span_room),
    .pair_end_request (pair_end_request),
    .pair_number      (pair),
    .pair_end_done    (pair_end_done),
    .decision_valid   (decision_valid),
    .decision_keep    (decision_keep),
    .write_enable     (write_enable),
    .write_data       (write_data),
    .rewind           (rewind),
    .commit           (commit),
    .free_beats       (free_beats),
    .idle             (writer_idle)
  );

  genvar k;
  generate
    for (k = 0; k < 4; k++) begin : g_queue
      walker_queue queue (
        .clk          (clk),
        .rst          (rst),
        .flush        (clear),
        .write_enable (write_enable[k]),
        .write_data   (write_data),
        .rewind       (rewind[k]),
        .commit       (commit[k]),
        .free_beats   (free_beats[12*k +: 12]),
        .span_valid   (span_valid[k]),
        .span_ready   (span_ready[k]),
        .span_kind    (span_kind[k]),
        .span_data    (span_data[452*k +: 452])
      );
    end
  endgenerate

endmodule
