`verilator_config
// Shared sizes that some units do not use
lint_off -rule UNUSEDPARAM -file "*/alphard_pkg.sv"
// Simulation models of the device primitives keep the primitives' full port lists
lint_off -file "*tests/models/ecp5_prims.sv"
lint_off -rule ZERODLY -file "*tests/models/ecp5_prims.sv"
// Unused PLL outputs are left open by name
lint_off -rule PINCONNECTEMPTY -file "*rtl/alphard_top.sv"
