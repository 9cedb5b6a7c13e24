// Pending-write log, render side read offset

module host_log_render (
  input  wire [9:0]  apply_base,
  input  wire [9:0]  apply_count,
  input  wire [8:0]  log_raddr,

  output wire [9:0]  log_count,
  output wire [9:0]  ram_raddr
);

  // Read the swap's own entries, which the walker keeps through a soft reset
  assign log_count = apply_count;
  assign ram_raddr = apply_base + {1'b0, log_raddr};

endmodule
