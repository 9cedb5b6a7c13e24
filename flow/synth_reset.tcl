# Pilcomayo netlist for the reset check

yosys -import

set out $::env(OUT)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "pilcomayo_top"}]

# Read the design as the main synthesis does
set primitives [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
read_slang -DSYNTHESIS --top $top -v $primitives -v flow/ecp5_io_cells.v {*}$::env(RTL_FILES)

# Flatten to generic cells and stop before any mapping, so every flop is still
# one $adff, $dffsr or $aldff cell with its asynchronous pins named. The
# yosys proc command is called by name, because Tcl has a proc of its own.
hierarchy -top $top
yosys proc
flatten
opt_clean
write_json $out/$top.json
tee -q -o $out/$top.stat.txt stat
