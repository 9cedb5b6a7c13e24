# Pilcomayo synthesis by unit

yosys -import

set out $::env(OUT)

# Read the design as the full synthesis does
set primitives [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
read_slang -DSYNTHESIS --best-effort-hierarchy --top pilcomayo_top -G LINES=480 -v $primitives -v flow/ecp5_io_cells.v {*}$::env(RTL_FILES)

# Keep the hierarchy so that every unit keeps its own cells
synth_ecp5 -top pilcomayo_top -nowidelut -noflatten

# Record the cells of every module, one line each
tee -q -o $out/units.txt stat
write_json $out/units.json
