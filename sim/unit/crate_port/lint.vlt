`verilator_config

// Shared constants that this unit does not use
lint_off -rule UNUSEDPARAM -file "*/rtl/hub_pkg.sv"
