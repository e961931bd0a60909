ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/sgm
PACKAGE ?= $(ROOT)/rtl/alphard_pkg.sv
RTL     := $(PACKAGE) $(ROOT)/rtl/sgm_pkg.sv $(filter-out %/sgm_pkg.sv,$(wildcard $(ROOT)/rtl/sgm*.sv))
export PYTHONPATH := $(ROOT)/model
export TMPDIR := /tmp

.PHONY: all vectors sim cells lint ooc clean

all: sim cells

vectors:
	python3 gen.py --out $(BUILD)/vectors --package $(PACKAGE)

$(BUILD)/obj/Vsgm_tb: $(RTL) sgm_tb.sv
	verilator --binary --timing -O2 --build-jobs 2 --top-module sgm_tb -Mdir $(BUILD)/obj $(RTL) sgm_tb.sv

sim: vectors $(BUILD)/obj/Vsgm_tb
	$(BUILD)/obj/Vsgm_tb +vectors=$(BUILD)/vectors

# The carry chains are built from hand-placed cells, so a chain with every segment kind is checked
# once in simulation and once as a synthesized netlist with the library's cell model
CHAIN := $(ROOT)/rtl/sgm_pkg.sv $(ROOT)/rtl/sgm_chain.sv chain_check.sv

cells:
	mkdir -p $(BUILD)/cells
	verilator --binary --top-module chain_tb -Mdir $(BUILD)/cells/obj $(CHAIN) chain_tb.sv
	$(BUILD)/cells/obj/Vchain_tb
	yosys -q -p 'read_slang $(CHAIN) --top chain_check; synth_ecp5 -nowidelut -top chain_check; write_verilog -noattr $(BUILD)/cells/chain.v'
	printf '`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' > $(BUILD)/cells/library.v
	iverilog -g2012 -I $(shell yosys-config --datdir)/ecp5 -o $(BUILD)/cells/chain.vvp \
		chain_tb.sv $(BUILD)/cells/chain.v $(BUILD)/cells/library.v
	vvp -n $(BUILD)/cells/chain.vvp

# Package parameters that this unit does not use are waived
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module sgm $(RTL)

ooc:
	mkdir -p $(BUILD)/ooc
	cd $(BUILD)/ooc && yosys -q -l synth.log -p 'read_slang $(RTL) --top sgm; synth_ecp5 -nowidelut -top sgm -json sgm.json; stat'
	cd $(BUILD)/ooc && nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json sgm.json \
		--freq 100 --placer static --report sgm_report.json --timing-allow-fail -l pnr.log

clean:
	rm -rf $(BUILD)/obj $(BUILD)/vectors $(BUILD)/cells
