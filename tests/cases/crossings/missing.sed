# The crossing FIFO of the list is gone
# expect: listed crossing words is not in the netlist
/^  async_fifo/,/rd_count(count));/d
s/^  wire full, empty;/  assign result = data;/
