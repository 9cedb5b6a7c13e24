// Pending-write log, write side and shadow replay

module host_log_ctl (
  input  wire        clk,
  input  wire        rst,
  input  wire        rst_hard,

  input  wire        write_valid,
  input  wire [8:0]  write_address,
  input  wire [23:0] write_data,
  input  wire        discard,
  input  wire        complete_load,
  input  wire        swap_event,
  input  wire [10:0] apply_base,
  input  wire [9:0]  apply_count,

  output wire        overflow,
  output wire        replay_busy,
  output reg  [10:0] complete_base,
  output reg  [9:0]  complete_count,

  output wire        ram_we,
  output wire [9:0]  ram_addr,
  output wire [32:0] ram_wdata,
  input  wire [32:0] ram_rdata,

  output reg         shadow_we,
  output reg  [8:0]  shadow_waddr,
  output reg  [23:0] shadow_wdata
);

  reg [10:0] tail;
  reg [10:0] head;
  reg [10:0] replay_position;
  reg [10:0] replay_end;
  reg        replay_valid;
  reg        swap_late;

  wire [10:0] pending = tail - head;
  wire        accept  = write_valid & (pending < 11'd512);

  assign overflow    = write_valid & ~accept;

  // Clear the shadow to the reset values after a pin or PLL reset
  reg [9:0] clear_count;

  wire clearing = ~clear_count[9];

  always_ff @(posedge clk or posedge rst_hard)
    if (rst_hard)
      clear_count <= 10'd0;
    else if (clearing)
      clear_count <= clear_count + 10'd1;

  // Host writes take the port, the replay reads in the free cycles after the clear
  wire replay_read = ~accept & ~clearing & (replay_position != replay_end);

  assign ram_we    = accept;
  assign ram_addr  = accept ? tail[9:0] : replay_position[9:0];
  assign ram_wdata = {write_address, write_data};

  wire [10:0] applied_end = apply_base + {1'b0, apply_count};

  // Freeze the log of the list as it completes
  // No reset, for the same reason as complete_half in host_ctl.
  always_ff @(posedge clk)
    if (complete_load) begin
      complete_base  <= head;
      complete_count <= pending[9:0];
    end

  // Move the log pointers, which a clk_ctl reset clears
  wire [10:0] tail_next = (swap_late ? applied_end : tail) + {10'd0, accept};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tail <= 11'd0;
      head <= 11'd0;
    end else begin
      tail <= tail_next;

      // Take the walker's applied entries one cycle after the swap event.
      // No list is open then, so head and tail both move past the entries,
      // which also holds after a clk_ctl reset that lost the pointers.
      if (swap_late)
        head <= applied_end;

      // Move the head past a write accepted in the cycle of a discard too,
      // because that write belongs to the list being discarded
      if (discard)
        head <= tail_next;
    end
  end

  // Replay the applied entries into the shadow. The replay runs on the pin
  // reset alone, so a clk_ctl reset neither stops it nor loses its place.
  always_ff @(posedge clk or posedge rst_hard) begin
    if (rst_hard) begin
      replay_position <= 11'd0;
      replay_end      <= 11'd0;
      replay_valid    <= 1'b0;
      swap_late       <= 1'b0;
      shadow_we       <= 1'b0;
    end else begin
      swap_late    <= swap_event;
      replay_valid <= replay_read;
      if (replay_read)
        replay_position <= replay_position + 11'd1;

      if (swap_late) begin
        replay_position <= apply_base;
        replay_end      <= applied_end;
      end

      shadow_we <= replay_valid | clearing;
    end
  end

  assign replay_busy = clearing | swap_event | swap_late | (replay_position != replay_end) |
                       replay_valid | shadow_we;

  // Write the reset value of each entry during the clear, SHADOW_LEVEL 0x101010
  always_ff @(posedge clk) begin
    if (clearing) begin
      shadow_waddr <= clear_count[8:0];
      shadow_wdata <= (clear_count[8:0] == 9'h005) ? 24'h101010 : 24'd0;
    end else begin
      shadow_waddr <= ram_rdata[32:24];
      shadow_wdata <= ram_rdata[23:0];
    end
  end

endmodule
