// Pipelined NoBL SRAM

module nobl_sram #(
  parameter WIDTH      = 36,
  parameter ADDR_BITS  = 19,
  // Burst counter width of the part (2 for the x36 NoBL parts, linear order)
  parameter BURST_BITS = 2,
  parameter real T_CO  = 2.6,
  parameter real T_DOH = 1.0,
  parameter real T_CLZ = 1.0,
  parameter real T_CHZ = 2.6,
  parameter real T_S   = 1.2,
  parameter real T_H   = 0.3,
  // Flag a burst continue or OE_N high at an edge, for a controller that uses neither
  parameter BURST_CONTINUE = 1,
  parameter OE_ALWAYS_LOW  = 0,
  parameter NAME       = "sram"
) (
  input  wire                 clk,
  input  wire [ADDR_BITS-1:0] addr,
  input  wire                 ce_n,
  input  wire                 we_n,
  input  wire                 adv_ld_n,
  input  wire                 oe_n,
  inout  wire [WIDTH-1:0]     data,
  input  wire                 check
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam DEPTH = 1 << ADDR_BITS;
  localparam [1:0] NONE  = 2'd0;
  localparam [1:0] READ  = 2'd1;
  localparam [1:0] WRITE = 2'd2;
  localparam [ADDR_BITS-1:0] BURST_MASK =
      (BURST_BITS >= ADDR_BITS) ? {ADDR_BITS{1'b1}} : ADDR_BITS'((1 << BURST_BITS) - 1);
  localparam MESSAGE_LIMIT = 10;

  logic [WIDTH-1:0] mem [0:DEPTH-1];

  int reads;
  int writes;
  int violations;

  // Last write, for a scoreboard
  logic                 wrote = 1'b0;
  logic [ADDR_BITS-1:0] wrote_addr;
  logic [WIDTH-1:0]     wrote_data;

  // Fill the array from +sram_init=x|zero|pattern
  string init_mode;

  initial begin
    reads = 0;
    writes = 0;
    violations = 0;
    if (!$value$plusargs("sram_init=%s", init_mode))
      init_mode = "x";
    if (init_mode == "zero") begin
      for (int a = 0; a < DEPTH; a++)
        mem[a] = '0;
    end else if (init_mode == "pattern") begin
      for (int a = 0; a < DEPTH; a++)
        mem[a] = pattern_word(ADDR_BITS'(a));
    end else if (init_mode != "x") begin
      $display("%s: unknown +sram_init=%s, memory left unknown", NAME, init_mode);
    end
  end

  function automatic logic [WIDTH-1:0] pattern_word(input logic [ADDR_BITS-1:0] a);
    logic [63:0] mixed;
    mixed = {32'(a) * 32'h9E3779B1, 32'(a) ^ 32'h5A5A0000};
    return WIDTH'({mixed, mixed});
  endfunction

  function automatic logic [ADDR_BITS-1:0] next_address(input logic [ADDR_BITS-1:0] a);
    return (a & ~BURST_MASK) | ((a + 1'b1) & BURST_MASK);
  endfunction

  task automatic violation(input string text);
    violations++;
    if (violations <= MESSAGE_LIMIT)
      $display("%t %s: protocol violation: %s", $realtime, NAME, text);
    if (violations == MESSAGE_LIMIT)
      $display("%t %s: further violations counted only", $realtime, NAME);
  endtask

  // Setup and hold of every input at the clock edge
  realtime last_edge = -100.0;
  realtime last_control_change = -100.0;
  realtime last_data_change = -100.0;
  real     setup_margin = 100.0;
  real     hold_margin = 100.0;
  bit      write_edge = 1'b0;

  always @(addr or ce_n or we_n or adv_ld_n) begin
    last_control_change = $realtime;
    if (check && $realtime - last_edge < hold_margin)
      hold_margin = $realtime - last_edge;
    if (check && $realtime - last_edge < T_H)
      violation($sformatf("address or control hold %.3f ns", $realtime - last_edge));
  end

  always @(data) begin
    last_data_change = $realtime;
    if (check && write_edge && $realtime - last_edge < hold_margin)
      hold_margin = $realtime - last_edge;
    if (check && write_edge && $realtime - last_edge < T_H)
      violation($sformatf("write data hold %.3f ns", $realtime - last_edge));
  end

  // Sample the inputs as they were one picosecond before the edge, so a
  // change at the edge itself is taken one cycle late. The setup and hold
  // checks above report such a change.
  localparam IN_BITS = ADDR_BITS + 3 + WIDTH;

  wire [IN_BITS-1:0] inputs = {addr, ce_n, we_n, adv_ld_n, data};
  wire [IN_BITS-1:0] inputs_before;

  assign #0.001 inputs_before = inputs;

  // Access pipeline
  logic [1:0]           burst_op = NONE;
  logic [ADDR_BITS-1:0] burst_addr;
  logic [1:0]           op_1 = NONE;
  logic [1:0]           op_2 = NONE;
  logic [ADDR_BITS-1:0] addr_1;
  logic [ADDR_BITS-1:0] addr_2;

  logic             drive = 1'b0;
  logic             valid = 1'b0;
  logic [WIDTH-1:0] dout;
  int               edge_number = 0;
  wire              driving = drive && oe_n === 1'b0;

  assign data = driving ? dout : {WIDTH{1'bz}};

  always @(posedge clk) begin
    logic [ADDR_BITS-1:0] s_addr;
    logic                 s_ce_n;
    logic                 s_we_n;
    logic                 s_adv_ld_n;
    logic [WIDTH-1:0]     s_data;
    logic [1:0]           op;

    {s_addr, s_ce_n, s_we_n, s_adv_ld_n, s_data} = inputs_before;

    // Check the control inputs
    if (check) begin
      if ($realtime - last_control_change < setup_margin)
        setup_margin = $realtime - last_control_change;
      if ($realtime - last_control_change < T_S)
        violation($sformatf("address or control setup %.3f ns", $realtime - last_control_change));
      if ($isunknown(s_adv_ld_n))
        violation("ADV_LD_N unknown at the clock edge");
      else if (!s_adv_ld_n && $isunknown(s_ce_n))
        violation("CE_N unknown at a load");
      else if (!s_adv_ld_n && !s_ce_n && ($isunknown(s_we_n) || $isunknown(s_addr)))
        violation($sformatf("WE_N or address unknown at a load (WE_N %b, address %h)", s_we_n, s_addr));
      if ($isunknown(oe_n))
        violation("OE_N unknown at the clock edge");
      else if (OE_ALWAYS_LOW != 0 && oe_n !== 1'b0)
        violation("OE_N not low");
      if (BURST_CONTINUE == 0 && s_adv_ld_n === 1'b1)
        violation("burst continue, which the controller does not use");
    end

    // Take the write data of the access loaded two edges ago
    write_edge = op_2 == WRITE;
    if (op_2 == WRITE) begin
      if (check && $realtime - last_data_change < setup_margin)
        setup_margin = $realtime - last_data_change;
      if (check && $realtime - last_data_change < T_S)
        violation($sformatf("write data setup %.3f ns at address %h", $realtime - last_data_change, addr_2));
      if (check && $isunknown(s_data))
        violation($sformatf("write data unknown at address %h: %h", addr_2, s_data));
      mem[addr_2] = s_data;
      wrote      = 1'b1;
      wrote_addr = addr_2;
      wrote_data = s_data;
      writes++;
    end else begin
      wrote = 1'b0;
    end

    // Drive the read data of the access loaded one edge ago, valid at the next edge
    edge_number++;
    if (op_1 == READ) begin
      reads++;
      drive_read(edge_number, mem[addr_1]);
    end else begin
      release_bus(edge_number);
    end

    // Decode a load or a burst continue
    if (s_adv_ld_n === 1'b0) begin
      if (s_ce_n === 1'b0 && s_we_n === 1'b1)
        op = READ;
      else if (s_ce_n === 1'b0 && s_we_n === 1'b0)
        op = WRITE;
      else
        op = NONE;
      burst_op   = op;
      burst_addr = s_addr;
    end else if (s_adv_ld_n === 1'b1 && burst_op != NONE) begin
      burst_addr = next_address(burst_addr);
      op = burst_op;
    end else begin
      op = NONE;
    end

    op_2      = op_1;
    addr_2    = addr_1;
    op_1      = op;
    addr_1    = burst_addr;
    last_edge = $realtime;
  end

  // Hold the old word until T_DOH and leave the bus unknown until T_CO. Each
  // edge forks its own events, because Verilator gives a delayed non-blocking
  // assignment that is issued again before it matures the newer value.
  task automatic drive_read(input int id, input logic [WIDTH-1:0] value);
    fork
      begin
        #(T_CLZ);
        if (edge_number == id) drive = 1'b1;
      end
      begin
        #(T_DOH);
        if (edge_number == id) {valid, dout} = {1'b0, {WIDTH{1'bx}}};
        #(T_CO - T_DOH);
        if (edge_number == id) {valid, dout} = {1'b1, value};
      end
    join_none
  endtask

  task automatic release_bus(input int id);
    fork
      begin
        #(T_DOH);
        if (edge_number == id) {valid, dout} = {1'b0, {WIDTH{1'bx}}};
        #(T_CHZ - T_DOH);
        if (edge_number == id) drive = 1'b0;
      end
    join_none
  endtask

  // Report a second driver wherever the bus settles away from the driven word
  always @(data or dout or driving) begin
    #0.01;
    if (check && driving && data !== dout)
      violation($sformatf("bus contention, driving %h, bus %h", dout, data));
  end

endmodule
