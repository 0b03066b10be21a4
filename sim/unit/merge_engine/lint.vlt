`verilator_config
// hub_pkg holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*/hub_pkg.sv"
