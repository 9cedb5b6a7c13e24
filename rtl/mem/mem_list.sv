// List SRAM sequencer

module mem_list #(
  parameter int GEOM_FREE_BITS = 5,
  parameter int WALK_FREE_BITS = 6
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      geom_rst,
  input  logic                      walk_rst,

  input  logic                      geom_valid,
  input  logic                      geom_write,
  input  logic [18:0]               geom_addr,
  input  logic [35:0]               geom_wdata,
  output logic                      geom_pop,
  input  logic [GEOM_FREE_BITS-1:0] geom_free,

  input  logic                      walk_valid,
  input  logic [18:0]               walk_addr,
  output logic                      walk_pop,
  input  logic [WALK_FREE_BITS-1:0] walk_free,

  output logic                      geom_return,
  output logic                      walk_return,
  output logic [35:0]               return_data,
  output logic                      write_performed,

  output logic [18:0]               addr_next,
  output logic                      ce_n_next,
  output logic                      we_n_next,
  output logic [35:0]               wdata_next,
  output logic                      tristate_next,
  input  logic [35:0]               rdata
);

  // A credit needs three free words, so a return FIFO holds at least four
  generate
    if (GEOM_FREE_BITS < 3 || WALK_FREE_BITS < 3) begin : g_depth_check
      $error("mem_list: return FIFOs need at least four words");
    end
  endgenerate

  // Count reads on their way to each return FIFO
  logic [GEOM_FREE_BITS-1:0] geom_flight;
  logic [WALK_FREE_BITS-1:0] walk_flight;
  logic                      geom_credit;
  logic                      walk_credit;

  // Take a credit with three words of room as counted two cycles ago. The
  // free counts are registered first because their Gray decode is long, and
  // at most two reads can issue while a check is on its way.
  logic [GEOM_FREE_BITS-1:0] geom_free_q;
  logic [WALK_FREE_BITS-1:0] walk_free_q;

  always_ff @(posedge clk or posedge geom_rst) begin
    if (geom_rst) begin
      geom_free_q <= '0;
      geom_credit <= 1'b0;
    end else begin
      geom_free_q <= geom_free;
      geom_credit <= {1'b0, geom_free_q} >= {1'b0, geom_flight} + (GEOM_FREE_BITS+1)'(3);
    end
  end

  always_ff @(posedge clk or posedge walk_rst) begin
    if (walk_rst) begin
      walk_free_q <= '0;
      walk_credit <= 1'b0;
    end else begin
      walk_free_q <= walk_free;
      walk_credit <= {1'b0, walk_free_q} >= {1'b0, walk_flight} + (WALK_FREE_BITS+1)'(3);
    end
  end

  // Alternate between the ports and keep a deselect cycle between reads and writes
  logic cmd_read;
  logic cmd_write;
  logic prefer_walk;
  logic geom_ok;
  logic walk_ok;
  logic pick_geom;
  logic pick_walk;
  logic pick_write;
  logic turnaround;
  logic issue;

  assign geom_ok    = geom_valid && (geom_write || geom_credit);
  assign walk_ok    = walk_valid && walk_credit;
  assign pick_walk  = walk_ok && (!geom_ok || prefer_walk);
  assign pick_geom  = geom_ok && !pick_walk;
  assign pick_write = pick_geom && geom_write;
  assign turnaround = pick_write ? cmd_read : cmd_write;
  assign issue      = (pick_geom || pick_walk) && !turnaround;
  assign geom_pop   = issue && pick_geom;
  assign walk_pop   = issue && pick_walk;

  logic [18:0] cmd_addr;
  logic        cmd_walk;
  logic [35:0] cmd_wdata;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cmd_read    <= 1'b0;
      cmd_write   <= 1'b0;
      prefer_walk <= 1'b0;
    end else begin
      cmd_read  <= issue && !pick_write;
      cmd_write <= issue && pick_write;
      if (issue)
        prefer_walk <= pick_geom;
    end
  end

  always_ff @(posedge clk) begin
    cmd_addr  <= pick_walk ? walk_addr : geom_addr;
    cmd_walk  <= pick_walk;
    cmd_wdata <= geom_wdata;
  end

  assign addr_next = cmd_addr;
  assign ce_n_next = !(cmd_read || cmd_write);
  assign we_n_next = !cmd_write;

  // Write data goes out two cycles after its address
  logic [35:0] write_data_stage;
  logic        write_stage;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_stage   <= 1'b0;
      tristate_next <= 1'b1;
    end else begin
      write_stage   <= cmd_write;
      tristate_next <= !write_stage;
    end
  end

  always_ff @(posedge clk) begin
    write_data_stage <= cmd_wdata;
    wdata_next       <= write_data_stage;
  end

  // Count a write as performed once its data goes to the pads
  assign write_performed = write_stage;

  // Track each read until its data leaves the input flops
  logic [4:0]  geom_stage;
  logic [4:0]  walk_stage;
  logic [35:0] rdata_q;

  always_ff @(posedge clk or posedge geom_rst) begin
    if (geom_rst)
      geom_stage <= 5'b00000;
    else
      geom_stage <= {geom_stage[3:0], cmd_read && !cmd_walk};
  end

  always_ff @(posedge clk or posedge walk_rst) begin
    if (walk_rst)
      walk_stage <= 5'b00000;
    else
      walk_stage <= {walk_stage[3:0], cmd_read && cmd_walk};
  end

  always_ff @(posedge clk) begin
    rdata_q <= rdata;
  end

  assign geom_return = geom_stage[4];
  assign walk_return = walk_stage[4];
  assign return_data = rdata_q;

  // Reads in flight, issued to returned
  logic geom_issue;
  logic walk_issue;

  assign geom_issue = geom_pop && !geom_write;
  assign walk_issue = walk_pop;

  always_ff @(posedge clk or posedge geom_rst) begin
    if (geom_rst)
      geom_flight <= '0;
    else
      geom_flight <= geom_flight + GEOM_FREE_BITS'(geom_issue) - GEOM_FREE_BITS'(geom_return);
  end

  always_ff @(posedge clk or posedge walk_rst) begin
    if (walk_rst)
      walk_flight <= '0;
    else
      walk_flight <= walk_flight + WALK_FREE_BITS'(walk_issue) - WALK_FREE_BITS'(walk_return);
  end

endmodule
