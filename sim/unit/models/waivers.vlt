`verilator_config
// The contract package is shared by the whole design, so each testbench uses only part of it
lint_off -rule UNUSEDPARAM -file "*rtl/hub_pkg.sv"
