`verilator_config

// Primitive black boxes are read from the installed Yosys library
lint_off -file "*/ecp5/cells_bb.v"
// Slice cell declarations have no bodies
lint_off -file "*/ecp5_slice_cells.v"

// Package constants are shared by units that are not all built
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"

// The host port builds its receive reset from the ahead and set outputs
lint_off -rule PINCONNECTEMPTY -file "*/hub_top.sv" -match "*rst_rgmii_rx*"
