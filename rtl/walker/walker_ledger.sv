// Work ledger

module walker_ledger (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_kind,
  input  logic [7:0]  in_pair,
  input  logic [19:0] in_walk_cycles,
  input  logic [8:0]  in_union,
  input  logic [8:0]  in_line,
  input  logic [9:0]  in_length,
  input  logic [1:0]  in_format,
  input  logic [47:0] in_q_first,
  input  logic [47:0] in_u_first,
  input  logic [47:0] in_v_first,
  input  logic [47:0] in_q_last,
  input  logic [47:0] in_u_last,
  input  logic [47:0] in_v_last,

  output logic        decision_valid,
  output logic        decision_keep,
  output logic        busy,

  output logic        time_hit,
  output logic [8:0]  time_line
);

  localparam logic [1:0] KIND_BEGIN = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  localparam logic [31:0] LINE_TICKS    = 32'd142560;
  localparam logic [31:0] PP_TICKS      = 32'd81600;
  localparam logic [31:0] LATENCY_TICKS = 32'd5000;
  localparam logic [31:0] START_TICKS   = 32'd80000;
  localparam logic [31:0] WINDOW_TICKS  = 32'd2560;
  localparam logic [31:0] FLIGHT_TICKS  = 32'd2560;
  localparam logic [31:0] START_LIMIT   = 32'h4000_0000;
  localparam int          QUEUE_ITEMS   = 292;
  localparam int          SPACING       = 7;
  localparam int          BEGIN_SPACING = 12;
  localparam int          DEPTH         = 15;

  // Textured flag and the log2 block width and height of a format
  function automatic logic [4:0] block_shape(input logic [1:0] format);
    block_shape = {format != 2'd0, (format == 2'd1) ? 2'd1 : 2'd2, (format == 2'd3) ? 2'd2 : 2'd1};
  endfunction

  // Clamp the accumulators as the pipeline does
  function automatic logic [23:0] clamp_q(input logic [47:0] value);
    logic signed [31:0] whole;
    whole = 32'(signed'(value) >>> 16);
    if (whole < 32'sd1)
      clamp_q = 24'd1;
    else if (whole > 32'sd16777215)
      clamp_q = 24'hFFFFFF;
    else
      clamp_q = whole[23:0];
  endfunction

  function automatic logic [23:0] clamp_uv(input logic [47:0] value);
    logic signed [31:0] whole;
    whole = 32'(signed'(value) >>> 16);
    if (whole < -32'sd8388608)
      clamp_uv = 24'h800000;
    else if (whole > 32'sd8388607)
      clamp_uv = 24'h7FFFFF;
    else
      clamp_uv = whole[23:0];
  endfunction

  // Take one item every few cycles, and a begin item's successor later,
  // because the time keeper needs eleven cycles for a begin item
  logic [3:0]  gap;
  logic        second_slot;
  logic [23:0] hold_q;
  logic [23:0] hold_u;
  logic [23:0] hold_v;
  logic [4:0]  hold_shape;

  logic        slot_valid;
  logic        slot_last;
  logic [23:0] slot_q;
  logic [23:0] slot_u;
  logic [23:0] slot_v;
  logic [4:0]  slot_shape;

  assign in_ready = (gap == 4'd0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      gap         <= 4'd0;
      second_slot <= 1'b0;
    end else if (clear) begin
      gap         <= 4'd0;
      second_slot <= 1'b0;
    end else begin
      second_slot <= in_valid && in_ready;
      if (in_valid && in_ready)
        gap <= (in_kind == KIND_BEGIN) ? 4'(BEGIN_SPACING - 1) : 4'(SPACING - 1);
      else if (gap != 4'd0)
        gap <= gap - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      hold_q <= clamp_q(in_q_last);
      hold_u <= clamp_uv(in_u_last);
      hold_v <= clamp_uv(in_v_last);
      hold_shape <= block_shape(in_format);
    end
  end

  assign slot_valid = (in_valid && in_ready) || second_slot;
  assign slot_last  = second_slot;
  assign slot_q     = second_slot ? hold_q : clamp_q(in_q_first);
  assign slot_u     = second_slot ? hold_u : clamp_uv(in_u_first);
  assign slot_v     = second_slot ? hold_v : clamp_uv(in_v_first);
  assign slot_shape = second_slot ? hold_shape : block_shape(in_format);

  // Keep the item fields beside the pipeline
  logic [1:0] meta_kind [4];
  logic [7:0] meta_pair [4];
  logic [8:0] meta_line [4];
  logic [9:0] meta_length [4];
  logic [19:0] meta_walk [4];
  logic [8:0] meta_union [4];
  logic [1:0] meta_write;
  logic [1:0] meta_read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      meta_write <= 2'd0;
    end else if (clear) begin
      meta_write <= 2'd0;
    end else if (in_valid && in_ready) begin
      meta_write <= meta_write + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      meta_kind[meta_write]   <= in_kind;
      meta_pair[meta_write]   <= in_pair;
      meta_line[meta_write]   <= in_line;
      meta_length[meta_write] <= in_length;
      meta_walk[meta_write]   <= in_walk_cycles;
      meta_union[meta_write]  <= in_union;
    end
  end

  // Stage valid flags and block shape
  logic [DEPTH-1:0] stage_valid;
  logic [DEPTH-1:0] stage_last;
  logic [4:0]       stage_shape [DEPTH];

  always_ff @(posedge clk) begin
    stage_shape[0] <= slot_shape;
    for (int i = 1; i < DEPTH; i++)
      stage_shape[i] <= stage_shape[i-1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end else if (clear) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], slot_valid};
      stage_last  <= {stage_last[DEPTH-2:0], slot_last};
    end
  end

  // Count leading zeros of q
  logic [23:0] s1_q;
  logic [23:0] s1_u;
  logic [23:0] s1_v;

  always_ff @(posedge clk) begin
    s1_q <= slot_q;
    s1_u <= slot_u;
    s1_v <= slot_v;
  end

  function automatic logic [4:0] leading_zeros(input logic [23:0] value);
    leading_zeros = 5'd23;
    for (int i = 0; i < 24; i++)
      if (value[i])
        leading_zeros = 5'(23 - i);
  endfunction

  logic [23:0] s2_q;
  logic [4:0]  s2_shift;
  logic [23:0] s2_u;
  logic [23:0] s2_v;

  always_ff @(posedge clk) begin
    s2_q     <= s1_q;
    s2_shift <= leading_zeros(s1_q);
    s2_u     <= s1_u;
    s2_v     <= s1_v;
  end

  // Normalize and address the table
  logic [17:0] s3_m;
  logic [4:0]  s3_shift;
  logic [23:0] s3_u;
  logic [23:0] s3_v;

  always_ff @(posedge clk) begin
    s3_m     <= 18'((s2_q << s2_shift) >> 6);
    s3_shift <= s2_shift;
    s3_u     <= s2_u;
    s3_v     <= s2_v;
  end

  // Read the reciprocal seed, registered once more behind the EBR
  logic [17:0] seed_table [0:511];
  logic [17:0] seed_read;
  logic [17:0] s4_m;
  logic [4:0]  s4_shift;
  logic [23:0] s4_u;
  logic [23:0] s4_v;
  logic [17:0] s4b_seed;
  logic [17:0] s4b_m;
  logic [4:0]  s4b_shift;
  logic [23:0] s4b_u;
  logic [23:0] s4b_v;

  initial begin
    for (int k = 0; k < 512; k++)
      seed_table[k] = 18'((1 << 28) / (1025 + 2 * k));
  end

  always_ff @(posedge clk) begin
    seed_read <= seed_table[s3_m[16:8]];
    s4_m      <= s3_m;
    s4_shift  <= s3_shift;
    s4_u      <= s3_u;
    s4_v      <= s3_v;
    s4b_seed  <= seed_read;
    s4b_m     <= s4_m;
    s4b_shift <= s4_shift;
    s4b_u     <= s4_u;
    s4b_v     <= s4_v;
  end

  // Refine with one Newton step
  logic [35:0] s5_product;
  logic [17:0] s5_seed;
  logic [4:0]  s5_shift;
  logic [23:0] s5_u;
  logic [23:0] s5_v;

  always_ff @(posedge clk) begin
    s5_product <= s4b_m * s4b_seed;
    s5_seed    <= s4b_seed;
    s5_shift   <= s4b_shift;
    s5_u       <= s4b_u;
    s5_v       <= s4b_v;
  end

  logic [17:0] s6_error;
  logic [17:0] s6_seed;
  logic [4:0]  s6_shift;
  logic [23:0] s6_u;
  logic [23:0] s6_v;

  always_ff @(posedge clk) begin
    s6_error <= 18'((37'h1000000000 - 37'(s5_product)) >> 18);
    s6_seed  <= s5_seed;
    s6_shift <= s5_shift;
    s6_u     <= s5_u;
    s6_v     <= s5_v;
  end

  logic [18:0] s7_scaled;
  logic [4:0]  s7_shift;
  logic [23:0] s7_u;
  logic [23:0] s7_v;

  always_ff @(posedge clk) begin
    s7_scaled <= 19'((36'(s6_seed) * 36'(s6_error)) >> 17);
    s7_shift  <= s6_shift;
    s7_u      <= s6_u;
    s7_v      <= s6_v;
  end

  logic [17:0] s8_recip;
  logic [4:0]  s8_shift;
  logic [23:0] s8_u;
  logic [23:0] s8_v;

  always_ff @(posedge clk) begin
    s8_recip <= s7_scaled[18] ? 18'h3FFFF : s7_scaled[17:0];
    s8_shift <= s7_shift;
    s8_u     <= s7_u;
    s8_v     <= s7_v;
  end

  // Texel coordinates times the reciprocal
  logic signed [42:0] s9_u;
  logic signed [42:0] s9_v;
  logic [5:0]         s9_shift_u;
  logic [5:0]         s9_shift_v;

  always_ff @(posedge clk) begin
    s9_u       <= signed'(s8_u) * signed'({1'b0, s8_recip});
    s9_v       <= signed'(s8_v) * signed'({1'b0, s8_recip});
    s9_shift_u <= 6'd29 - 6'(s8_shift) + 6'(stage_shape[8][3:2]);
    s9_shift_v <= 6'd29 - 6'(s8_shift) + 6'(stage_shape[8][1:0]);
  end

  // Shift down to block coordinates in two steps. The total shift is
  // 29 - s plus the log2 block size, between 7 and 31.
  logic signed [42:0] s10_u;
  logic signed [42:0] s10_v;
  logic [2:0]         s10_fine_u;
  logic [2:0]         s10_fine_v;

  always_ff @(posedge clk) begin
    s10_u      <= s9_u >>> {s9_shift_u[5:3], 3'b000};
    s10_v      <= s9_v >>> {s9_shift_v[5:3], 3'b000};
    s10_fine_u <= s9_shift_u[2:0];
    s10_fine_v <= s9_shift_v[2:0];
  end

  logic signed [35:0] s11_bx;
  logic signed [35:0] s11_by;

  always_ff @(posedge clk) begin
    s11_bx <= 36'(s10_u >>> s10_fine_u);
    s11_by <= 36'(s10_v >>> s10_fine_v);
  end

  // Distance between the two ends
  logic signed [35:0] first_bx;
  logic signed [35:0] first_by;
  logic signed [36:0] s12_dx;
  logic signed [36:0] s12_dy;

  always_ff @(posedge clk) begin
    if (stage_valid[11] && !stage_last[11]) begin
      first_bx <= s11_bx;
      first_by <= s11_by;
    end
    s12_dx <= 37'(s11_bx) - 37'(first_bx);
    s12_dy <= 37'(s11_by) - 37'(first_by);
  end

  logic [36:0] s13_dx;
  logic [36:0] s13_dy;

  always_ff @(posedge clk) begin
    s13_dx <= s12_dx[36] ? 37'(-s12_dx) : 37'(s12_dx);
    s13_dy <= s12_dy[36] ? 37'(-s12_dy) : 37'(s12_dy);
  end

  logic [37:0] block_count;
  logic [21:0] s14_words;

  assign block_count = 38'(s13_dx) + 38'(s13_dy) + 38'd3;

  always_ff @(posedge clk) begin
    if (!stage_shape[13][4])
      s14_words <= 22'd0;
    else if (block_count > 38'h3FFFFF)
      s14_words <= 22'h3FFFFF;
    else
      s14_words <= block_count[21:0];
  end

  // Hand the finished item to the time keeper
  logic item_valid;

  assign item_valid = stage_valid[DEPTH-1] && stage_last[DEPTH-1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      meta_read <= 2'd0;
    else if (clear)
      meta_read <= 2'd0;
    else if (item_valid)
      meta_read <= meta_read + 2'd1;
  end

  // Time keeper
  typedef enum logic [4:0] {
    T_IDLE, T_BEGIN1, T_BEGIN2, T_BEGIN3, T_BEGIN4, T_BEGIN5, T_BEGIN6, T_BEGIN7, T_BEGIN8,
    T_BEGIN9, T_BEGIN10, T_SPAN1, T_SPAN2, T_SPAN3, T_END1, T_END2, T_END3, T_END4, T_END5
  } time_state_t;

  time_state_t time_state;
  logic [31:0] pipe_free [4];
  logic [8:0]  pipe_kept [4];
  logic [31:0] finish_history [5];
  logic [31:0] post_history [4];
  logic [31:0] post_line;
  logic [31:0] gate_odd;
  logic [31:0] gate_even;
  logic [31:0] late_first [3];
  logic [31:0] late_second [3];
  logic [31:0] late_third [3];
  logic [31:0] late_sum [3];
  logic [31:0] soonest [3];
  logic [31:0] next_release [3];
  logic [31:0] next_free [3];
  logic [31:0] walk_free;
  logic [31:0] walk_base;
  logic [31:0] walk_ticks;
  logic [31:0] start;
  logic [31:0] finish;
  logic [31:0] limit;
  logic [31:0] pair_base;
  logic [1:0]  pipe;
  logic [7:0]  pair;
  logic        pair_dropped;
  logic [8:0]  pair_kept;
  logic [8:0]  item_line;
  logic [19:0] item_walk;
  logic [8:0]  item_union;
  logic [31:0] pixel_ticks;
  logic [9:0]  fetch_words;
  logic [31:0] fetch_ticks;
  logic [31:0] span_end;
  logic [2:0]  span_late;
  logic [31:0] release_time;
  logic [31:0] free_time;
  logic [31:0] queue_time;
  logic        queue_fits;
  logic [2:0]  overlap;
  logic [31:0] part_first;
  logic [31:0] part_second;
  logic [31:0] part_third;

  logic [31:0] length_ticks;
  logic [9:0]  length_words;

  assign length_ticks = 32'({meta_length[meta_read], 5'd0}) + 32'({meta_length[meta_read], 4'd0})
                      + 32'({meta_length[meta_read], 1'b0}) + 32'd800;
  assign length_words = (s14_words < 22'(meta_length[meta_read])) ? s14_words[9:0] : meta_length[meta_read];

  function automatic logic [31:0] later_of(input logic [31:0] a, input logic [31:0] b);
    later_of = (a > b) ? a : b;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      time_state     <= T_IDLE;
      decision_valid <= 1'b0;
      decision_keep  <= 1'b0;
      time_hit       <= 1'b0;
      time_line      <= 9'd0;
      pair_dropped   <= 1'b0;
      pair_base      <= 32'd0;
      walk_free      <= START_TICKS;
      start          <= 32'd0;
      finish         <= 32'd0;
      for (int i = 0; i < 4; i++) begin
        pipe_free[i] <= START_TICKS;
        pipe_kept[i] <= 9'd0;
      end
      for (int i = 0; i < 5; i++)
        finish_history[i] <= 32'd0;
      for (int i = 0; i < 4; i++)
        post_history[i] <= 32'd0;
      for (int i = 0; i < 3; i++) begin
        late_first[i]  <= 32'd0;
        late_second[i] <= 32'd0;
        late_third[i]  <= 32'd0;
      end
    end else if (clear) begin
      time_state     <= T_IDLE;
      decision_valid <= 1'b0;
      time_hit       <= 1'b0;
      time_line      <= 9'd0;
      pair_dropped   <= 1'b0;
      pair_base      <= 32'd0;
      walk_free      <= START_TICKS;
      start          <= 32'd0;
      finish         <= 32'd0;
      for (int i = 0; i < 4; i++) begin
        pipe_free[i] <= START_TICKS;
        pipe_kept[i] <= 9'd0;
      end
      for (int i = 0; i < 5; i++)
        finish_history[i] <= 32'd0;
      for (int i = 0; i < 4; i++)
        post_history[i] <= 32'd0;
      for (int i = 0; i < 3; i++) begin
        late_first[i]  <= 32'd0;
        late_second[i] <= 32'd0;
        late_third[i]  <= 32'd0;
      end
    end else begin
      decision_valid <= 1'b0;
      case (time_state)
        T_IDLE: begin
          if (item_valid) begin
            item_line <= meta_line[meta_read];
            case (meta_kind[meta_read])
              KIND_BEGIN: begin
                pair         <= meta_pair[meta_read];
                pipe         <= meta_pair[meta_read][1:0];
                item_walk    <= meta_walk[meta_read];
                item_union   <= meta_union[meta_read];
                pair_dropped <= 1'b0;
                time_state   <= T_BEGIN1;
              end
              KIND_END: begin
                pipe_free[pipe]   <= finish;
                pipe_kept[pipe]   <= pair_kept;
                finish_history[0] <= finish;
                for (int i = 1; i < 4; i++)
                  finish_history[i] <= finish_history[i-1];

                // Fold pair j - 5 into the oldest slot for the queue wait
                finish_history[4] <= later_of(finish_history[3], finish_history[4]);

                // Shift the late word counts of the last three pairs
                late_first[0]  <= late_sum[0];
                late_second[0] <= late_sum[1];
                late_third[0]  <= late_sum[2];
                for (int i = 1; i < 3; i++) begin
                  late_first[i]  <= late_first[i-1];
                  late_second[i] <= late_second[i-1];
                  late_third[i]  <= late_third[i-1];
                end
                gate_odd   <= (pair >= 8'd17) ? pair_base : 32'd0;
                gate_even  <= (pair >= 8'd16) ? pair_base + LINE_TICKS : 32'd0;
                pair_base  <= pair_base + 32'd2 * LINE_TICKS;
                time_state <= T_END1;
              end
              default: begin
                pixel_ticks <= length_ticks;
                fetch_words <= length_words;
                if (pair_dropped) begin
                  decision_valid <= 1'b1;
                  decision_keep  <= 1'b0;
                end else begin
                  time_state <= T_SPAN1;
                end
              end
            endcase
          end
        end

        // Earliest start of the pair: walker done, pipeline free, cache slot
        // released, line buffers copied out; and its deadline
        T_BEGIN1: begin
          release_time <= (pair >= 8'd16) ? pair_base + 32'd2 * LINE_TICKS : 32'd0;
          free_time    <= post_history[3];
          limit        <= pair_base + 32'd31 * LINE_TICKS - 32'd2 * PP_TICKS - LATENCY_TICKS;
          walk_ticks   <= 32'({item_walk, 5'd0}) + 32'({item_walk, 4'd0}) + 32'({item_walk, 1'b0});
          queue_fits   <= 11'(pipe_kept[pipe]) + 11'({item_union, 1'b0}) + 11'd2 <= 11'(QUEUE_ITEMS);
          time_state   <= T_BEGIN2;
        end
        T_BEGIN2: begin
          start      <= later_of(release_time, pipe_free[pipe]);
          queue_time <= queue_fits ? finish_history[4] : pipe_free[pipe];
          time_state <= T_BEGIN3;
        end
        T_BEGIN3: begin
          walk_base  <= later_of(walk_free, queue_time);
          time_state <= T_BEGIN4;
        end
        T_BEGIN4: begin
          walk_free  <= walk_base + walk_ticks;
          start      <= later_of(start, free_time);
          time_state <= T_BEGIN5;
        end

        // Earliest starts of the next three pairs, from the finishes known now
        T_BEGIN5: begin
          start        <= later_of(start, walk_free);
          next_free[0] <= post_history[2];
          next_free[1] <= post_history[1];
          next_free[2] <= post_history[0];
          for (int d = 0; d < 3; d++)
            next_release[d] <= (9'(pair) + 9'(d + 1) >= 9'd16) ? pair_base + 32'(2 * d + 4) * LINE_TICKS : 32'd0;
          time_state <= T_BEGIN6;
        end
        T_BEGIN6: begin
          overlap[0] <= finish_history[0] > start;
          overlap[1] <= finish_history[1] > start;
          overlap[2] <= finish_history[2] > start;
          time_state <= T_BEGIN7;
        end

        // Words that the three older pairs can still fetch
        T_BEGIN7: begin
          part_first  <= overlap[0] ? late_first[0] + FLIGHT_TICKS + WINDOW_TICKS : WINDOW_TICKS;
          part_second <= overlap[1] ? late_second[1] + FLIGHT_TICKS : 32'd0;
          part_third  <= overlap[2] ? late_third[2] + FLIGHT_TICKS : 32'd0;
          for (int d = 0; d < 3; d++)
            soonest[d] <= later_of(next_release[d], next_free[d]);
          time_state <= T_BEGIN8;
        end
        T_BEGIN8: begin
          part_first  <= part_first + part_second;
          time_state  <= T_BEGIN9;
        end
        T_BEGIN9: begin
          part_first  <= part_first + part_third;
          time_state  <= T_BEGIN10;
        end
        // A pair that cannot finish even empty is dropped whole and hits line 2j - 1
        T_BEGIN10: begin
          start      <= (start + part_first > START_LIMIT) ? START_LIMIT : start + part_first;
          finish     <= start + LATENCY_TICKS;
          if (start > limit) begin
            pair_dropped <= 1'b1;
            if (!time_hit) begin
              time_hit  <= 1'b1;
              time_line <= (pair == 8'd0) ? 9'd0 : {pair, 1'b0} - 9'd1;
            end
          end
          pair_kept  <= 9'd0;
          for (int d = 0; d < 3; d++)
            late_sum[d] <= 32'd0;
          time_state <= T_IDLE;
        end

        // Charge one span against its pipeline
        T_SPAN1: begin
          span_end    <= start + pixel_ticks;
          fetch_ticks <= 32'({fetch_words, 5'd0}) + 32'({fetch_words, 3'd0});
          time_state  <= T_SPAN2;
        end
        T_SPAN2: begin
          decision_valid <= 1'b1;
          for (int d = 0; d < 3; d++)
            span_late[d] <= span_end > soonest[d];
          if (span_end > limit) begin
            decision_keep <= 1'b0;
            pair_dropped  <= 1'b1;
            time_state    <= T_IDLE;
            if (!time_hit) begin
              time_hit  <= 1'b1;
              time_line <= item_line;
            end
          end else begin
            decision_keep <= 1'b1;
            start         <= span_end;
            finish        <= span_end + LATENCY_TICKS;
            pair_kept     <= pair_kept + 9'd1;
            time_state    <= T_SPAN3;
          end
        end
        T_SPAN3: begin
          for (int d = 0; d < 3; d++)
            if (span_late[d])
              late_sum[d] <= late_sum[d] + fetch_ticks;
          time_state <= T_IDLE;
        end

        // Post's line time: line 2j - 1 once line 2j has arrived, then line 2j
        T_END1: begin
          post_line  <= later_of(post_history[0], finish_history[0]);
          time_state <= T_END2;
        end
        T_END2: begin
          post_line  <= later_of(post_line, gate_odd);
          time_state <= T_END3;
        end
        T_END3: begin
          post_line  <= post_line + PP_TICKS;
          time_state <= T_END4;
        end
        T_END4: begin
          post_line  <= later_of(post_line, gate_even);
          time_state <= T_END5;
        end
        T_END5: begin
          post_history[0] <= post_line + PP_TICKS;
          for (int i = 1; i < 4; i++)
            post_history[i] <= post_history[i-1];
          time_state <= T_IDLE;
        end

        default: time_state <= T_IDLE;
      endcase
    end
  end

  assign busy = (stage_valid != '0) || (time_state != T_IDLE) || !in_ready || second_slot;

endmodule
