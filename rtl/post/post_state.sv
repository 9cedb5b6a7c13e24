// Render state and palette copies

module post_state (
  input  wire               clk,
  input  wire               rst_hard,

  input  wire               log_apply_toggle,
  output logic              log_applied_toggle,
  input  wire  [9:0]        log_count,
  output logic [8:0]        log_raddr,
  input  wire  [32:0]       log_rdata,

  input  wire  [4*8-1:0]    pal_addr,
  output wire  [4*16-1:0]   pal_data,

  output logic [23:0]       bg_color,
  output logic [23:0]       fog_color,
  output logic              fog_enable,
  output logic [4:0]        fog_shift,
  output logic [23:0]       fog_start,
  output logic              edge_enable,
  output logic              antialias_enable,
  output logic [4*24-1:0]   edge_colors,
  output logic [32*8-1:0]   toon_table,
  output logic [32*8-1:0]   fog_table,

  input  wire  [23:0]       shade_lit,
  output wire  [23:0]       shade_color
);

  // Hold SHADOW_LEVEL exclusive-ORed with its reset value, so that the reset
  // to zero gives 0x101010
  localparam logic [17:0] SHADOW_RESET = {6'd16, 6'd16, 6'd16};

  // Clear the palettes after a hard reset
  logic       sweeping;
  logic [7:0] sweep_address;

  always_ff @(posedge clk or posedge rst_hard) begin
    if (rst_hard) begin
      sweeping      <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255)
        sweeping <= 1'b0;
    end
  end

  // Detect an apply request from the walker
  logic apply_seen;
  logic apply_pending;
  logic applying;
  logic apply_done;

  always_ff @(posedge clk or posedge rst_hard) begin
    if (rst_hard) begin
      apply_seen    <= 1'b0;
      apply_pending <= 1'b0;
    end else begin
      apply_seen <= log_apply_toggle;
      if (log_apply_toggle != apply_seen)
        apply_pending <= 1'b1;
      else if (!applying && !sweeping)
        apply_pending <= 1'b0;
    end
  end

  // Read the log in order. An entry arrives one cycle after its address
  // and is written one cycle after that.
  logic [9:0]  apply_count;
  logic [9:0]  issued;
  logic        read_valid;
  logic        data_valid;
  logic        entry_valid;
  logic [32:0] entry;

  assign apply_done = applying && issued == apply_count && !read_valid && !data_valid && !entry_valid;

  always_ff @(posedge clk or posedge rst_hard) begin
    if (rst_hard) begin
      applying           <= 1'b0;
      apply_count        <= 10'd0;
      issued             <= 10'd0;
      log_raddr          <= 9'd0;
      read_valid         <= 1'b0;
      data_valid         <= 1'b0;
      entry_valid        <= 1'b0;
      log_applied_toggle <= 1'b0;
    end else begin
      data_valid  <= read_valid;
      entry_valid <= data_valid;
      read_valid  <= 1'b0;

      if (!applying && !sweeping && apply_pending) begin
        applying    <= 1'b1;
        apply_count <= (log_count > 10'd512) ? 10'd512 : log_count;
        issued      <= 10'd0;
      end else if (applying && issued != apply_count) begin
        log_raddr  <= issued[8:0];
        read_valid <= 1'b1;
        issued     <= issued + 10'd1;
      end

      if (apply_done) begin
        applying           <= 1'b0;
        log_applied_toggle <= !log_applied_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    entry <= log_rdata;
  end

  // Decode the entry
  logic [8:0]  entry_address;
  logic [23:0] entry_data;
  logic [17:0] shadow_level;

  assign entry_address = entry[32:24];
  assign entry_data    = entry[23:0];

  always_ff @(posedge clk or posedge rst_hard) begin
    if (rst_hard) begin
      bg_color         <= 24'd0;
      fog_color        <= 24'd0;
      fog_enable       <= 1'b0;
      fog_shift        <= 5'd0;
      fog_start        <= 24'd0;
      edge_enable      <= 1'b0;
      antialias_enable <= 1'b0;
      edge_colors      <= '0;
      shadow_level     <= '0;
      toon_table       <= '0;
      fog_table        <= '0;
    end else if (entry_valid) begin
      case (entry_address)
        9'h000: bg_color  <= entry_data;
        9'h001: fog_color <= entry_data;
        9'h002: begin
          fog_enable <= entry_data[0];
          fog_shift  <= entry_data[12:8];
        end
        9'h003: fog_start <= entry_data;
        9'h004: begin
          edge_enable      <= entry_data[0];
          antialias_enable <= entry_data[1];
        end
        9'h005: shadow_level <= {entry_data[21:16], entry_data[13:8], entry_data[5:0]} ^ SHADOW_RESET;
        9'h008: edge_colors[23:0]  <= entry_data;
        9'h009: edge_colors[47:24] <= entry_data;
        9'h00A: edge_colors[71:48] <= entry_data;
        9'h00B: edge_colors[95:72] <= entry_data;
        default: begin
          if (entry_address >= 9'h010 && entry_address <= 9'h02F)
            toon_table[8*(entry_address[4:0] ^ 5'h10) +: 8] <= entry_data[7:0];
          if (entry_address >= 9'h030 && entry_address <= 9'h04F)
            fog_table[8*(entry_address[4:0] ^ 5'h10) +: 8] <= entry_data[7:0];
        end
      endcase
    end
  end

  // Refill the shade tables after every log apply and after the hard reset.
  // SHADOW_LEVEL changes only in an apply, so the tables then match it until
  // the next one. The fill runs on the hard reset alone, because a soft
  // render reset keeps the level.
  logic            fill_start;
  logic            filling;
  logic [3:0]      fill_index;
  logic [2:0][8:0] fill_sum;
  logic [2:0][5:0] shade;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [5:0] level;
      level    = shadow_level[6*k +: 6] ^ SHADOW_RESET[6*k +: 6];
      shade[k] = level[5] ? 6'd32 : level;
    end
  end

  always_ff @(posedge clk or posedge rst_hard) begin
    if (rst_hard) begin
      fill_start <= 1'b1;
      filling    <= 1'b0;
    end else begin
      fill_start <= apply_done;
      if (fill_start)
        filling <= 1'b1;
      else if (fill_index == 4'd15)
        filling <= 1'b0;
    end
  end

  // Restart the count with a synchronous clear, which the flip-flops take
  // without logic
  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_index <= 4'd0;
      fill_sum   <= '0;
    end else if (filling) begin
      fill_index <= fill_index + 4'd1;
      for (int k = 0; k < 3; k++)
        fill_sum[k] <= fill_sum[k] + {3'd0, shade[k]};
    end
  end

  // Shade each channel from two 16-entry tables, high[n] = n * s and
  // low[n] = (n * s) >> 4, so that (L * s) >> 5 = (high[L >> 4] + low[L & 15])
  // >> 1. The copy needs three lookups a cycle, more than the two ports of a
  // block RAM, so the tables are distributed RAM.
  genvar channel;
  generate
    for (channel = 0; channel < 3; channel++) begin : g_shade
      logic [8:0] high [0:15];
      logic [4:0] low  [0:15];
      logic [7:0] lit;
      logic [8:0] sum;

      // Start from zero, as after configuration
      initial begin
        for (int n = 0; n < 16; n++) begin
          high[n] = '0;
          low[n]  = '0;
        end
      end

      always_ff @(posedge clk) begin
        if (filling) begin
          high[fill_index] <= fill_sum[channel];
          low[fill_index]  <= fill_sum[channel][8:4];
        end
      end

      assign lit = shade_lit[8*channel +: 8];
      assign sum = high[lit[7:4]] + {4'd0, low[lit[3:0]]};
      assign shade_color[8*channel +: 8] = sum[8:1];

      wire unused_ok = sum[0];
    end
  endgenerate

  // Write the palette copies from the sweep or the log
  logic        palette_write;
  logic [7:0]  palette_address;
  logic [15:0] palette_data;
  logic [7:0]  palette_index;

  assign palette_index = entry_address[7:0] + 8'h10;

  always_ff @(posedge clk or posedge rst_hard) begin
    if (rst_hard)
      palette_write <= 1'b0;
    else
      palette_write <= sweeping || (entry_valid && entry_address >= 9'h0F0 && entry_address <= 9'h1EF);
  end

  always_ff @(posedge clk) begin
    palette_address <= sweeping ? sweep_address : palette_index;
    palette_data    <= sweeping ? 16'd0 : entry_data[15:0];
  end

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane++) begin : g_palette
      post_ram #(.WIDTH(16), .DEPTH(256)) palette (
        .write_clk     (clk),
        .write_enable  (palette_write),
        .write_address (palette_address),
        .write_data    (palette_data),
        .read_clk      (clk),
        .read_address  (pal_addr[8*lane +: 8]),
        .read_data     (pal_data[16*lane +: 16])
      );
    end
  endgenerate

endmodule
