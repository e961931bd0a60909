`verilator_config
// Shared sizes that some units do not use
lint_off -rule UNUSEDPARAM -file "*/alphard_pkg.sv"
// The PLL model keeps the cell's full port list and uses delays
lint_off -file "*rtl/lib/ecp5_pll.sv"
lint_off -rule ZERODLY -file "*rtl/lib/ecp5_pll.sv"
// Unused PLL outputs are left open by name
lint_off -rule PINCONNECTEMPTY -file "*rtl/alphard_top.sv"
// The frame writer takes the core reset as data through a level synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/lib/reset_copy.sv"
