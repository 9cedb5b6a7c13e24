// Line buffer copy into the window

module post_copy #(
  parameter int LINES = 480
) (
  input  wire              clk,
  input  wire              rst,
  input  wire              restart,
  input  wire              active,

  input  wire  [3:0]       pair_done,
  input  wire  [4*8-1:0]   pair_number,
  output logic [4*11-1:0]  lb_addr,
  input  wire  [4*64-1:0]  lb_data,
  output logic [3:0]       pair_release,

  input  wire  [8:0]       lines_started,
  input  wire  [23:0]      bg_color,
  input  wire  [32*8-1:0]  toon_table,
  output wire  [23:0]      shade_lit,
  input  wire  [23:0]      shade_color,

  output logic             window_write,
  output logic             window_slot,
  output logic [9:0]       window_address,
  output logic [62:0]      window_data,
  output logic [8:0]       lines_copied
);

  // Park the read address on a pixel that no span writes, because the
  // pipeline clears whatever address it is shown while it holds a pair
  localparam logic [10:0] PARK = 11'h7FF;

  // Register the pipeline outputs. Data is taken only in the cycle that
  // follows a read, like every later stage of the copy.
  logic [3:0]      done_q;
  logic [4*8-1:0]  number_q;
  logic [4*64-1:0] data_q;
  logic [4:0]      stage_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      done_q <= 4'd0;
    else
      done_q <= pair_done;
  end

  always_ff @(posedge clk) begin
    number_q <= pair_number;
    if (stage_valid[0])
      data_q <= lb_data;
  end

  // Track how long each pipeline has shown its pair. A pipeline counts as
  // ready after three cycles, and after a release only once it has dropped
  // pair_done, so a pair that done_q still shows is never taken twice. A
  // pair already held when a frame restarts is stale and is read out and
  // released without a copy. Only a pipeline that shows a pair at the
  // restart is marked.
  logic [3:0][1:0] held;
  logic [3:0][1:0] quiet;
  logic [3:0]      stale;
  logic [3:0]      waiting_low;
  logic [3:0]      ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held        <= '0;
      quiet       <= '0;
      stale       <= 4'd0;
      waiting_low <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (!done_q[k])
          held[k] <= 2'd0;
        else if (held[k] != 2'd3)
          held[k] <= held[k] + 2'd1;

        if (done_q[k])
          quiet[k] <= 2'd0;
        else if (quiet[k] != 2'd3)
          quiet[k] <= quiet[k] + 2'd1;

        if (restart)
          stale[k] <= pair_done[k] || done_q[k];
        else if (quiet[k] == 2'd3)
          stale[k] <= 1'b0;

        if (pair_release[k])
          waiting_low[k] <= 1'b1;
        else if (!done_q[k])
          waiting_low[k] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      ready[k] = (held[k] == 2'd3) && !waiting_low[k];
  end

  // Pair expected from each pipeline
  logic [8:0]      copy_line;
  logic [7:0]      current_pair;
  logic [3:0][7:0] expected;
  logic [3:0]      discard_hit;

  assign current_pair = copy_line[8:1];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      expected[k]    = current_pair + {6'd0, 2'(k) - current_pair[1:0]};
      discard_hit[k] = ready[k] && (stale[k] || number_q[8*k +: 8] != expected[k]);
    end
  end

  // Choose the next line to copy or pair to discard
  logic [1:0] copy_pipe;
  logic [9:0] started_ahead;
  logic       copy_ok;
  logic [1:0] discard_pipe;

  assign copy_pipe     = copy_line[2:1];
  assign started_ahead = {1'b0, lines_started} + 10'd2;
  assign copy_ok       = active && copy_line < 9'(LINES) && ready[copy_pipe] && !stale[copy_pipe]
                         && number_q[8*copy_pipe +: 8] == current_pair
                         && (copy_line < 9'd2 || started_ahead > {1'b0, copy_line});

  always_comb begin
    discard_pipe = 2'd0;
    for (int k = 3; k >= 0; k--)
      if (discard_hit[k])
        discard_pipe = 2'(k);
  end

  // Step through one line, or both lines of a discarded pair. No new pair is
  // chosen while a release is on its way to a pipeline.
  logic       busy;
  logic       discard;
  logic       second;
  logic [1:0] pipe;
  logic [9:0] x;
  logic       address_release;
  logic       release_pending;
  logic       dropped;
  logic       reading;

  // Give up a pair that its pipeline stops showing, which happens when the
  // pipeline is reset under a stale pair, and release nothing
  assign release_pending = address_release || (|pair_release);
  assign dropped         = busy && !done_q[pipe];
  assign reading         = busy && !restart && !dropped;

  // Decide one cycle ahead, in an idle cycle only. The copy line and the
  // pending releases change only while busy, so the decision still holds in
  // the next cycle, and the cycle after a start sees no decision.
  logic       take_discard;
  logic       take_copy;
  logic [1:0] take_pipe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      take_discard <= 1'b0;
      take_copy    <= 1'b0;
    end else begin
      take_discard <= !busy && !restart && !release_pending && (|discard_hit);
      take_copy    <= !busy && !restart && !release_pending && !(|discard_hit) && copy_ok;
    end
  end

  always_ff @(posedge clk) begin
    take_pipe <= discard_pipe;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy      <= 1'b0;
      discard   <= 1'b0;
      second    <= 1'b0;
      pipe      <= 2'd0;
      x         <= 10'd0;
      copy_line <= 9'd0;
    end else if (restart) begin
      busy      <= 1'b0;
      copy_line <= 9'd0;
    end else if (!busy) begin
      x <= 10'd0;
      if (take_discard) begin
        busy    <= 1'b1;
        discard <= 1'b1;
        second  <= 1'b0;
        pipe    <= take_pipe;
      end else if (take_copy) begin
        busy    <= 1'b1;
        discard <= 1'b0;
        second  <= copy_line[0];
        pipe    <= copy_pipe;
      end
    end else if (dropped) begin
      busy <= 1'b0;
    end else if (x == 10'd799) begin
      x <= 10'd0;
      if (discard && !second) begin
        second <= 1'b1;
      end else begin
        busy <= 1'b0;
        if (!discard)
          copy_line <= copy_line + 9'd1;
      end
    end else begin
      x <= x + 10'd1;
    end
  end

  // Present the address to the chosen pipeline and release the pair after
  // the last address of its second line
  logic       address_valid;
  logic       address_write;
  logic       address_last;
  logic [1:0] address_pipe;
  logic [9:0] address_x;
  logic       address_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lb_addr         <= {4{PARK}};
      address_valid   <= 1'b0;
      address_release <= 1'b0;
      pair_release    <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        lb_addr[11*k +: 11] <= (reading && pipe == 2'(k)) ? {second, x} : PARK;
        pair_release[k]     <= address_release && address_pipe == 2'(k);
      end
      address_valid   <= reading;
      address_release <= reading && second && x == 10'd799;
    end
  end

  always_ff @(posedge clk) begin
    address_write <= !discard;
    address_last  <= (x == 10'd799);
    address_pipe  <= pipe;
    address_x     <= x;
    address_slot  <= second;
  end

  // Follow the pixel through the pipeline read and the input register
  logic [1:0] data_pipe;
  logic [9:0] data_x;
  logic       data_last;
  logic       data_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      stage_valid <= 5'd0;
    else if (restart)
      stage_valid <= 5'd0;
    else
      stage_valid <= {stage_valid[3:0], address_valid && address_write};
  end

  // Delay the side data by the pipeline read and the input register
  logic [1:0] pipe_d1, pipe_d2;
  logic [9:0] x_d1, x_d2;
  logic       last_d1, last_d2;
  logic       slot_d1, slot_d2;

  always_ff @(posedge clk) begin
    if (address_valid) begin
      pipe_d1 <= address_pipe;
      x_d1    <= address_x;
      last_d1 <= address_last;
      slot_d1 <= address_slot;
    end
    if (stage_valid[0]) begin
      pipe_d2 <= pipe_d1;
      x_d2    <= x_d1;
      last_d2 <= last_d1;
      slot_d2 <= slot_d1;
    end
  end

  assign data_pipe = pipe_d2;
  assign data_x    = x_d2;
  assign data_last = last_d2;
  assign data_slot = slot_d2;

  // Select the pixel
  logic [63:0] pixel;
  logic [9:0]  pixel_x;
  logic        pixel_last;
  logic        pixel_slot;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      pixel      <= data_q[64*data_pipe +: 64];
      pixel_x    <= data_x;
      pixel_last <= data_last;
      pixel_slot <= data_slot;
    end
  end

  // Pick the intensity and expand the channels. An uncovered pixel gets a
  // scale of zero, so that its lit value is zero and the background can be
  // ORed in after the shade.
  logic [7:0]  intensity;
  logic [8:0]  scale;
  logic [7:0]  expand_r, expand_g, expand_b;
  logic [38:0] keep;
  logic        shaded;
  logic [9:0]  scale_x;
  logic        scale_last;
  logic        scale_slot;

  assign intensity = pixel[23] ? toon_table[8*pixel[22:18] +: 8] : pixel[22:15];

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      scale      <= pixel[27] ? {1'b0, intensity} + 9'd1 : 9'd0;
      expand_r   <= {pixel[4:0], pixel[4:2]};
      expand_g   <= {pixel[9:5], pixel[9:7]};
      expand_b   <= {pixel[14:10], pixel[14:12]};
      keep       <= {pixel[63:53], pixel[52:29], pixel[27], pixel[26:25], pixel[24]};
      shaded     <= pixel[27] && pixel[28];
      scale_x    <= pixel_x;
      scale_last <= pixel_last;
      scale_slot <= pixel_slot;
    end
  end

  // Light each channel
  logic [16:0] lit_r, lit_g, lit_b;
  logic [38:0] lit_keep;
  logic        lit_shaded;
  logic [23:0] lit_background;
  logic [9:0]  lit_x;
  logic        lit_last;
  logic        lit_slot;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      lit_r      <= expand_r * scale;
      lit_g      <= expand_g * scale;
      lit_b      <= expand_b * scale;
      lit_keep   <= keep;
      lit_shaded <= shaded;
      lit_background <= keep[3] ? 24'd0 : bg_color;
      lit_x      <= scale_x;
      lit_last   <= scale_last;
      lit_slot   <= scale_slot;
    end
  end

  // Shade a covered pixel under a shadow, then write the window word: id,
  // depth, cover, edge, fog and the lit color
  logic        window_last;
  logic [23:0] lit_color;

  assign shade_lit = {lit_r[15:8], lit_g[15:8], lit_b[15:8]};
  assign lit_color = (lit_shaded ? shade_color : shade_lit) | lit_background;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      window_write <= 1'b0;
      window_last  <= 1'b0;
      lines_copied <= 9'd0;
    end else if (restart) begin
      window_write <= 1'b0;
      window_last  <= 1'b0;
      lines_copied <= 9'd0;
    end else begin
      window_write <= stage_valid[4];
      window_last  <= stage_valid[4] && lit_last;
      if (window_write && window_last)
        lines_copied <= lines_copied + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      window_slot    <= lit_slot;
      window_address <= lit_x;
      window_data    <= {lit_keep, lit_color};
    end
  end

  wire unused_ok = &{1'b0, lit_r[16], lit_r[7:0], lit_g[16], lit_g[7:0], lit_b[16], lit_b[7:0]};

endmodule
