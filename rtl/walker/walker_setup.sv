// Span setup

module walker_setup (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [766:0] rec_bits,
  input  logic         rec_first,
  input  logic         rec_second,
  input  logic [8:0]   rec_line,

  output logic         span_full,
  input  logic         span_take,
  output logic [451:0] span_data,
  output logic [47:0]  q_end,
  output logic [47:0]  u_end,
  output logic [47:0]  v_end,

  output logic         idle
);

  localparam logic [2:0] OP_XL  = 3'd1;
  localparam logic [2:0] OP_XS  = 3'd2;
  localparam logic [2:0] OP_DY  = 3'd3;
  localparam logic [2:0] OP_DX  = 3'd4;
  localparam logic [2:0] OP_END = 3'd5;

  // Record fields, offset by the 36 bits of word 0
  logic [8:0]         cb_y_start;
  logic [8:0]         cb_y_mid;
  logic               cb_long_left;
  logic signed [17:0] cb_xa;
  logic signed [17:0] cb_ya;
  logic signed [35:0] cb_x_long;
  logic signed [35:0] cb_step_long;
  logic signed [35:0] cb_x_ab;
  logic signed [35:0] cb_step_ab;
  logic signed [35:0] cb_x_bc;
  logic signed [35:0] cb_step_bc;
  logic [53:0]        cb_header;
  logic               cb_shadow;
  logic [43:0]        cb_ddx [4];
  logic [43:0]        cb_ddy [4];
  logic [24:0]        cb_base [4];

  // The record register also carries y_end, which only the list needs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [766:0] cb;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cb_header    = cb[53:0];
  assign cb_y_start   = cb[62:54];
  assign cb_y_mid     = cb[71:63];
  assign cb_long_left = cb[81];
  assign cb_xa        = cb[99:82];
  assign cb_ya        = cb[117:100];
  assign cb_x_long    = cb[153:118];
  assign cb_step_long = cb[189:154];
  assign cb_x_ab      = cb[225:190];
  assign cb_step_ab   = cb[261:226];
  assign cb_x_bc      = cb[297:262];
  assign cb_step_bc   = cb[333:298];
  assign cb_base[0]   = {1'b0, cb[357:334]};
  assign cb_ddx[0]    = cb[401:358];
  assign cb_ddy[0]    = cb[445:402];
  assign cb_base[1]   = {cb[469], cb[469:446]};
  assign cb_ddx[1]    = cb[513:470];
  assign cb_ddy[1]    = cb[557:514];
  assign cb_base[2]   = {cb[581], cb[581:558]};
  assign cb_ddx[2]    = cb[625:582];
  assign cb_ddy[2]    = cb[669:626];
  assign cb_base[3]   = {17'd0, cb[677:670]};
  assign cb_ddx[3]    = cb[721:678];
  assign cb_ddy[3]    = cb[765:722];
  assign cb_shadow    = cb[766];

  // Issue sequencer
  typedef enum logic [1:0] {S_IDLE, S_LINE} issue_state_t;

  issue_state_t       state;
  logic [3:0]         step;
  logic [8:0]         line;
  logic               second_left;
  logic               x_ready;
  logic               x_empty;
  logic [9:0]         x_first;
  logic [9:0]         x_end;

  logic               issue;
  logic [2:0]         issue_op;
  logic [1:0]         issue_attr;
  logic signed [18:0] issue_a;
  logic signed [43:0] issue_b;
  logic               issue_short_bc;
  logic [24:0]        issue_base;
  logic               line_done;
  logic               context_load;

  logic               upper_short;
  logic [8:0]         rows_from_start;
  logic [8:0]         rows_from_mid;
  logic signed [18:0] dy_offset;
  logic signed [18:0] dx_offset;
  logic signed [18:0] length_less_one;
  logic [9:0]         span_length_less_one;

  assign upper_short     = line < cb_y_mid;
  assign rows_from_start = line - cb_y_start;
  assign rows_from_mid   = line - cb_y_mid;
  assign dy_offset       = 19'(signed'({1'b0, line, 4'd8})) - 19'(cb_ya);
  assign dx_offset       = 19'(signed'({1'b0, x_first, 4'd8})) - 19'(cb_xa);
  assign span_length_less_one = x_end - x_first - 10'd1;
  assign length_less_one      = 19'(span_length_less_one);

  always_comb begin
    issue          = 1'b0;
    issue_op       = 3'd0;
    issue_attr     = 2'd0;
    issue_a        = 19'sd0;
    issue_b        = 44'sd0;
    issue_short_bc = 1'b0;
    issue_base     = cb_base[0];
    line_done      = 1'b0;
    context_load   = 1'b0;
    if (state == S_LINE) begin
      case (step)
        4'd0: begin
          issue   = 1'b1;
          issue_op = OP_XL;
          issue_a = 19'(rows_from_start);
          issue_b = 44'(cb_step_long);
        end
        4'd1: begin
          issue          = 1'b1;
          issue_op       = OP_XS;
          issue_short_bc = !upper_short;
          issue_a        = upper_short ? 19'(rows_from_start) : 19'(rows_from_mid);
          issue_b        = upper_short ? 44'(cb_step_ab) : 44'(cb_step_bc);
        end
        4'd2, 4'd3, 4'd4, 4'd5: begin
          issue      = 1'b1;
          issue_op   = OP_DY;
          issue_attr = 2'(step - 4'd2);
          issue_a    = dy_offset;
          issue_b    = cb_ddy[2'(step - 4'd2)];
        end
        4'd6: begin
          if (x_ready && x_empty) begin
            line_done = 1'b1;
          end else if (x_ready && !span_full) begin
            issue        = 1'b1;
            issue_op     = OP_DX;
            issue_attr   = 2'd0;
            issue_a      = dx_offset;
            issue_b      = cb_ddx[0];
            issue_base   = cb_base[0];
            context_load = 1'b1;
          end
        end
        4'd7, 4'd8, 4'd9: begin
          issue      = 1'b1;
          issue_op   = OP_DX;
          issue_attr = 2'(step - 4'd6);
          issue_a    = dx_offset;
          issue_b    = cb_ddx[2'(step - 4'd6)];
          issue_base = cb_base[2'(step - 4'd6)];
        end
        4'd10, 4'd11, 4'd12: begin
          issue      = 1'b1;
          issue_op   = OP_END;
          issue_attr = 2'(step - 4'd10);
          issue_a    = length_less_one;
          issue_b    = cb_ddx[2'(step - 4'd10)];
          line_done  = (step == 4'd12);
        end
        default: ;
      endcase
    end
  end

  // Advance the sequence and take the next record
  logic step_advance;

  assign step_advance = issue && !(step == 4'd12);
  assign rec_ready    = (state == S_IDLE) || (line_done && !second_left);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= S_IDLE;
      step        <= 4'd0;
      line        <= 9'd0;
      second_left <= 1'b0;
    end else if (clear) begin
      state       <= S_IDLE;
      step        <= 4'd0;
      second_left <= 1'b0;
    end else begin
      if (rec_ready && rec_valid) begin
        state       <= S_LINE;
        step        <= 4'd0;
        line        <= rec_first ? rec_line : rec_line + 9'd1;
        second_left <= rec_first && rec_second;
      end else if (line_done) begin
        step <= 4'd0;
        if (second_left) begin
          line        <= line + 9'd1;
          second_left <= 1'b0;
        end else begin
          state <= S_IDLE;
        end
      end else if (step_advance) begin
        step <= step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_ready && rec_valid)
      cb <= rec_bits;
  end

  // Multiplier and its tag line
  logic signed [62:0] product;

  walker_mul multiplier (
    .clk     (clk),
    .a       (issue_a),
    .b       (issue_b),
    .product (product)
  );

  localparam int MUL_LATENCY = 4;

  logic [2:0]  tag_op [MUL_LATENCY];
  logic [1:0]  tag_attr [MUL_LATENCY];
  logic        tag_short_bc [MUL_LATENCY];
  logic [24:0] tag_base [MUL_LATENCY];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < MUL_LATENCY; i++)
        tag_op[i] <= 3'd0;
    end else if (clear) begin
      for (int i = 0; i < MUL_LATENCY; i++)
        tag_op[i] <= 3'd0;
    end else begin
      tag_op[0] <= issue ? issue_op : 3'd0;
      for (int i = 1; i < MUL_LATENCY; i++)
        tag_op[i] <= tag_op[i-1];
    end
  end

  always_ff @(posedge clk) begin
    tag_attr[0]     <= issue_attr;
    tag_short_bc[0] <= issue_short_bc;
    tag_base[0]     <= issue_base;
    for (int i = 1; i < MUL_LATENCY; i++) begin
      tag_attr[i]     <= tag_attr[i-1];
      tag_short_bc[i] <= tag_short_bc[i-1];
      tag_base[i]     <= tag_base[i-1];
    end
  end

  logic [2:0]  result_op;
  logic [1:0]  result_attr;

  assign result_op   = tag_op[MUL_LATENCY-1];
  assign result_attr = tag_attr[MUL_LATENCY-1];

  // Edge positions on this line
  logic signed [45:0] x_long_now;
  logic signed [45:0] x_short_now;
  logic               x_pending;

  always_ff @(posedge clk) begin
    if (result_op == OP_XL)
      x_long_now <= 46'(cb_x_long) + product[45:0];
    if (result_op == OP_XS)
      x_short_now <= (tag_short_bc[MUL_LATENCY-1] ? 46'(cb_x_bc) : 46'(cb_x_ab)) + product[45:0];
  end

  // Round the edges to pixel columns, then clamp them a cycle later
  logic signed [29:0] left_whole;
  logic signed [29:0] right_whole;
  logic               x_rounded;

  function automatic logic [9:0] column(input logic signed [29:0] whole);
    if (whole < 30'sd0)
      column = 10'd0;
    else if (whole > 30'sd800)
      column = 10'd800;
    else
      column = whole[9:0];
  endfunction

  logic [9:0] left_column;
  logic [9:0] right_column;

  assign left_column  = column(left_whole);
  assign right_column = column(right_whole);

  always_ff @(posedge clk) begin
    left_whole  <= 30'(((cb_long_left ? x_long_now : x_short_now) + 46'sd32767) >>> 16);
    right_whole <= 30'(((cb_long_left ? x_short_now : x_long_now) + 46'sd32767) >>> 16);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      x_pending <= 1'b0;
      x_rounded <= 1'b0;
      x_ready   <= 1'b0;
      x_empty   <= 1'b0;
      x_first   <= 10'd0;
      x_end     <= 10'd0;
    end else if (clear) begin
      x_pending <= 1'b0;
      x_rounded <= 1'b0;
      x_ready   <= 1'b0;
    end else begin
      x_pending <= (result_op == OP_XS);
      x_rounded <= x_pending;
      if (issue && issue_op == OP_XL)
        x_ready <= 1'b0;
      else if (x_rounded)
        x_ready <= 1'b1;
      if (x_rounded) begin
        x_first <= left_column;
        x_end   <= right_column;
        x_empty <= left_column >= right_column;
      end
    end
  end

  // Attribute sums at the first pixel
  logic signed [62:0] dy_term [4];
  logic signed [63:0] sum;
  logic [1:0]         sum_attr;
  logic [24:0]        sum_base;
  logic               sum_valid;

  always_ff @(posedge clk) begin
    if (result_op == OP_DY)
      dy_term[result_attr] <= product;
    sum      <= 64'(product) + 64'(dy_term[result_attr]);
    sum_attr <= result_attr;
    sum_base <= tag_base[MUL_LATENCY-1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= !clear && (result_op == OP_DX);
  end

  logic signed [63:0] start_wide;
  logic [1:0]         start_attr;
  logic               start_valid;
  logic [47:0]        start_value;

  always_ff @(posedge clk) begin
    start_wide <= (64'(signed'(sum_base)) <<< 16) + (sum >>> 4);
    start_attr <= sum_attr;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      start_valid <= 1'b0;
    else
      start_valid <= !clear && sum_valid;
  end

  assign start_value = (start_wide < -64'sh800000000000) ? 48'h800000000000
                     : (start_wide > 64'sh7FFFFFFFFFFF) ? 48'h7FFFFFFFFFFF
                     : start_wide[47:0];

  // Span register
  logic [8:0]  span_y;
  logic [9:0]  span_x_first;
  logic [9:0]  span_x_end;
  logic [53:0] span_header;
  logic        span_shadow;
  logic [43:0] span_ddx [4];
  logic [47:0] span_start [4];
  logic [47:0] span_end [3];

  always_ff @(posedge clk) begin
    if (context_load) begin
      span_y       <= line;
      span_x_first <= x_first;
      span_x_end   <= x_end;
      span_header  <= cb_header;
      span_shadow  <= cb_shadow;
      for (int k = 0; k < 4; k++)
        span_ddx[k] <= cb_ddx[k];
    end
    if (start_valid)
      span_start[start_attr] <= start_value;
    if (result_op == OP_END)
      span_end[result_attr] <= span_start[result_attr] + product[47:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      span_full <= 1'b0;
    else if (clear)
      span_full <= 1'b0;
    else if (result_op == OP_END && result_attr == 2'd2)
      span_full <= 1'b1;
    else if (span_take)
      span_full <= 1'b0;
  end

  assign span_data = {span_shadow, span_ddx[3], span_start[3], span_ddx[2], span_start[2],
                      span_ddx[1], span_start[1], span_ddx[0], span_start[0],
                      span_header, span_x_end, span_x_first, span_y};
  assign q_end = span_end[0];
  assign u_end = span_end[1];
  assign v_end = span_end[2];

  // Report idle once nothing is in flight
  logic tags_busy;

  always_comb begin
    tags_busy = sum_valid || start_valid || x_pending || x_rounded;
    for (int i = 0; i < MUL_LATENCY; i++)
      tags_busy = tags_busy || (tag_op[i] != 3'd0);
  end

  assign idle = (state == S_IDLE) && !tags_busy && !span_full;

endmodule
