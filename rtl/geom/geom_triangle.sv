// Triangle clipping, projection, culling and setup

module geom_triangle #(
  parameter LINES = 480
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          mem_reset,

  // Triangle job from the parser
  input  logic          job_valid,
  output logic          job_ready,
  input  logic [12:0]   job_index0,
  input  logic [12:0]   job_index1,
  input  logic [12:0]   job_index2,
  input  logic          job_half,
  input  logic [15:0]   job_focal,
  input  logic          job_cull_back,
  input  logic          job_cull_front,
  input  logic [48:0]   job_fields,
  input  logic          job_shadow,

  // Vertex reads
  output logic          rd_valid,
  input  logic          rd_ready,
  output logic [18:0]   rd_addr,
  input  logic          lsr_valid,
  input  logic [35:0]   lsr_data,

  // Finished record, bits 863:36 of the record vector
  output logic          rec_valid,
  input  logic          rec_ready,
  output logic [827:0]  rec_body,
  output logic [8:0]    rec_bucket,

  output logic          idle
);

  localparam logic signed [23:0] ZNEAR = 24'sd64;

  // Multiplier result operations
  localparam logic [3:0] OP_CLIP  = 4'd0;
  localparam logic [3:0] OP_XF    = 4'd1;
  localparam logic [3:0] OP_SX    = 4'd2;
  localparam logic [3:0] OP_SY    = 4'd3;
  localparam logic [3:0] OP_AREA0 = 4'd4;
  localparam logic [3:0] OP_AREA1 = 4'd5;
  localparam logic [3:0] OP_UQ    = 4'd6;
  localparam logic [3:0] OP_VQ    = 4'd7;
  localparam logic [3:0] OP_N0    = 4'd8;
  localparam logic [3:0] OP_NX    = 4'd9;
  localparam logic [3:0] OP_NY    = 4'd10;
  localparam logic [3:0] OP_GX    = 4'd11;
  localparam logic [3:0] OP_GY    = 4'd12;
  localparam logic [3:0] OP_XE    = 4'd13;
  localparam logic [3:0] OP_YF    = 4'd14;

  typedef enum logic [4:0] {
    T_IDLE, T_CLASSIFY, T_CLIP_WAIT0, T_CLIP_MUL0, T_CLIP_WAIT1,
    T_CLIP_MUL1, T_CLIP_DRAIN, T_PROJ_START, T_PROJ_PRE, T_PROJ_PREWAIT,
    T_PROJ_DIV, T_PROJ_Y, T_PROJ_DRAIN, T_TRI, T_AREA0, T_AREA1, T_AREA_WAIT, T_SORT,
    T_CULL,
    T_PREP, T_SCALE, T_GRAD, T_GRAD_WAIT, T_GXY, T_STEP_WAIT, T_XMUL, T_DRAIN,
    T_EMIT, T_NEXT
  } state_t;

  state_t state;

  // Fetch the three vertex vectors of the next job while the current one
  // is worked on
  typedef enum logic [1:0] {F_IDLE, F_FETCH, F_FULL} fetch_state_t;

  fetch_state_t fetch_state;
  logic [12:0]  fetch_index [0:2];
  logic         fetch_half;
  logic [15:0]  fetch_focal;
  logic         fetch_cull_back, fetch_cull_front;
  logic [48:0]  fetch_fields;
  logic         fetch_shadow;
  logic [3:0]   issued, received;
  logic [35:0]  fetch_word [0:11];
  logic         handoff;

  assign job_ready = fetch_state == F_IDLE;
  assign handoff   = fetch_state == F_FULL && state == T_IDLE;
  assign idle      = state == T_IDLE && fetch_state == F_IDLE;

  // Abandon a fetch, and drop each job taken, while clk_ctl sees a clk_mem
  // reset. The reset loses the reads in flight, so their returns never come,
  // and no return seen until it ends belongs to a later fetch.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fetch_state <= F_IDLE;
      issued      <= '0;
      received    <= '0;
    end else begin
      case (fetch_state)
        F_IDLE:
          if (job_valid && !mem_reset) begin
            fetch_state <= F_FETCH;
            issued      <= '0;
            received    <= '0;
          end
        F_FETCH: begin
          if (mem_reset)
            fetch_state <= F_IDLE;
          else if (lsr_valid && received == 4'd11)
            fetch_state <= F_FULL;
          if (rd_valid && rd_ready)
            issued <= issued + 1'b1;
          if (lsr_valid)
            received <= received + 1'b1;
        end
        default:
          if (handoff)
            fetch_state <= F_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      fetch_index[0]   <= job_index0;
      fetch_index[1]   <= job_index1;
      fetch_index[2]   <= job_index2;
      fetch_half       <= job_half;
      fetch_focal      <= job_focal;
      fetch_cull_back  <= job_cull_back;
      fetch_cull_front <= job_cull_front;
      fetch_fields     <= job_fields;
      fetch_shadow     <= job_shadow;
    end
    if (fetch_state == F_FETCH && lsr_valid)
      fetch_word[received] <= lsr_data;
  end

  logic [12:0] read_index;

  always_comb begin
    read_index = fetch_index[0];
    if (issued >= 4'd8)
      read_index = fetch_index[2];
    else if (issued >= 4'd4)
      read_index = fetch_index[1];
  end

  assign rd_valid = fetch_state == F_FETCH && issued < 4'd12 && !mem_reset;
  assign rd_addr  = {fetch_half, 3'b0, read_index, issued[1:0]};

  // Current job
  logic [15:0] focal;
  logic        cull_back, cull_front;
  logic [48:0] fields;
  logic        shadow;
  logic [35:0] vertex_word [0:11];
  logic [2:0]  in_front;

  // Classify the vertices against the near plane on the way in
  always_ff @(posedge clk) begin
    if (handoff) begin
      for (int k = 0; k < 3; k++)
        in_front[k] <= $signed(fetch_word[4*k+1][35:12]) >= ZNEAR;
      focal      <= fetch_focal;
      cull_back  <= fetch_cull_back;
      cull_front <= fetch_cull_front;
      fields     <= fetch_fields;
      shadow     <= fetch_shadow;
      for (int k = 0; k < 12; k++)
        vertex_word[k] <= fetch_word[k];
    end
  end

  // Decode the input vertices
  logic signed [23:0] in_x [0:2], in_y [0:2], in_z [0:2];
  logic signed [15:0] in_u [0:2], in_v [0:2];
  logic [7:0]         in_i [0:2];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [111:0] vector;
      vector  = {vertex_word[4*k+3][3:0], vertex_word[4*k+2],
                 vertex_word[4*k+1], vertex_word[4*k]};
      in_x[k] = vector[23:0];
      in_y[k] = vector[47:24];
      in_z[k] = vector[71:48];
      in_u[k] = vector[87:72];
      in_v[k] = vector[103:88];
      in_i[k] = vector[111:104];
    end
  end

  // Near clipping crossings: from the vertex p in front toward the vertex o behind
  logic [1:0] cross_p [0:1], cross_o [0:1];

  always_comb begin
    cross_p[0] = 2'd0; cross_o[0] = 2'd1;
    cross_p[1] = 2'd0; cross_o[1] = 2'd2;
    case (in_front)
      3'b001: begin cross_p[0] = 2'd0; cross_o[0] = 2'd1; cross_p[1] = 2'd0; cross_o[1] = 2'd2; end
      3'b010: begin cross_p[0] = 2'd1; cross_o[0] = 2'd0; cross_p[1] = 2'd1; cross_o[1] = 2'd2; end
      3'b100: begin cross_p[0] = 2'd2; cross_o[0] = 2'd1; cross_p[1] = 2'd2; cross_o[1] = 2'd0; end
      3'b011: begin cross_p[0] = 2'd1; cross_o[0] = 2'd2; cross_p[1] = 2'd0; cross_o[1] = 2'd2; end
      3'b101: begin cross_p[0] = 2'd0; cross_o[0] = 2'd1; cross_p[1] = 2'd2; cross_o[1] = 2'd1; end
      3'b110: begin cross_p[0] = 2'd1; cross_o[0] = 2'd0; cross_p[1] = 2'd2; cross_o[1] = 2'd0; end
      default: ;
    endcase
  end

  // Polygon vertices after clipping
  logic signed [23:0] w_x [0:3], w_y [0:3], w_z [0:3];
  logic signed [15:0] w_u [0:3], w_v [0:3];
  logic [7:0]         w_i [0:3];
  logic [23:0]        w_q [0:3];
  logic signed [17:0] w_sx [0:3], w_sy [0:3];
  logic               quad;

  // Crossing results
  logic signed [23:0] c_x [0:1], c_y [0:1];
  logic signed [15:0] c_u [0:1], c_v [0:1];
  logic [7:0]         c_i [0:1];
  logic [15:0]        clip_t [0:1];

  // Current output triangle and its sorted copy
  logic               second;
  logic [1:0]         corner [0:2];
  logic signed [17:0] t_sx [0:2], t_sy [0:2];
  logic signed [17:0] s_x [0:2], s_y [0:2];
  logic [23:0]        s_q [0:2];
  logic signed [15:0] s_u [0:2], s_v [0:2];
  logic [7:0]         s_i [0:2];
  logic [23:0]        big_q [0:2];
  logic signed [23:0] big_u [0:2], big_v [0:2];

  // Setup values
  logic signed [39:0] area;
  logic [38:0]        area_mag;
  logic               area_neg;
  logic [5:0]         area_bits;
  logic [4:0]         ps;
  logic [8:0]         y_start, y_mid, y_end;
  logic signed [18:0] ex1, ey1, ex2, ey2;
  logic signed [45:0] n_acc;
  logic signed [45:0] grad_n [0:7];
  logic [33:0]        ra;
  logic signed [43:0] gradient [0:7];
  logic signed [35:0] edge_x [0:2], edge_step [0:2];
  logic [1:0]         edge_number;
  logic signed [39:0] x_focal [0:3], y_focal [0:3];
  logic [4:0]         count;
  logic [1:0]         proj_index;

  // Lines covered by the edges
  logic ab_lines, bc_lines;
  assign ab_lines = y_start < y_mid;
  assign bc_lines = y_mid < y_end;

  // Multiplier and divider
  logic               mul_go;
  logic signed [51:0] mul_a;
  logic signed [34:0] mul_b;
  logic [5:0]         mul_shift;
  logic [3:0]         mul_op;
  logic [3:0]         mul_index;
  logic               mul_out_valid;
  logic signed [65:0] mul_out;
  logic [7:0]         mul_out_tag;
  logic               mul_busy;

  geom_mul #(.TAG_BITS(8)) multiplier (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (mul_go),
    .in_a      (mul_a),
    .in_b      (mul_b),
    .in_shift  (mul_shift),
    .in_tag    ({mul_op, mul_index}),
    .out_valid (mul_out_valid),
    .out_value (mul_out),
    .out_tag   (mul_out_tag),
    .busy      (mul_busy)
  );

  logic        div_go;
  logic        div_start_clip, div_start_proj, div_start_setup;
  logic [38:0] div_remainder;
  logic [35:0] div_dividend;
  logic [37:0] div_divisor;
  logic [3:0]  div_steps;
  logic        div_busy;
  logic [35:0] div_quotient;
  logic        div_remainder_nonzero;

  geom_div divider (
    .clk               (clk),
    .rst               (rst),
    .start             (div_go),
    .in_remainder      (div_remainder),
    .in_dividend       (div_dividend),
    .in_divisor        (div_divisor),
    .in_steps          (div_steps),
    .busy              (div_busy),
    .quotient          (div_quotient),
    .remainder_nonzero (div_remainder_nonzero)
  );

  // Result of the multiplier, one stage after it leaves
  logic               post_valid;
  logic signed [65:0] post_value;
  logic [3:0]         post_op;
  logic [3:0]         post_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      post_valid <= 1'b0;
    else
      post_valid <= mul_out_valid;
  end

  always_ff @(posedge clk) begin
    post_value <= mul_out;
    post_op    <= mul_out_tag[7:4];
    post_index <= mul_out_tag[3:0];
  end

  logic pipe_busy;
  assign pipe_busy = mul_busy || post_valid;

  // Sort the triangle by sy, stably
  logic       before01, before02, before12;
  logic [1:0] rank [0:2];
  logic [1:0] order [0:2];

  always_comb begin
    before01 = t_sy[1] < t_sy[0];
    before02 = t_sy[2] < t_sy[0];
    before12 = t_sy[2] < t_sy[1];
    rank[0]  = 2'(before01) + 2'(before02);
    rank[1]  = 2'(!before01) + 2'(before12);
    rank[2]  = 2'(!before02) + 2'(!before12);
    for (int k = 0; k < 3; k++)
      order[k] = 2'd0;
    for (int k = 0; k < 3; k++)
      order[rank[k]] = 2'(k);
  end

  // Line range and drop tests of the current triangle
  function automatic logic [8:0] first_line(input logic signed [17:0] sy);
    logic signed [18:0] line;
    line = (19'(sy) + 19'sd7) >>> 4;
    if (line < 0)
      first_line = 9'd0;
    else if (line > LINES)
      first_line = 9'(LINES);
    else
      first_line = line[8:0];
  endfunction

  logic [8:0] line_top, line_mid, line_bottom;
  logic       drop;

  always_comb begin
    line_top    = first_line(t_sy[order[0]]);
    line_mid    = first_line(t_sy[order[1]]);
    line_bottom = first_line(t_sy[order[2]]);
    drop = area == 0
        || (cull_back && area < 0)
        || (cull_front && area > 0)
        || (t_sx[0] < 0 && t_sx[1] < 0 && t_sx[2] < 0)
        || (t_sx[0] >= 18'sd12800 && t_sx[1] >= 18'sd12800 && t_sx[2] >= 18'sd12800)
        || y_start >= y_end;
  end

  // Perspective normalization
  function automatic logic [4:0] lzc24(input logic [23:0] value);
    lzc24 = 5'd24;
    for (int b = 0; b < 24; b++)
      if (value[b])
        lzc24 = 5'(23 - b);
  endfunction

  function automatic logic [5:0] bit_length(input logic [38:0] value);
    bit_length = 6'd0;
    for (int b = 0; b < 39; b++)
      if (value[b])
        bit_length = 6'(b + 1);
  endfunction

  logic [23:0] q_max;

  always_comb begin
    q_max = s_q[0];
    if (s_q[1] > q_max)
      q_max = s_q[1];
    if (s_q[2] > q_max)
      q_max = s_q[2];
  end

  // Attribute differences for the gradient numerators
  logic signed [24:0] diff_b [0:3], diff_c [0:3];

  always_comb begin
    diff_b[0] = $signed({1'b0, big_q[1]}) - $signed({1'b0, big_q[0]});
    diff_c[0] = $signed({1'b0, big_q[2]}) - $signed({1'b0, big_q[0]});
    diff_b[1] = 25'(big_u[1]) - 25'(big_u[0]);
    diff_c[1] = 25'(big_u[2]) - 25'(big_u[0]);
    diff_b[2] = 25'(big_v[1]) - 25'(big_v[0]);
    diff_c[2] = 25'(big_v[2]) - 25'(big_v[0]);
    diff_b[3] = $signed({17'b0, s_i[1]}) - $signed({17'b0, s_i[0]});
    diff_c[3] = $signed({17'b0, s_i[2]}) - $signed({17'b0, s_i[0]});
  end

  // Setup divisions run back to back: long edge step, area reciprocal, then
  // the short edge steps that have lines. Edges are 0 long AC, 1 short AB
  // and 2 short BC.
  logic [1:0]  setup_job, next_job, start_job;
  logic        setup_running, setup_finish, has_next_job;
  logic        ra_ready;
  logic        step_negative;

  always_comb begin
    has_next_job = 1'b1;
    next_job     = 2'd1;
    case (setup_job)
      2'd0: next_job = 2'd1;
      2'd1: begin
        next_job     = ab_lines ? 2'd2 : 2'd3;
        has_next_job = ab_lines || bc_lines;
      end
      2'd2: begin
        next_job     = 2'd3;
        has_next_job = bc_lines;
      end
      default: has_next_job = 1'b0;
    endcase
    setup_finish = setup_running && !div_busy;
    start_job    = state == T_PREP ? 2'd0 : next_job;
  end

  logic [1:0]         div_edge;
  logic signed [18:0] div_dx;
  logic [18:0]        div_dy;

  always_comb begin
    div_edge = start_job == 2'd3 ? 2'd2 : (start_job == 2'd2 ? 2'd1 : 2'd0);
    div_dx   = 19'(s_x[div_edge == 2'd1 ? 1 : 2]) - 19'(s_x[div_edge == 2'd2 ? 1 : 0]);
    div_dy   = 19'(19'(s_y[div_edge == 2'd1 ? 1 : 2]) - 19'(s_y[div_edge == 2'd2 ? 1 : 0]));
  end

  logic [17:0] div_dx_mag;
  assign div_dx_mag = div_dx < 0 ? 18'(-div_dx) : 18'(div_dx);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      setup_running <= 1'b0;
      setup_job     <= '0;
      ra_ready      <= 1'b0;
    end else if (state == T_PREP) begin
      setup_running <= 1'b1;
      setup_job     <= 2'd0;
      ra_ready      <= 1'b0;
    end else if (setup_finish) begin
      if (setup_job == 2'd1)
        ra_ready <= 1'b1;
      setup_running <= has_next_job;
      setup_job     <= next_job;
    end
  end

  // Edge step from the finished division, rounded toward minus infinity
  logic signed [35:0] edge_step_now;

  always_comb begin
    if (step_negative)
      edge_step_now = -$signed(div_quotient) - 36'(div_remainder_nonzero);
    else
      edge_step_now = $signed(div_quotient);
  end

  always_ff @(posedge clk) begin
    if (div_start_setup)
      step_negative <= div_dx < 0;
    if (state == T_PREP) begin
      edge_step[1] <= '0;
      edge_step[2] <= '0;
    end else if (setup_finish) begin
      case (setup_job)
        2'd0: edge_step[0] <= edge_step_now;
        2'd1: ra <= div_quotient[33:0];
        2'd2: edge_step[1] <= edge_step_now;
        default: edge_step[2] <= edge_step_now;
      endcase
    end
  end

  // Edge X at the first line of the edge
  logic [1:0]         edge_top;
  logic [18:0]        edge_offset;
  logic [8:0]         edge_line;
  logic               edge_used;

  always_comb begin
    edge_top    = edge_number == 2'd2 ? 2'd1 : 2'd0;
    edge_line   = edge_number == 2'd2 ? y_mid : y_start;
    edge_used   = edge_number == 2'd0 || (edge_number == 2'd1 && ab_lines)
               || (edge_number == 2'd2 && bc_lines);
    edge_offset = 19'({edge_line, 4'd8} - 19'(s_y[edge_top]));
  end

  // Start divisions
  logic               div_clip_second;
  logic [1:0]         p_sel, o_sel;
  logic [71:0]        ra_dividend;
  logic [23:0]        clip_numerator;

  always_comb begin
    p_sel = div_clip_second ? cross_p[1] : cross_p[0];
    o_sel = div_clip_second ? cross_o[1] : cross_o[0];
    ra_dividend = 72'd1 << (7'(area_bits) + 7'd31);
  end

  always_comb begin
    div_go          = div_start_clip || div_start_proj || div_start_setup;
    div_clip_second = state == T_CLIP_WAIT0;
    div_remainder   = '0;
    div_dividend    = '0;
    div_divisor     = '0;
    div_steps       = '0;
    clip_numerator  = 24'(in_z[p_sel] - ZNEAR);
    if (div_start_clip) begin
      div_remainder = 39'(clip_numerator[23:2]);
      div_dividend  = {clip_numerator[1:0], 34'b0};
      div_divisor   = 38'(25'(in_z[p_sel]) - 25'(in_z[o_sel]));
      div_steps     = 4'd6;
    end else if (div_start_proj) begin
      div_remainder = 39'd63;
      div_dividend  = {24'hFFFFFF, 12'b0};
      div_divisor   = 38'(w_z[state == T_PROJ_START ? 2'd0 : proj_index + 2'd1]);
      div_steps     = 4'd8;
    end else if (div_start_setup && start_job == 2'd1) begin
      div_remainder = ra_dividend[71:33];
      div_dividend  = {ra_dividend[32:0], 3'b0};
      div_divisor   = 38'(area_mag);
      div_steps     = 4'd11;
    end else if (div_start_setup) begin
      div_dividend  = {2'b0, div_dx_mag, 16'b0};
      div_divisor   = 38'(div_dy);
      div_steps     = 4'd12;
    end
  end

  // Issue multiplications
  logic [2:0] clip_field;
  logic [1:0] clip_p, clip_o;
  logic       clip_second;
  logic signed [24:0] clip_diff;

  always_comb begin
    clip_second = state == T_CLIP_MUL1;
    clip_field  = 3'(count);
    clip_p      = clip_second ? cross_p[1] : cross_p[0];
    clip_o      = clip_second ? cross_o[1] : cross_o[0];
    case (clip_field)
      3'd0:    clip_diff = 25'(in_x[clip_o]) - 25'(in_x[clip_p]);
      3'd1:    clip_diff = 25'(in_y[clip_o]) - 25'(in_y[clip_p]);
      3'd2:    clip_diff = 25'(in_u[clip_o]) - 25'(in_u[clip_p]);
      3'd3:    clip_diff = 25'(in_v[clip_o]) - 25'(in_v[clip_p]);
      default: clip_diff = $signed({17'b0, in_i[clip_o]}) - $signed({17'b0, in_i[clip_p]});
    endcase
  end

  logic [1:0] grad_attr;
  logic [1:0] grad_term;
  logic [1:0] grad_vertex;

  // Decode the vertex of the u * Q and v * Q slots as a table. A modulo
  // operator here became a carry chain on the worst clk_ctl path.
  always_comb begin
    case (count[2:0])
      3'd0, 3'd3: grad_vertex = 2'd0;
      3'd1, 3'd4: grad_vertex = 2'd1;
      default:    grad_vertex = 2'd2;
    endcase
  end

  always_comb begin
    grad_term = 2'(count - 5'd6);
    case (count)
      5'd6, 5'd7, 5'd8, 5'd9:     grad_attr = 2'd0;
      5'd10, 5'd11, 5'd12, 5'd13: grad_attr = 2'd3;
      5'd14, 5'd15, 5'd16, 5'd17: grad_attr = 2'd1;
      default:                    grad_attr = 2'd2;
    endcase
  end

  always_comb begin
    mul_go    = 1'b0;
    mul_a     = '0;
    mul_b     = '0;
    mul_shift = '0;
    mul_op    = OP_CLIP;
    mul_index = '0;
    case (state)
      T_CLIP_MUL0, T_CLIP_MUL1: begin
        mul_go    = 1'b1;
        mul_a     = 52'(clip_diff);
        mul_b     = $signed({19'b0, clip_t[clip_second]});
        mul_shift = 6'd16;
        mul_op    = OP_CLIP;
        mul_index = {clip_second, clip_field};
      end
      T_PROJ_PRE: begin
        // xv * F and yv * F wait for q, which the divider is forming
        mul_go    = 1'b1;
        mul_a     = 52'(count[0] ? w_y[count[2:1]] : w_x[count[2:1]]);
        mul_b     = $signed({19'b0, focal});
        mul_op    = count[0] ? OP_YF : OP_XF;
        mul_index = {2'b0, count[2:1]};
      end
      T_PROJ_DIV: begin
        mul_go    = !div_busy;
        mul_a     = 52'(x_focal[proj_index]);
        mul_b     = $signed({11'b0, div_quotient[23:0]});
        mul_shift = 6'd26;
        mul_op    = OP_SX;
        mul_index = {2'b0, proj_index};
      end
      T_PROJ_Y: begin
        mul_go    = 1'b1;
        mul_a     = 52'(y_focal[proj_index]);
        mul_b     = $signed({11'b0, w_q[proj_index]});
        mul_shift = 6'd26;
        mul_op    = OP_SY;
        mul_index = {2'b0, proj_index};
      end
      T_AREA0: begin
        mul_go    = 1'b1;
        mul_a     = 52'(19'(t_sx[1]) - 19'(t_sx[0]));
        mul_b     = 35'(19'(t_sy[2]) - 19'(t_sy[0]));
        mul_op    = OP_AREA0;
      end
      T_AREA1: begin
        mul_go    = 1'b1;
        mul_a     = 52'(19'(t_sx[2]) - 19'(t_sx[0]));
        mul_b     = 35'(19'(t_sy[1]) - 19'(t_sy[0]));
        mul_op    = OP_AREA1;
      end
      T_GRAD: begin
        mul_go = 1'b1;
        if (count < 5'd6) begin
          mul_a     = $signed({28'b0, big_q[grad_vertex]});
          mul_b     = 35'(count < 5'd3 ? s_u[grad_vertex] : s_v[grad_vertex]);
          mul_shift = 6'd16;
          mul_op    = count < 5'd3 ? OP_UQ : OP_VQ;
          mul_index = {2'b0, grad_vertex};
        end else begin
          // nx = dB*ey2 - dC*ey1, ny = dC*ex1 - dB*ex2
          mul_index = {2'b0, grad_attr};
          case (grad_term)
            2'd0: begin mul_a = 52'(diff_b[grad_attr]); mul_b = 35'(ey2); mul_op = OP_N0; end
            2'd1: begin mul_a = 52'(diff_c[grad_attr]); mul_b = 35'(ey1); mul_op = OP_NX; end
            2'd2: begin mul_a = 52'(diff_c[grad_attr]); mul_b = 35'(ex1); mul_op = OP_N0; end
            default: begin mul_a = 52'(diff_b[grad_attr]); mul_b = 35'(ex2); mul_op = OP_NY; end
          endcase
        end
      end
      T_GXY: begin
        mul_go    = 1'b1;
        mul_a     = 52'(grad_n[count[2:0]]);
        mul_b     = $signed({1'b0, ra});
        mul_shift = area_bits + 6'd11;
        mul_op    = count[0] ? OP_GY : OP_GX;
        mul_index = {1'b0, count[2:0]};
      end
      T_XMUL: begin
        mul_go    = edge_used;
        mul_a     = 52'(edge_step[edge_number]);
        mul_b     = $signed({16'b0, edge_offset});
        mul_shift = 6'd4;
        mul_op    = OP_XE;
        mul_index = {2'b0, edge_number};
      end
      default: ;
    endcase
  end

  // Apply multiplier results
  function automatic logic signed [17:0] screen_clamp(input logic signed [39:0] value);
    if (value > 40'sd131071)
      screen_clamp = 18'sd131071;
    else if (value < -40'sd131072)
      screen_clamp = -18'sd131072;
    else
      screen_clamp = value[17:0];
  endfunction

  function automatic logic signed [43:0] gradient_clamp(input logic signed [65:0] value,
                                                        input logic negate);
    logic signed [43:0] limited;
    if (value > 66'sd8796093022207)
      limited = 44'sd8796093022207;
    else if (value < -66'sd8796093022207)
      limited = -44'sd8796093022207;
    else
      limited = value[43:0];
    gradient_clamp = negate ? -limited : limited;
  endfunction

  logic [1:0] post_p;
  assign post_p = cross_p[post_index[3]];

  always_ff @(posedge clk) begin
    if (state == T_PREP) begin
      edge_x[1] <= '0;
      edge_x[2] <= '0;
    end
    if (post_valid) begin
      case (post_op)
        OP_CLIP:
          case (post_index[2:0])
            3'd0: c_x[post_index[3]] <= in_x[post_p] + 24'(post_value);
            3'd1: c_y[post_index[3]] <= in_y[post_p] + 24'(post_value);
            3'd2: c_u[post_index[3]] <= in_u[post_p] + 16'(post_value);
            3'd3: c_v[post_index[3]] <= in_v[post_p] + 16'(post_value);
            default: c_i[post_index[3]] <= in_i[post_p] + 8'(post_value);
          endcase
        OP_XF:    x_focal[post_index[1:0]] <= 40'(post_value);
        OP_YF:    y_focal[post_index[1:0]] <= 40'(post_value);
        OP_SX:    w_sx[post_index[1:0]] <= screen_clamp(40'sd6400 + 40'(post_value));
        OP_SY:    w_sy[post_index[1:0]] <= screen_clamp(40'sd3840 - 40'(post_value));
        OP_AREA0: area <= 40'(post_value);
        OP_AREA1: area <= area - 40'(post_value);
        OP_UQ:    big_u[post_index[1:0]] <= 24'(post_value);
        OP_VQ:    big_v[post_index[1:0]] <= 24'(post_value);
        OP_N0:    n_acc <= 46'(post_value);
        OP_NX:    grad_n[{post_index[1:0], 1'b0}] <= n_acc - 46'(post_value);
        OP_NY:    grad_n[{post_index[1:0], 1'b1}] <= n_acc - 46'(post_value);
        OP_GX, OP_GY: gradient[post_index[2:0]] <= gradient_clamp(post_value, area_neg);
        OP_XE:    edge_x[post_index[1:0]] <= (36'(s_x[post_index == 4'd2 ? 1 : 0]) <<< 12)
                                             + 36'(post_value);
        default: ;
      endcase
    end
  end

`ifndef SYNTHESIS
  // Check that no u * Q or v * Q product is still in flight when the U and
  // V gradient numerators that read it are issued
  int uv_in_flight;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      uv_in_flight <= 0;
    end else begin
      if (mul_go && state == T_GRAD && count >= 5'd14 && uv_in_flight != 0)
        $fatal(1, "geom_triangle: U or V gradient issued before its u * Q product");
      uv_in_flight <= uv_in_flight
                    + ((mul_go && (mul_op == OP_UQ || mul_op == OP_VQ)) ? 1 : 0)
                    - ((post_valid && (post_op == OP_UQ || post_op == OP_VQ)) ? 1 : 0);
    end
  end
`endif

  // Sequence the work
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= T_IDLE;
    end else begin
      case (state)
        T_IDLE:
          if (handoff)
            state <= T_CLASSIFY;
        T_CLASSIFY:
          if (in_front == 3'b000)
            state <= T_IDLE;
          else if (in_front == 3'b111)
            state <= T_PROJ_START;
          else
            state <= T_CLIP_WAIT0;
        T_CLIP_WAIT0:
          if (!div_busy)
            state <= T_CLIP_MUL0;
        T_CLIP_MUL0:
          if (count == 5'd4)
            state <= T_CLIP_WAIT1;
        T_CLIP_WAIT1:
          if (!div_busy)
            state <= T_CLIP_MUL1;
        T_CLIP_MUL1:
          if (count == 5'd4)
            state <= T_CLIP_DRAIN;
        T_CLIP_DRAIN:
          if (!pipe_busy)
            state <= T_PROJ_START;
        T_PROJ_START:
          state <= T_PROJ_PRE;
        T_PROJ_PRE:
          if (count == (quad ? 5'd7 : 5'd5))
            state <= T_PROJ_PREWAIT;
        T_PROJ_PREWAIT:
          if (!pipe_busy)
            state <= T_PROJ_DIV;
        T_PROJ_DIV:
          if (!div_busy)
            state <= T_PROJ_Y;
        T_PROJ_Y:
          if (proj_index == (quad ? 2'd3 : 2'd2))
            state <= T_PROJ_DRAIN;
          else
            state <= T_PROJ_DIV;
        T_PROJ_DRAIN:
          if (!pipe_busy)
            state <= T_TRI;
        T_TRI:
          state <= T_AREA0;
        T_AREA0:
          state <= T_AREA1;
        T_AREA1:
          state <= T_AREA_WAIT;
        T_AREA_WAIT:
          if (!pipe_busy)
            state <= T_SORT;
        T_SORT:
          state <= T_CULL;
        T_CULL:
          if (drop)
            state <= T_NEXT;
          else
            state <= T_PREP;
        T_PREP:
          state <= T_SCALE;
        T_SCALE:
          state <= T_GRAD;
        T_GRAD:
          if (count == 5'd21)
            state <= T_GRAD_WAIT;
        T_GRAD_WAIT:
          if (!pipe_busy && ra_ready)
            state <= T_GXY;
        T_GXY:
          if (count == 5'd7)
            state <= T_STEP_WAIT;
        T_STEP_WAIT:
          if (!setup_running)
            state <= T_XMUL;
        T_XMUL:
          if (edge_number == 2'd2)
            state <= T_DRAIN;
        T_DRAIN:
          if (!pipe_busy)
            state <= T_EMIT;
        T_EMIT:
          if (rec_ready)
            state <= T_NEXT;
        T_NEXT:
          if (quad && !second)
            state <= T_TRI;
          else
            state <= T_IDLE;
        default:
          state <= T_IDLE;
      endcase
    end
  end

  // Counters and starts
  assign div_start_clip = (state == T_CLASSIFY && in_front != 3'b000 && in_front != 3'b111)
                       || (state == T_CLIP_WAIT0 && !div_busy);
  assign div_start_proj = state == T_PROJ_START
                       || (state == T_PROJ_DIV && !div_busy
                           && proj_index != (quad ? 2'd3 : 2'd2));
  assign div_start_setup = state == T_PREP || (setup_finish && has_next_job);

  always_ff @(posedge clk) begin
    case (state)
      T_CLASSIFY, T_CLIP_WAIT0, T_CLIP_WAIT1, T_PROJ_START, T_TRI, T_PREP, T_GRAD_WAIT:
        count <= '0;
      T_CLIP_MUL0, T_CLIP_MUL1, T_PROJ_PRE, T_GRAD, T_GXY:
        count <= count + 1'b1;
      default: ;
    endcase
  end

  // The division for vertex k + 1 runs while vertex k takes its products
  always_ff @(posedge clk) begin
    if (state == T_PROJ_START)
      proj_index <= '0;
    else if (state == T_PROJ_Y)
      proj_index <= proj_index + 1'b1;
  end

  // Capture division results and assemble the polygon
  always_ff @(posedge clk) begin
    if (state == T_CLIP_WAIT0 && !div_busy)
      clip_t[0] <= div_quotient[15:0];
    if (state == T_CLIP_WAIT1 && !div_busy)
      clip_t[1] <= div_quotient[15:0];
    if (state == T_PROJ_DIV && !div_busy)
      w_q[proj_index] <= div_quotient[23:0];

    if (state == T_CLASSIFY && in_front == 3'b111) begin
      quad <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        w_x[k] <= in_x[k];
        w_y[k] <= in_y[k];
        w_z[k] <= in_z[k];
        w_u[k] <= in_u[k];
        w_v[k] <= in_v[k];
        w_i[k] <= in_i[k];
      end
    end
    if (state == T_CLIP_DRAIN && !pipe_busy) begin
      quad <= in_front == 3'b011 || in_front == 3'b101 || in_front == 3'b110;
      for (int k = 0; k < 4; k++) begin
        logic [2:0] source;
        source = polygon_source(in_front, 2'(k));
        if (source[2]) begin
          w_x[k] <= c_x[source[0]];
          w_y[k] <= c_y[source[0]];
          w_z[k] <= ZNEAR;
          w_u[k] <= c_u[source[0]];
          w_v[k] <= c_v[source[0]];
          w_i[k] <= c_i[source[0]];
        end else begin
          w_x[k] <= in_x[source[1:0]];
          w_y[k] <= in_y[source[1:0]];
          w_z[k] <= in_z[source[1:0]];
          w_u[k] <= in_u[source[1:0]];
          w_v[k] <= in_v[source[1:0]];
          w_i[k] <= in_i[source[1:0]];
        end
      end
    end
  end

  // Polygon vertex k: bit 2 set names crossing bit 0, otherwise input vertex
  function automatic logic [2:0] polygon_source(input logic [2:0] mask, input logic [1:0] k);
    logic [2:0] table_entry [0:3];
    table_entry[3] = 3'd0;
    case (mask)
      3'b001:  begin table_entry[0] = 3'd0; table_entry[1] = 3'd4; table_entry[2] = 3'd5; end
      3'b010:  begin table_entry[0] = 3'd4; table_entry[1] = 3'd1; table_entry[2] = 3'd5; end
      3'b100:  begin table_entry[0] = 3'd4; table_entry[1] = 3'd2; table_entry[2] = 3'd5; end
      3'b011:  begin table_entry[0] = 3'd0; table_entry[1] = 3'd1; table_entry[2] = 3'd4; table_entry[3] = 3'd5; end
      3'b101:  begin table_entry[0] = 3'd0; table_entry[1] = 3'd4; table_entry[2] = 3'd5; table_entry[3] = 3'd2; end
      default: begin table_entry[0] = 3'd4; table_entry[1] = 3'd1; table_entry[2] = 3'd2; table_entry[3] = 3'd5; end
    endcase
    polygon_source = table_entry[k];
  endfunction

  // Load the output triangle, then its sorted copy
  always_ff @(posedge clk) begin
    if (state == T_PROJ_DRAIN)
      second <= 1'b0;
    else if (state == T_NEXT)
      second <= 1'b1;

    if (state == T_TRI) begin
      corner[0] <= 2'd0;
      corner[1] <= second ? 2'd2 : 2'd1;
      corner[2] <= second ? 2'd3 : 2'd2;
      t_sx[0]   <= w_sx[0];
      t_sy[0]   <= w_sy[0];
      t_sx[1]   <= second ? w_sx[2] : w_sx[1];
      t_sy[1]   <= second ? w_sy[2] : w_sy[1];
      t_sx[2]   <= second ? w_sx[3] : w_sx[2];
      t_sy[2]   <= second ? w_sy[3] : w_sy[2];
    end

    if (state == T_SORT) begin
      for (int k = 0; k < 3; k++) begin
        s_x[k] <= t_sx[order[k]];
        s_y[k] <= t_sy[order[k]];
        s_q[k] <= w_q[corner[order[k]]];
        s_u[k] <= w_u[corner[order[k]]];
        s_v[k] <= w_v[corner[order[k]]];
        s_i[k] <= w_i[corner[order[k]]];
      end
      y_start  <= line_top;
      y_mid    <= line_mid;
      y_end    <= line_bottom;
      area_neg <= area[39] ^ before01 ^ before02 ^ before12;
      area_mag <= area[39] ? 39'(-area) : area[38:0];
    end

    if (state == T_PREP) begin
      ps        <= lzc24(q_max);
      area_bits <= bit_length(area_mag);
      ex1       <= 19'(s_x[1]) - 19'(s_x[0]);
      ey1       <= 19'(s_y[1]) - 19'(s_y[0]);
      ex2       <= 19'(s_x[2]) - 19'(s_x[0]);
      ey2       <= 19'(s_y[2]) - 19'(s_y[0]);
    end

    if (state == T_SCALE)
      for (int k = 0; k < 3; k++)
        big_q[k] <= s_q[k] << ps;
  end

  // Step through the three edges
  always_ff @(posedge clk) begin
    if (state == T_PREP)
      edge_number <= 2'd0;
    else if (state == T_XMUL)
      edge_number <= edge_number + 1'b1;
  end

  // Record body from bit 36 of the record vector
  logic signed [17:0] x_top, y_top;
  assign x_top = s_x[0];
  assign y_top = s_y[0];

  assign rec_valid  = state == T_EMIT;
  assign rec_bucket = y_start;
  assign rec_body   = {
    61'b0, shadow,
    gradient[7], gradient[6], s_i[0],
    gradient[5], gradient[4], big_v[0],
    gradient[3], gradient[2], big_u[0],
    gradient[1], gradient[0], big_q[0],
    edge_step[2], edge_x[2], edge_step[1], edge_x[1], edge_step[0], edge_x[0],
    y_top, x_top, !area_neg, y_end, y_mid, y_start, ps,
    fields
  };

endmodule
