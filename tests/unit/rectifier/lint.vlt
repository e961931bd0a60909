`verilator_config
// The shared package holds the sizes of every unit, so most are unused here.
lint_off -rule UNUSEDPARAM -file "*/alphard_pkg.sv"
