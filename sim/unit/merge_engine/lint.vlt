`verilator_config
// hub_pkg holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*/hub_pkg.sv"

// Slice cell declarations have no bodies
lint_off -file "*/ecp5_slice_cells.v"
