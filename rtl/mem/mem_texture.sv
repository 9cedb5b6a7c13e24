// Texel arbiter and texture SRAM sequencer

module mem_texture #(
  parameter int WRITE_SPACING = 40
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            render_rst,
  input  logic            ctl_rst,

  input  logic [3:0]      head_valid,
  input  logic [4*8-1:0]  head_pair,
  input  logic [4*19-1:0] head_addr,
  output logic [3:0]      head_pop,

  input  logic            write_valid,
  input  logic [18:0]     write_addr,
  input  logic [63:0]     write_data,
  output logic            write_pop,
  output logic            write_done,

  output logic [3:0]      return_valid,
  output logic [63:0]     return_data,

  output logic [18:0]     addr_next,
  output logic            ce_n_next,
  output logic            we_n_next,
  output logic [63:0]     wdata_next,
  output logic            tristate_next,
  input  logic [63:0]     rdata
);

  // Start host writes at least WRITE_SPACING cycles apart, the rate of the
  // host link. A burst drained from the upload FIFO then takes no more of the
  // bus in any window than the work ledger leaves for host writes.
  localparam int SPACING_BITS = $clog2(WRITE_SPACING + 1);

  logic [SPACING_BITS-1:0] write_wait;
  logic                    write_spaced;
  logic                    write_due;
  logic                    issue_write;

  // Keep the end of the wait in a flop of its own, so that no count compare
  // sits in front of the grant
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_wait   <= '0;
      write_spaced <= 1'b1;
    end else if (issue_write) begin
      write_wait   <= SPACING_BITS'(WRITE_SPACING - 1);
      write_spaced <= WRITE_SPACING < 2;
    end else if (write_wait != '0) begin
      write_wait   <= write_wait - 1'b1;
      write_spaced <= write_wait == SPACING_BITS'(1);
    end
  end

  assign write_due = write_valid && write_spaced;

  // Issue a due host write first. A deselect cycle separates reads from
  // writes in both directions, because the SRAM and the I/O cells would
  // otherwise drive the bus together for 2 to 5 ns.
  logic cmd_read;
  logic cmd_write;
  logic read_slot;
  logic issue_read;
  logic [3:0] winner;

  assign read_slot   = !write_due && !cmd_write;
  assign issue_write = write_due && !cmd_read;
  assign issue_read  = read_slot && (|head_valid);
  assign head_pop    = read_slot ? winner : 4'b0000;
  assign write_pop   = issue_write;

  // Order every two heads: the lower pair first, the lower lane on a tie,
  // and a head that is not valid last. Lane i goes first exactly when
  // {valid i, pair j} - {valid j, pair i} does not borrow. Every operand bit
  // comes straight from a flop and the valid bit rides in the carry chain,
  // so the grant needs a single LUT behind the chain.
  logic [15:0] ahead;

  for (genvar i = 0; i < 4; i++) begin : g_order
    assign ahead[5*i] = 1'b1;

    for (genvar j = i + 1; j < 4; j++) begin : g_pair
      // Only the borrow of the subtraction is used
      /* verilator lint_off UNUSEDSIGNAL */
      wire [9:0] difference = {1'b0, head_valid[i], head_pair[8*j +: 8]}
                              - {1'b0, head_valid[j], head_pair[8*i +: 8]};
      /* verilator lint_on UNUSEDSIGNAL */
      wire       first      = !difference[9];

      assign ahead[4*i+j] = first;
      assign ahead[4*j+i] = !first;
    end
  end

  // Grant the head that goes before every other
  for (genvar i = 0; i < 4; i++) begin : g_winner
    assign winner[i] = head_valid[i] && &ahead[4*i +: 4];
  end

  logic [18:0] read_addr;

  always_comb begin
    read_addr = '0;
    for (int i = 0; i < 4; i++)
      read_addr = read_addr | (head_addr[19*i +: 19] & {19{winner[i]}});
  end

  logic [18:0] cmd_addr;
  logic [1:0]  cmd_pipe;
  logic [63:0] cmd_wdata;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cmd_read  <= 1'b0;
      cmd_write <= 1'b0;
    end else begin
      cmd_read  <= issue_read;
      cmd_write <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    cmd_wdata <= write_data;
    cmd_addr  <= issue_write ? write_addr : read_addr;
    cmd_pipe  <= {winner[3] || winner[2], winner[3] || winner[1]};
  end

  // Command to the address pads
  assign addr_next = cmd_addr;
  assign ce_n_next = !(cmd_read || cmd_write);
  assign we_n_next = !cmd_write;

  // Write data goes out two cycles after its address
  logic [1:0]  write_stage;
  logic [63:0] write_data_stage;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_stage   <= 2'b00;
      tristate_next <= 1'b1;
    end else begin
      write_stage   <= {write_stage[0], cmd_write};
      tristate_next <= !write_stage[0];
    end
  end

  always_ff @(posedge clk) begin
    write_data_stage <= cmd_wdata;
    wdata_next       <= write_data_stage;
  end

  // Report a write once the SRAM has taken its data. A reset of the control
  // side drops the report but lets the write itself finish.
  logic [1:0] done_stage;

  always_ff @(posedge clk or posedge ctl_rst) begin
    if (ctl_rst)
      done_stage <= 2'b00;
    else
      done_stage <= {done_stage[0], write_stage[1]};
  end

  assign write_done = done_stage[1];

  // Track each read until its data leaves the input flops
  logic [4:0]     read_stage;
  logic [2*5-1:0] pipe_stage;
  logic [63:0]    rdata_q;

  always_ff @(posedge clk or posedge render_rst) begin
    if (render_rst)
      read_stage <= 5'b00000;
    else
      read_stage <= {read_stage[3:0], cmd_read};
  end

  always_ff @(posedge clk) begin
    pipe_stage <= {pipe_stage[2*4-1:0], cmd_pipe};
    rdata_q    <= rdata;
  end

  assign return_valid = {4{read_stage[4]}} & (4'b0001 << pipe_stage[2*4 +: 2]);
  assign return_data  = rdata_q;

endmodule
