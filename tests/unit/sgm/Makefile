ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/sgm
PACKAGE ?= $(ROOT)/rtl/alphard_pkg.sv
RTL     := $(PACKAGE) $(wildcard $(ROOT)/rtl/sgm*.sv)
export PYTHONPATH := $(ROOT)/model
export TMPDIR := /tmp

.PHONY: all vectors sim cells lint ooc clean

all: sim cells

vectors:
	python3 gen.py --out $(BUILD)/vectors --package $(PACKAGE)

$(BUILD)/obj/Vsgm_tb: $(RTL) sgm_tb.sv
	verilator --binary --timing -O2 --build-jobs 4 --top-module sgm_tb -Mdir $(BUILD)/obj $(RTL) sgm_tb.sv

sim: vectors $(BUILD)/obj/Vsgm_tb
	$(BUILD)/obj/Vsgm_tb +vectors=$(BUILD)/vectors

# The select-and-add carry cells are instantiated by hand, so their netlist is simulated
cells:
	mkdir -p $(BUILD)/cells
	yosys -q -p 'read_slang $(ROOT)/rtl/sgm_select_add.sv --top sgm_select_add; synth_ecp5 -nowidelut -top sgm_select_add; write_verilog -noattr $(BUILD)/cells/select_add.v'
	printf '`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' > $(BUILD)/cells/library.v
	iverilog -g2012 -I $(shell yosys-config --datdir)/ecp5 -o $(BUILD)/cells/select_add.vvp \
		select_add_tb.sv $(BUILD)/cells/select_add.v $(BUILD)/cells/library.v
	vvp -n $(BUILD)/cells/select_add.vvp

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
