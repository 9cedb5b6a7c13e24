// Texture FIFO read side and texture write stream

module host_tex_reader (
  input  wire        clk,
  input  wire        rst,

  input  wire        commit_valid,
  input  wire [5:0]  commit_words,

  output reg  [7:0]  commit,
  output reg  [6:0]  slot_commit,
  output reg  [7:0]  read_gray,
  output wire [7:0]  free,

  output wire [7:0]  ram_raddr,
  input  wire [64:0] ram_rdata,

  output reg         texw_valid,
  input  wire        texw_ready,
  output reg  [18:0] texw_addr,
  output reg  [63:0] texw_data
);

  localparam [1:0] ST_IDLE = 2'd0;
  localparam [1:0] ST_WORD = 2'd1;
  localparam [1:0] ST_SLOT = 2'd2;

  reg [1:0] state;
  reg [7:0] read;
  reg [6:0] slot_read;

  assign free      = 8'd128 - (commit - read);
  assign ram_raddr = (state == ST_WORD) ? {1'b1, slot_read} : {1'b0, read[6:0]};

  wire accept     = texw_valid & texw_ready;
  wire issue_word = (state == ST_IDLE) & ~texw_valid & (read != commit);
  wire first_word = ram_rdata[64];

  // The read pointer moves when memory takes the word, so the entry stays
  // owned by the reader until then
  wire [7:0] read_next = read + {7'd0, accept};
  wire [7:0] read_gray_next;

  gray_encode #(.WIDTH(8)) read_encode (.binary(read_next), .gray(read_gray_next));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= ST_IDLE;
      read        <= 8'd0;
      read_gray   <= 8'd0;
      slot_read   <= 7'd0;
      commit      <= 8'd0;
      slot_commit <= 7'd0;
      texw_valid  <= 1'b0;
    end else begin
      read      <= read_next;
      read_gray <= read_gray_next;

      if (commit_valid) begin
        commit      <= commit + {2'd0, commit_words};
        slot_commit <= slot_commit + 7'd1;
      end

      if (accept)
        texw_valid <= 1'b0;

      case (state)
        ST_IDLE:
          if (issue_word)
            state <= ST_WORD;
        ST_WORD:
          if (first_word) begin
            state <= ST_SLOT;
          end else begin
            state      <= ST_IDLE;
            texw_valid <= 1'b1;
          end
        default: begin
          state      <= ST_IDLE;
          slot_read  <= slot_read + 7'd1;
          texw_valid <= 1'b1;
        end
      endcase
    end
  end

  // Load the word and its address
  always_ff @(posedge clk) begin
    if (state == ST_WORD) begin
      texw_data <= ram_rdata[63:0];
      if (!first_word)
        texw_addr <= texw_addr + 19'd1;
    end
    if (state == ST_SLOT)
      texw_addr <= ram_rdata[18:0];
  end

endmodule
