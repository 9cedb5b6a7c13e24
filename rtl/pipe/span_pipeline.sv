// Span pipeline

module span_pipeline (
  input  logic         clk_render,
  input  logic         rst_render,

  input  logic         span_valid,
  output logic         span_ready,
  input  logic         span_kind,
  input  logic [451:0] span_data,

  output logic         treq_valid,
  input  logic         treq_ready,
  output logic [18:0]  treq_addr,
  output logic [7:0]   treq_pair,
  input  logic         tret_valid,
  input  logic [63:0]  tret_data,

  output logic [7:0]   pal_addr,
  input  logic [15:0]  pal_data,

  output logic         pair_done,
  output logic [7:0]   pair_number,
  input  logic [10:0]  lb_addr,
  output logic [63:0]  lb_data,
  input  logic         pair_release,

  input  logic         frame_flush
);

  localparam int CREDITS     = 64;
  localparam int REQ_LOG2    = 5;
  localparam int REQ_LIMIT   = 14;
  localparam int FRONT_DEPTH = 18;
  localparam int CACHE_LINES = 1024;

  logic clk, rst;
  assign clk = clk_render;
  assign rst = rst_render;

  // Span intake and pair control

  typedef enum logic [2:0] {
    CLEARING = 3'd0,
    RUNNING  = 3'd1,
    DRAINING = 3'd2,
    READOUT  = 3'd3,
    ABORTING = 3'd4
  } pair_state_t;

  pair_state_t state;

  logic         hold_valid, hold_kind;
  logic [451:0] hold_data;
  logic         take_span, take_end, generator_free;

  logic         issue;
  logic         active, active_next;
  logic [9:0]   x_now, x_last;
  logic         at_last, at_last_next;

  // Registered copies of take_span and issue for the generator datapath,
  // computed a cycle ahead from the next state of the entry control
  logic         load_span, step;

  assign span_ready     = !hold_valid && (state != CLEARING);
  assign generator_free = !active || (issue && at_last);
  assign take_span      = hold_valid && !hold_kind && (state == RUNNING) && generator_free;
  assign take_end       = hold_valid && hold_kind && (state == RUNNING) && generator_free;

  // A frame flush empties the span register: whatever it holds, or takes
  // in the flush cycle, belongs to the frame that the flush ends
  logic hold_valid_next, hold_kind_next;

  always_comb begin
    hold_valid_next = hold_valid;
    if (frame_flush)
      hold_valid_next = 1'b0;
    else if (span_valid && span_ready)
      hold_valid_next = 1'b1;
    else if (take_span || take_end)
      hold_valid_next = 1'b0;
  end

  assign hold_kind_next = (span_valid && span_ready) ? span_kind : hold_kind;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      hold_valid <= 1'b0;
    else
      hold_valid <= hold_valid_next;
  end

  // Compare the span ends as the span arrives, off the entry control path
  logic hold_nonempty, hold_single, hold_double;

  always_ff @(posedge clk) begin
    hold_kind <= hold_kind_next;
    if (span_valid && span_ready) begin
      hold_data     <= span_data;
      hold_nonempty <= (span_data[18:9] < span_data[28:19]);
      hold_single   <= (span_data[18:9] + 10'd1 == span_data[28:19]);
      hold_double   <= (span_data[18:9] + 10'd2 == span_data[28:19]);
    end
  end

  // Span fields
  logic [8:0]  span_y;
  logic [9:0]  span_x_first, span_x_end;
  logic [10:0] span_id;
  logic        span_toon, span_fog, span_alpha, span_shadow;
  logic [1:0]  span_edge, span_format;
  logic        span_clamp_u, span_clamp_v;
  logic [2:0]  span_width_code, span_height_code;
  logic [3:0]  span_palette_bank;
  logic [18:0] span_base;
  logic [4:0]  span_ps;
  logic [47:0] start_q, start_u, start_v, start_i;
  logic [43:0] step_q, step_u, step_v, step_i;

  assign span_y            = hold_data[8:0];
  assign span_x_first      = hold_data[18:9];
  assign span_x_end        = hold_data[28:19];
  assign span_id           = hold_data[39:29];
  assign span_toon         = hold_data[40];
  assign span_fog          = hold_data[41];
  assign span_edge         = hold_data[43:42];
  assign span_alpha        = hold_data[44];
  assign span_format       = hold_data[46:45];
  assign span_clamp_u      = hold_data[47];
  assign span_clamp_v      = hold_data[48];
  assign span_width_code   = hold_data[51:49];
  assign span_height_code  = hold_data[54:52];
  assign span_palette_bank = hold_data[58:55];
  assign span_base         = hold_data[77:59];
  assign span_ps           = hold_data[82:78];
  assign start_q           = hold_data[130:83];
  assign step_q            = hold_data[174:131];
  assign start_u           = hold_data[222:175];
  assign step_u            = hold_data[266:223];
  assign start_v           = hold_data[314:267];
  assign step_v            = hold_data[358:315];
  assign start_i           = hold_data[406:359];
  assign step_i            = hold_data[450:407];
  assign span_shadow       = hold_data[451];

  // Fragment generator

  logic [47:0] acc_q, acc_u, acc_v, acc_i;
  logic [43:0] inc_q, inc_u, inc_v, inc_i;
  logic        gen_line;
  logic [7:0]  gen_pair;
  logic [10:0] gen_id;
  logic        gen_toon, gen_fog, gen_alpha, gen_shadow;
  logic [1:0]  gen_edge, gen_format;
  logic        gen_clamp_u, gen_clamp_v;
  logic [2:0]  gen_width_code, gen_height_code;
  logic [3:0]  gen_palette_bank;
  logic [18:0] gen_base;
  logic [4:0]  gen_ps;

  logic [6:0]  credit, credit_next;
  logic [5:0]  request_fill;
  logic        request_room, request_room_next;
  logic        tag_hold;
  logic        fire;

  assign issue = active && !credit[6] && request_room && !tag_hold;

  // A frame flush stops the span being generated; the fragments already
  // issued run out through the cache as usual
  always_comb begin
    active_next = active;
    if (frame_flush)
      active_next = 1'b0;
    else if (take_span)
      active_next = hold_nonempty;
    else if (issue && at_last)
      active_next = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      active <= 1'b0;
    else
      active <= active_next;
  end

  // Flag the last pixel a cycle ahead, off the entry control path, and the
  // pixel before it a cycle ahead of that, so that no pixel compare lies
  // between issue and the registered entry decision
  logic before_last, before_last_next;

  always_comb begin
    at_last_next     = at_last;
    before_last_next = before_last;
    if (take_span) begin
      at_last_next     = hold_single;
      before_last_next = hold_double;
    end else if (issue) begin
      at_last_next     = before_last;
      before_last_next = (x_now + 10'd2 == x_last);
    end
  end

  always_ff @(posedge clk) begin
    at_last     <= at_last_next;
    before_last <= before_last_next;
  end

  // Step the accumulators, wrapping at 48 bits
  always_ff @(posedge clk) begin
    if (load_span) begin
      acc_q <= start_q;
      acc_u <= start_u;
      acc_v <= start_v;
      acc_i <= start_i;
      x_now <= span_x_first;
    end else if (step) begin
      acc_q <= acc_q + {{4{inc_q[43]}}, inc_q};
      acc_u <= acc_u + {{4{inc_u[43]}}, inc_u};
      acc_v <= acc_v + {{4{inc_v[43]}}, inc_v};
      acc_i <= acc_i + {{4{inc_i[43]}}, inc_i};
      x_now <= x_now + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_span) begin
      inc_q            <= step_q;
      inc_u            <= step_u;
      inc_v            <= step_v;
      inc_i            <= step_i;
      x_last           <= span_x_end - 10'd1;
      gen_line         <= span_y[0];
      gen_pair         <= span_y[8:1];
      gen_id           <= span_id;
      gen_toon         <= span_toon;
      gen_fog          <= span_fog;
      gen_alpha        <= span_alpha;
      gen_shadow       <= span_shadow;
      gen_edge         <= span_edge;
      gen_format       <= span_format;
      gen_clamp_u      <= span_clamp_u;
      gen_clamp_v      <= span_clamp_v;
      gen_width_code   <= span_width_code;
      gen_height_code  <= span_height_code;
      gen_palette_bank <= span_palette_bank;
      gen_base         <= span_base;
      gen_ps           <= span_ps;
    end
  end

  // Count fragments between entry and the FIFO head
  assign credit_next = credit + 7'(issue) - 7'(fire);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      credit <= 7'd0;
    else
      credit <= credit_next;
  end

  // Front stages: clamps, depth, reciprocal, texel address

  logic [FRONT_DEPTH:1] front_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      front_valid <= '0;
    else
      front_valid <= {front_valid[FRONT_DEPTH-1:1], issue};
  end

  // Stage 1: clamp the interpolated values
  logic [23:0] q_1, u_1, v_1;
  logic [7:0]  i_1;
  logic [4:0]  ps_1;
  logic [9:0]  x_1;
  logic        line_1;
  logic [10:0] id_1;
  logic        toon_1, fog_1, alpha_1, shadow_1;
  logic [1:0]  edge_1, format_1;
  logic [3:0]  palette_bank_1;
  logic [36:0] texture_1;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [23:0] clamp_signed24(input logic [47:0] value);
    if (value[47:39] == 9'h000 || value[47:39] == 9'h1FF)
      return value[39:16];
    else if (value[47])
      return 24'h800000;
    else
      return 24'h7FFFFF;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (acc_q[47] || acc_q[47:16] == 32'd0)
      q_1 <= 24'd1;
    else if (acc_q[46:40] != 7'd0)
      q_1 <= 24'hFFFFFF;
    else
      q_1 <= acc_q[39:16];

    u_1 <= clamp_signed24(acc_u);
    v_1 <= clamp_signed24(acc_v);

    if (acc_i[47])
      i_1 <= 8'd0;
    else if (acc_i[46:24] != 23'd0)
      i_1 <= 8'hFF;
    else
      i_1 <= acc_i[23:16];

    ps_1           <= gen_ps;
    x_1            <= x_now;
    line_1         <= gen_line;
    id_1           <= gen_id;
    toon_1         <= gen_toon;
    fog_1          <= gen_fog;
    alpha_1        <= gen_alpha;
    shadow_1       <= gen_shadow;
    edge_1         <= gen_edge;
    format_1       <= gen_format;
    palette_bank_1 <= gen_palette_bank;
    texture_1      <= {gen_pair, gen_clamp_u, gen_clamp_v, gen_width_code,
                       gen_height_code, gen_format, gen_base};
  end

  // Stage 2: depth, then queue the fragment attributes
  logic [23:0] depth_2;
  logic [9:0]  x_2;
  logic        line_2;
  logic [7:0]  i_2;
  logic [10:0] id_2;
  logic        toon_2, fog_2, alpha_2, shadow_2;
  logic [1:0]  edge_2, format_2;
  logic [3:0]  palette_bank_2;

  always_ff @(posedge clk) begin
    depth_2        <= q_1 >> ps_1;
    x_2            <= x_1;
    line_2         <= line_1;
    i_2            <= i_1;
    id_2           <= id_1;
    toon_2         <= toon_1;
    fog_2          <= fog_1;
    alpha_2        <= alpha_1;
    shadow_2       <= shadow_1;
    edge_2         <= edge_1;
    format_2       <= format_1;
    palette_bank_2 <= palette_bank_1;
  end

  // Attribute word: x 9:0, line 10, depth 34:11, i 42:35, id 53:43, toon 54,
  // fog 55, edge 57:56, alpha test 58, format 60:59, palette bank 64:61,
  // shadow 65
  localparam int ATTR_WIDTH = 66;

  typedef logic [ATTR_WIDTH-1:0] attr_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [10:0] attr_address(input attr_t a);
    return a[10:0];
  endfunction

  function automatic logic [23:0] attr_depth(input attr_t a);
    return a[34:11];
  endfunction

  function automatic logic [1:0] attr_format(input attr_t a);
    return a[60:59];
  endfunction

  function automatic logic attr_shadow(input attr_t a);
    return a[65];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic  attr_valid;
  attr_t attr_head;

  pipe_fifo #(.WIDTH(ATTR_WIDTH), .DEPTH_LOG2(6)) attr_fifo (
    .clk(clk), .rst(rst),
    .push(front_valid[2]),
    .push_data({shadow_2, palette_bank_2, format_2, alpha_2, edge_2, fog_2, toon_2,
                id_2, i_2, depth_2, line_2, x_2}),
    .pop(fire),
    .head_valid(attr_valid),
    .head_data(attr_head));

  // Stages 2 to 9: reciprocal
  logic [4:0]  shift_9;
  logic [17:0] recip_9;

  pipe_recip reciprocal (
    .clk(clk), .q(q_1), .shift(shift_9), .recip(recip_9));

  logic [23:0] u_9, v_9;
  logic [36:0] texture_9;

  pipe_delay #(.WIDTH(48), .STAGES(8)) coord_delay (
    .clk(clk), .d({u_1, v_1}), .q({u_9, v_9}));

  pipe_delay #(.WIDTH(37), .STAGES(8)) texture_delay_9 (
    .clk(clk), .d(texture_1), .q(texture_9));

  // Stages 10 to 14: texel coordinates
  logic [9:0]  tu_14, tv_14;
  logic [31:0] texture_14;

  pipe_texcoord texcoord_u (
    .clk(clk), .coord(u_9), .recip(recip_9), .shift(shift_9),
    .clamp(texture_9[28]), .size_code(texture_9[26:24]), .texel(tu_14));

  pipe_texcoord texcoord_v (
    .clk(clk), .coord(v_9), .recip(recip_9), .shift(shift_9),
    .clamp(texture_9[27]), .size_code(texture_9[23:21]), .texel(tv_14));

  pipe_delay #(.WIDTH(32), .STAGES(5)) texture_delay_14 (
    .clk(clk), .d({texture_9[36:29], texture_9[26:24], texture_9[20:0]}), .q(texture_14));

  // Stage 15: row and column of the texel block
  logic [2:0]  width_code_14;
  logic [1:0]  format_14;
  logic [18:0] base_14;
  logic [18:0] row_15, base_col_15;
  logic [3:0]  select_15;
  logic        fetch_15;
  logic [7:0]  pair_15;

  assign width_code_14 = texture_14[23:21];
  assign format_14     = texture_14[20:19];
  assign base_14       = texture_14[18:0];

  always_ff @(posedge clk) begin
    logic [9:0] block_row;
    block_row   = (format_14 == 2'd3) ? {2'd0, tv_14[9:2]} : {1'b0, tv_14[9:1]};
    row_15      <= {9'd0, block_row} << ({1'b0, width_code_14} + ((format_14 == 2'd1) ? 4'd2 : 4'd1));
    base_col_15 <= base_14 + ((format_14 == 2'd1) ? {10'd0, tu_14[9:1]} : {11'd0, tu_14[9:2]});
    select_15   <= {tv_14[1:0], tu_14[1:0]};
    fetch_15    <= (format_14 != 2'd0);
    pair_15     <= texture_14[31:24];
  end

  // Stage 16: word address, and the tag read
  logic [18:0] address_15;
  logic [18:0] address_16;
  logic [3:0]  select_16;
  logic        fetch_16;
  logic [7:0]  pair_16;

  assign address_15 = base_col_15 + row_15;

  always_ff @(posedge clk) begin
    address_16 <= address_15;
    select_16  <= select_15;
    fetch_16   <= fetch_15;
    pair_16    <= pair_15;
  end

  // Tag array: valid bit and tag per line
  logic [9:0] tag_store [0:CACHE_LINES-1];
  logic [9:0] tag_read;
  logic       tag_write;
  logic [9:0] tag_write_index;
  logic [9:0] tag_write_data;

  always_ff @(posedge clk) begin
    if (tag_write)
      tag_store[tag_write_index] <= tag_write_data;
    tag_read <= tag_store[address_15[9:0]];
  end

  // Stage 17: register the tag, and compare this line and tag with the
  // three fragments ahead, whose allocations the tag read cannot have seen
  logic [9:0]  tag_17;
  logic [18:0] address_17;
  logic [3:0]  select_17;
  logic        fetch_17;
  logic [7:0]  pair_17;
  logic [3:1]  same_line_17, same_tag_17;

  logic        alloc_18, alloc_19, alloc_20;
  logic [18:0] address_18, address_19;

  always_ff @(posedge clk) begin
    tag_17         <= tag_read;
    address_17     <= address_16;
    select_17      <= select_16;
    fetch_17       <= fetch_16;
    pair_17        <= pair_16;
    same_line_17   <= {address_16[9:0] == address_19[9:0],
                       address_16[9:0] == address_18[9:0],
                       address_16[9:0] == address_17[9:0]};
    same_tag_17    <= {address_16[18:10] == address_19[18:10],
                       address_16[18:10] == address_18[18:10],
                       address_16[18:10] == address_17[18:10]};
  end

  // Stage 18: hit or allocate; the newest allocation ahead takes precedence
  logic        hit_17;
  logic        miss_18;
  logic [3:0]  select_18;
  logic [7:0]  pair_18;

  assign hit_17 = (same_line_17[1] && alloc_18) ? same_tag_17[1]
                : (same_line_17[2] && alloc_19) ? same_tag_17[2]
                : (same_line_17[3] && alloc_20) ? same_tag_17[3]
                : tag_17[9] && (tag_17[8:0] == address_17[18:10]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      alloc_18 <= 1'b0;
      alloc_19 <= 1'b0;
      alloc_20 <= 1'b0;
    end else begin
      alloc_18 <= front_valid[17] && fetch_17 && !hit_17;
      alloc_19 <= alloc_18;
      alloc_20 <= alloc_19;
    end
  end

  always_ff @(posedge clk) begin
    address_18 <= address_17;
    address_19 <= address_18;
    miss_18    <= fetch_17 && !hit_17;
    select_18  <= select_17;
    pair_18    <= pair_17;
  end

  // Stage 19: queue the lookup result
  logic        lookup_valid;
  logic [14:0] lookup_head;
  logic        head_miss;
  logic [9:0]  head_index;
  logic [3:0]  head_select;

  pipe_fifo #(.WIDTH(15), .DEPTH_LOG2(6)) lookup_fifo (
    .clk(clk), .rst(rst),
    .push(front_valid[18]),
    .push_data({select_18, address_18[9:0], miss_18}),
    .pop(fire),
    .head_valid(lookup_valid),
    .head_data(lookup_head));

  assign head_miss   = lookup_head[0];
  assign head_index  = lookup_head[10:1];
  assign head_select = lookup_head[14:11];

  // Texel requests and returns

  logic        request_pop;
  logic [26:0] request_head;

  pipe_fifo #(.WIDTH(27), .DEPTH_LOG2(REQ_LOG2)) request_fifo (
    .clk(clk), .rst(rst),
    .push(alloc_18),
    .push_data({pair_18, address_18}),
    .pop(request_pop),
    .head_valid(treq_valid),
    .head_data(request_head));

  assign request_pop = treq_valid && treq_ready;
  assign treq_addr   = request_head[18:0];
  assign treq_pair   = request_head[26:19];

  // Entry stalls while the request queue could not take a miss from every
  // fragment already in the front stages.
  logic [5:0] request_fill_next;
  assign request_fill_next = request_fill + 6'(alloc_18) - 6'(request_pop);

  // Compare both outcomes of the handshake ahead of treq_ready, which comes
  // from the memory unit and then only selects one
  logic [5:0] fill_if_hold, fill_if_pop;
  logic       room_if_hold, room_if_pop;

  assign fill_if_hold      = request_fill + 6'(alloc_18);
  assign fill_if_pop       = fill_if_hold - 6'd1;
  assign room_if_hold      = (fill_if_hold < 6'(REQ_LIMIT));
  assign room_if_pop       = (fill_if_pop < 6'(REQ_LIMIT));
  assign request_room_next = request_pop ? room_if_pop : room_if_hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_fill <= 6'd0;
      request_room <= 1'b1;
    end else begin
      request_fill <= request_fill_next;
      request_room <= request_room_next;
    end
  end

  logic        return_valid;
  logic [63:0] return_head;

  pipe_fifo #(.WIDTH(64), .DEPTH_LOG2(6)) return_fifo (
    .clk(clk), .rst(rst),
    .push(tret_valid),
    .push_data(tret_data),
    .pop(fire && head_miss),
    .head_valid(return_valid),
    .head_data(return_head));

  // FIFO head: fill, texel, palette, alpha and depth

  assign fire = lookup_valid && attr_valid && (!head_miss || return_valid);

  // Data array, filled only from the head
  logic [63:0] data_store [0:CACHE_LINES-1];
  logic [63:0] data_read;

  always_ff @(posedge clk) begin
    if (fire && head_miss)
      data_store[head_index] <= return_head;
    data_read <= data_store[head_index];
  end

  logic [6:1] head_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      head_valid <= '0;
    else
      head_valid <= {head_valid[5:1], fire};
  end

  // H1: popped fragment
  attr_t       attr_h1;
  logic        miss_h1;
  logic [3:0]  select_h1;
  logic [63:0] fill_h1;

  always_ff @(posedge clk) begin
    attr_h1   <= attr_head;
    miss_h1   <= head_miss;
    select_h1 <= head_select;
    fill_h1   <= return_head;
  end

  // H2: texel word
  attr_t       attr_h2;
  logic [3:0]  select_h2;
  logic [63:0] word_h2;

  always_ff @(posedge clk) begin
    attr_h2   <= attr_h1;
    select_h2 <= select_h1;
    word_h2   <= miss_h1 ? fill_h1 : data_read;
  end

  // H3: pick the texel and address the palette
  attr_t       attr_h3;
  logic [15:0] direct_h3;
  logic [1:0]  format_h2;
  logic [3:0]  bank_h2;

  assign format_h2 = attr_format(attr_h2);
  assign bank_h2   = attr_h2[64:61];

  always_ff @(posedge clk) begin
    logic [15:0] direct;
    logic [7:0]  byte_index;
    logic [3:0]  nibble;
    direct     = word_h2[16 * {select_h2[2], select_h2[0]} +: 16];
    byte_index = word_h2[8 * {select_h2[2], select_h2[1:0]} +: 8];
    nibble     = word_h2[4 * select_h2 +: 4];
    attr_h3   <= attr_h2;
    direct_h3 <= (format_h2 == 2'd0) ? 16'hFFFF : direct;
    pal_addr  <= (format_h2 == 2'd3) ? {bank_h2, nibble} : byte_index;
  end

  // H4: line buffer and palette reads in flight, depth reach
  attr_t       attr_h4;
  logic [15:0] direct_h4;
  logic [15:0] offset_h4;
  logic [24:0] reach_h5;

  always_ff @(posedge clk) begin
    attr_h4   <= attr_h3;
    direct_h4 <= direct_h3;
  end

  // A shadow passes up to depth >> 8 behind the stored depth, in 25 bits.
  // Clear the offset of an ordinary fragment through the register's reset
  // rather than a gate in front of the adder.
  always_ff @(posedge clk) begin
    if (!attr_shadow(attr_h3))
      offset_h4 <= 16'd0;
    else
      offset_h4 <= attr_h3[34:19];
  end

  always_ff @(posedge clk)
    reach_h5 <= 25'(attr_depth(attr_h4)) + 25'(offset_h4);

  // H5: texel color, alpha test, depth test and the word to write
  localparam int STENCIL = 28;

  attr_t       attr_h5;
  logic [15:0] direct_h5, palette_h5;
  logic [63:0] line_read;
  logic [63:0] stored_h5;
  logic        match1_h5, match2_h5, match3_h5;

  logic        write_h6, write_h7;
  logic [10:0] address_h6, address_h7;
  logic [63:0] pixel_h6, pixel_h7, pixel_h8;

  always_ff @(posedge clk) begin
    attr_h5    <= attr_h4;
    direct_h5  <= direct_h4;
    palette_h5 <= pal_data;
    stored_h5  <= line_read;
    match1_h5  <= head_valid[5] && (attr_address(attr_h4) == attr_address(attr_h5));
    match2_h5  <= write_h6 && (attr_address(attr_h4) == address_h6);
    match3_h5  <= write_h7 && (attr_address(attr_h4) == address_h7);
  end

  // A write lands three cycles after the read of the next fragment, so the
  // newest of the three writes ahead to the same pixel replaces the whole
  // word read. A shadow writes back the word it saw with the stencil set,
  // and that word is what it forwards.
  logic [15:0] texel_h5;
  logic [63:0] word_seen;
  logic [63:0] pixel_h5;
  logic        alpha_kill;
  logic        palette_h5_used;
  logic        shadow_h5;

  assign palette_h5_used = attr_h5[60];
  assign shadow_h5  = attr_shadow(attr_h5);
  assign texel_h5   = palette_h5_used ? palette_h5 : direct_h5;
  assign alpha_kill = attr_h5[58] && !texel_h5[15];
  assign word_seen  = (match1_h5 && write_h6) ? pixel_h6
                    : match2_h5               ? pixel_h7
                    : match3_h5               ? pixel_h8
                    : stored_h5;

  always_comb begin
    pixel_h5 = {attr_h5[53:43], attr_depth(attr_h5), 1'b0, 1'b1, attr_h5[57:54],
                attr_h5[42:35], texel_h5[14:0]};
    if (shadow_h5) begin
      pixel_h5          = word_seen;
      pixel_h5[STENCIL] = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_h6 <= 1'b0;
      write_h7 <= 1'b0;
    end else begin
      write_h6 <= head_valid[5] && !alpha_kill && (reach_h5 >= {1'b0, word_seen[52:29]});
      write_h7 <= write_h6;
    end
  end

  // Hold the write word at zero while no fragment is in H5, so that the
  // readout and sweep clears can write it unmasked
  always_ff @(posedge clk) begin
    if (!head_valid[5])
      pixel_h6 <= 64'd0;
    else
      pixel_h6 <= pixel_h5;
    address_h6 <= attr_address(attr_h5);
    address_h7 <= address_h6;
    pixel_h7   <= pixel_h6;
    pixel_h8   <= pixel_h7;
  end

  // Line buffers: two lines of 1,024 pixels

  logic [63:0] line_store [0:2047];
  logic [10:0] line_read_address;
  logic        line_write;
  logic [10:0] line_write_address;
  logic [63:0] line_write_data;

  logic [10:0] clear_address;
  logic        clear_pending;
  logic [10:0] sweep_address;

  assign line_read_address  = (state == READOUT) ? lb_addr : attr_address(attr_h3);
  assign line_write         = write_h6 || clear_pending || (state == CLEARING);
  assign line_write_address = write_h6 ? address_h6 : clear_pending ? clear_address : sweep_address;
  assign line_write_data    = pixel_h6;

  always_ff @(posedge clk) begin
    if (line_write)
      line_store[line_write_address] <= line_write_data;
    line_read <= line_store[line_read_address];
  end

  assign lb_data = line_read;

  // Clear each pixel the cycle after post has read it
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      clear_pending <= 1'b0;
    else
      clear_pending <= (state == READOUT);
  end

  always_ff @(posedge clk)
    clear_address <= lb_addr;

  // Pair sequencing, reset clear and tag flush

  logic head_busy;
  assign head_busy = |head_valid;

  // The line buffer is dirty once a span of the pair has been taken or the
  // pair has been shown, until the readout or a clearing sweep has zeroed it
  // again. A shown pair counts even without spans, so that every pair that
  // a flush takes from post is followed by the sweep.
  logic dirty;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      dirty <= 1'b0;
    else if (take_span || state == DRAINING)
      dirty <= 1'b1;
    else if ((state == READOUT && pair_release) || (state == CLEARING && sweep_address == 11'd2047))
      dirty <= 1'b0;
  end

  // A frame flush drops the pair in any state but the clearing sweep. The
  // pipeline lowers pair_done at once, lets the issued fragments drain, and
  // sweeps the line buffer if the pair is dirty. The sweep keeps pair_done
  // low for 2,048 cycles, so post never sees a pair of the old frame after
  // the flush.
  logic drained;
  assign drained = !active && credit == 7'd0 && !head_busy;

  pair_state_t state_next;
  logic [10:0] sweep_address_next;
  logic [7:0]  pair_number_next;

  always_comb begin
    state_next         = state;
    sweep_address_next = sweep_address;
    pair_number_next   = pair_number;
    if (frame_flush && state != CLEARING) begin
      state_next         = ABORTING;
      sweep_address_next = 11'd0;
    end else begin
      case (state)
        CLEARING: begin
          sweep_address_next = sweep_address + 11'd1;
          if (sweep_address == 11'd2047)
            state_next = RUNNING;
        end
        RUNNING:
          if (take_end) begin
            state_next       = DRAINING;
            pair_number_next = hold_data[7:0];
          end
        DRAINING:
          if (credit == 7'd0 && !head_busy)
            state_next = READOUT;
        READOUT:
          if (pair_release)
            state_next = RUNNING;
        ABORTING:
          if (drained && dirty)
            state_next = CLEARING;
          else if (drained)
            state_next = RUNNING;
        default:
          state_next = CLEARING;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= CLEARING;
      sweep_address <= 11'd0;
      pair_number   <= 8'd0;
    end else begin
      state         <= state_next;
      sweep_address <= sweep_address_next;
      pair_number   <= pair_number_next;
    end
  end

  assign pair_done = (state == READOUT);

  // Invalidate every tag once the front stages hold no lookup
  logic       flush_pending, tag_sweep;
  logic       flush_pending_next, tag_sweep_next;
  logic [9:0] tag_sweep_index;

  assign tag_hold = flush_pending || tag_sweep;

  always_comb begin
    flush_pending_next = flush_pending;
    tag_sweep_next     = tag_sweep;
    if (frame_flush && !tag_sweep)
      flush_pending_next = 1'b1;
    else if (flush_pending && front_valid == '0 && !alloc_18 && !alloc_19) begin
      flush_pending_next = 1'b0;
      tag_sweep_next     = 1'b1;
    end
    if (tag_sweep && tag_sweep_index == 10'(CACHE_LINES - 1))
      tag_sweep_next = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flush_pending   <= 1'b1;
      tag_sweep       <= 1'b0;
      tag_sweep_index <= 10'd0;
    end else begin
      flush_pending <= flush_pending_next;
      tag_sweep     <= tag_sweep_next;
      if (tag_sweep)
        tag_sweep_index <= tag_sweep_index + 10'd1;
    end
  end

  // Decide the next cycle's span load and issue from the next state, so
  // that the accumulators and span fields take their enables straight from
  // a register. The decision logic is that of take_span and issue, one
  // cycle earlier.
  logic issue_next, take_span_next;

  assign issue_next = active_next && !credit_next[6] && request_room_next
                   && !flush_pending_next && !tag_sweep_next;
  assign take_span_next = hold_valid_next && !hold_kind_next && (state_next == RUNNING)
                       && (!active_next || (issue_next && at_last_next));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      load_span <= 1'b0;
      step      <= 1'b0;
    end else begin
      load_span <= take_span_next;
      step      <= issue_next;
    end
  end

  assign tag_write       = tag_sweep || alloc_18;
  assign tag_write_index = tag_sweep ? tag_sweep_index : address_18[9:0];
  assign tag_write_data  = tag_sweep ? 10'd0 : {1'b1, address_18[18:10]};

`ifndef SYNTHESIS
  always @(posedge clk or posedge rst) begin
    if (!rst && lookup_valid && !attr_valid)
      $error("span_pipeline: lookup result without its attributes");
    if (!rst && credit > 7'(CREDITS))
      $error("span_pipeline: credit above the miss FIFO depth");
    if (!rst && (load_span != take_span || step != issue))
      $error("span_pipeline: registered entry decision differs from take_span or issue");
    if (!rst && active && (at_last != (x_now == x_last) || before_last != (x_now + 10'd1 == x_last)))
      $error("span_pipeline: last pixel flags differ from the pixel count");
    if (!rst && line_write && !write_h6 && line_write_data != 64'd0)
      $error("span_pipeline: line buffer clear writes a nonzero word");
  end
`endif

endmodule
