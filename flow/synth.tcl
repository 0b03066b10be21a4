# Yosys synthesis for the hub or one unit
yosys -import

set top $::env(TOP)
set out $::env(OUT)
set handle [open $::env(FILELIST)]
set files [split [string trim [read $handle]] "\n"]
close $handle

# Primitive black boxes come from the installed library and the slice cells'
# declarations, read as libraries so that only instantiated cells are
# elaborated.
set primitives [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
set slice_cells [file join [file dirname [info script]] ecp5_slice_cells.v]
read_slang --best-effort-hierarchy -v $primitives -v $slice_cells --top $top {*}$files
hierarchy -check -top $top

synth_ecp5 -top $top {*}$::env(SYNTH_OPTIONS) -json $out/$top.json

tee -q -o $out/utilization.txt stat
