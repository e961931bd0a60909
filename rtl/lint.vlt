`verilator_config
// Shared sizes that some units do not use
lint_off -rule UNUSEDPARAM -file "*/alphard_pkg.sv"
