# Build and test flow of the trinocular depth engine.
# `make test` is what CI runs. `make release` runs the full-size results.

PYTHON   ?= /usr/bin/python3
BUILD    ?= build
export TMPDIR ?= /tmp
export PYTHONPATH := $(CURDIR)/model
export PYTHON

RTL      := $(shell grep -v '^\s*\#' rtl/files.f)
TOP      := alphard_top
DEVICE   := --85k --package CABGA554 --speed 7
LPF      := constraints/alphard.lpf
SEED     ?= 3
UNITS    := $(sort $(notdir $(wildcard tests/unit/*)))

.PHONY: test lint lint-70 lint-64 model-test pins-check unit tb synth pack pnr seeds sta release-sta hold-eco offline-tests release accuracy accuracy-64 mutants ooc clean rates netlist-smoke coverage xcheck

# The independent checks run side by side, and packing starts once synthesis is done.
test:
	$(MAKE) -j10 --output-sync=target tb mutants unit synth pack lint model-test pins-check
	@echo "make test: all checks passed"

# LINT
# The product carries 70 hypotheses. The 64-hypothesis build option is linted
# from a package copy, so that it keeps compiling.
lint: lint-70 lint-64

lint-70:
	verilator --lint-only -Wall --top-module $(TOP) rtl/lint.vlt $(RTL)

lint-64:
	@echo " $(RTL) " | grep -q ' rtl/alphard_pkg.sv ' || { echo "lint-64: FAIL rtl/files.f names no rtl/alphard_pkg.sv"; exit 1; }
	scripts/hypothesis_package.sh 64 $(BUILD)/lint64 > /dev/null
	verilator --lint-only -Wall --top-module $(TOP) rtl/lint.vlt \
	  $(patsubst rtl/alphard_pkg.sv,$(BUILD)/lint64/alphard_pkg.sv,$(RTL))

# MODEL AND PIN PLAN
model-test:
	$(PYTHON) -m pytest -q model/tests tests/pins tests/sta

pins-check:
	$(PYTHON) scripts/pinplan.py --check

# UNIT BENCHES
unit:
	@mkdir -p $(BUILD)/logs; \
	for u in $(UNITS); do \
	  (tests/unit/$$u/run.sh > $(BUILD)/logs/unit_$$u.log 2>&1; echo $$? > $(BUILD)/logs/unit_$$u.rc) & \
	done; wait; status=0; \
	for u in $(UNITS); do \
	  echo "== unit $$u"; tail -4 $(BUILD)/logs/unit_$$u.log; \
	  [ "$$(cat $(BUILD)/logs/unit_$$u.rc 2>/dev/null)" = 0 ] || { echo "unit $$u FAILED"; status=1; }; \
	done; exit $$status

# TOP-LEVEL TESTBENCH
tb:
	tests/top/run.sh

# SYNTHESIS AND PACKING
# HOLD_PAIRS names a list of register pairs (scripts/hold_band.py --pairs)
# whose links get hold buffers beside the block RAM data inputs.
HOLD_PAIRS ?=

$(BUILD)/synth/$(TOP).json: $(RTL) rtl/files.f scripts/hold_buffers.py $(HOLD_PAIRS)
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -p 'read_slang $(RTL) --top $(TOP); synth_ecp5 -nowidelut -top $(TOP) -json $(BUILD)/synth/mapped.json; tee -o $(BUILD)/synth/stat.txt stat'
	$(PYTHON) scripts/hold_buffers.py $(BUILD)/synth/mapped.json $@ $(if $(HOLD_PAIRS),--pairs $(HOLD_PAIRS))

synth: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/synth_check.py $(BUILD)/synth/stat.txt

pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --write $(BUILD)/synth/packed.json -l $(BUILD)/synth/pack.log
	$(PYTHON) scripts/log_check.py $(BUILD)/synth/pack.log
	$(PYTHON) scripts/unit_area.py $(BUILD)/synth/packed.json > $(BUILD)/synth/area.txt
	head -12 $(BUILD)/synth/area.txt

# PLACE AND ROUTE (full size, outside CI)
pnr: $(BUILD)/synth/$(TOP).json
	scripts/pnr.sh $(SEED)

seeds: $(BUILD)/synth/$(TOP).json
	scripts/pnr.sh 1 & scripts/pnr.sh 2 & scripts/pnr.sh 3 & scripts/pnr.sh 4 & wait
	SEED=$(SEED) $(PYTHON) scripts/pnr_summary.py $(BUILD)/pnr runs/pnr/latest.md

# HOLD, CROSSINGS AND INTERFACE BUDGETS OF A ROUTED RUN (outside CI)
# make sta PNR=build/pnr/seed1 checks one place-and-route folder and keeps
# its reports in build/sta/<folder name>.
PNR      ?= $(BUILD)/pnr/seed$(SEED)
STA_OUT  ?= $(BUILD)/sta/$(notdir $(PNR))

sta:
	@mkdir -p $(STA_OUT); status=0; \
	$(PYTHON) scripts/sta_hold.py $(PNR)/routed.json $(PNR)/routed.sdf --lpf $(LPF) \
	  --json $(STA_OUT)/hold.json > $(STA_OUT)/hold.txt 2>&1 || status=1; \
	echo "hold:      $$(tail -n 1 $(STA_OUT)/hold.txt)"; \
	$(PYTHON) scripts/cdc_report.py $(PNR)/routed.json $(PNR)/routed.sdf rtl --table doc/clocks.rst --lpf $(LPF) \
	  --json $(STA_OUT)/cdc.json > $(STA_OUT)/cdc.txt 2>&1 || status=1; \
	echo "crossings: $$(tail -n 1 $(STA_OUT)/cdc.txt)"; \
	$(PYTHON) scripts/io_budget.py $(PNR)/routed.json $(PNR)/routed.sdf --lpf $(LPF) --ports \
	  --json $(STA_OUT)/io.json > $(STA_OUT)/io.txt 2>&1 || status=1; \
	echo "budgets:   $$(tail -n 1 $(STA_OUT)/io.txt)"; \
	echo "reports in $(STA_OUT)"; exit $$status

# The release checks the committed seed and the first other closing seed that passes,
# in PNR_ROOT (the runs with hold buffers in a release).
PNR_ROOT ?= $(BUILD)/pnr
STA_ROOT ?= $(BUILD)/sta

release-sta:
	@set -- $$(cat $(PNR_ROOT)/closing.txt 2>/dev/null); \
	[ $$# -ge 2 ] || { echo "release-sta: FAIL no committed and other closing seed in $(PNR_ROOT)/closing.txt"; exit 1; }; \
	committed=$$1; shift; \
	$(MAKE) --no-print-directory sta PNR=$(PNR_ROOT)/$$committed STA_OUT=$(STA_ROOT)/$$committed || exit 1; \
	for seed in "$$@"; do \
	  $(MAKE) --no-print-directory sta PNR=$(PNR_ROOT)/$$seed STA_OUT=$(STA_ROOT)/$$seed \
	    && { echo "release-sta: PASS on $$committed and $$seed"; exit 0; }; \
	done; echo "release-sta: FAIL no other closing seed passes"; exit 1

# HOLD BUFFERS AFTER PLACEMENT (outside CI)
# Every closing seed is placed and routed again with the same netlist and
# seed, so with the same placement, and buffers on the links that its hold
# report finds short (scripts/hold_eco.py, guided mode). The runs go to
# build/pnr-eco and their checks to build/sta-eco.
hold-eco:
	@set -- $$(cat $(BUILD)/pnr/closing.txt 2>/dev/null); \
	[ $$# -ge 1 ] || { echo "hold-eco: FAIL no closing seed in $(BUILD)/pnr/closing.txt"; exit 1; }; \
	for seed in "$$@"; do \
	  rm -f $(BUILD)/sta/$$seed/hold.json; \
	  $(MAKE) --no-print-directory sta PNR=$(BUILD)/pnr/$$seed; \
	  [ -s $(BUILD)/sta/$$seed/hold.json ] || { echo "hold-eco: FAIL no hold report of $$seed"; exit 1; }; \
	done; \
	for seed in "$$@"; do \
	  HOLD_ECO=1 HOLD_ECO_GUIDE=$(BUILD)/sta/$$seed/hold.json scripts/pnr.sh $${seed#seed} & \
	done; wait; \
	SEED=$(SEED) $(PYTHON) scripts/pnr_summary.py $(BUILD)/pnr-eco runs/pnr/latest-eco.md

# Tools that the flow no longer runs (hold band sizing, register-pair
# buffers, the model-based hold buffers), with their tests (outside CI)
offline-tests:
	$(PYTHON) -m pytest -q tests/offline

# The proof scenes, the docking scenes included, at the product's 70 hypotheses,
# and the scenes that fit the 64-hypothesis build option
accuracy:
	$(PYTHON) -m alphard.accuracy --out $(BUILD)/accuracy

accuracy-64:
	$(PYTHON) -m alphard.accuracy --hypotheses 64 --out $(BUILD)/accuracy-64

mutants:
	$(PYTHON) scripts/mutants.py --table tests/mutants.tsv

# FULL-RATE RUNS AND NETLIST SMOKE (full size, outside CI)
rates:
	tests/rate/run.sh $(RATE_CASES)

netlist-smoke:
	tests/top/netlist_smoke.sh

# COVERAGE AND FOUR-STATE RUN (outside CI)
coverage:
	tests/top/coverage.sh

xcheck:
	tests/top/xcheck.sh

# The release leaves out the full-height ring fill (rate_ring_h480), a chain of
# five saved processes of up to three hours each; `make rates` runs it beside
# the other cases.
# It synthesizes once, runs the independent results side by side, routes
# the closing seeds again with hold buffers when every seed has finished,
# and checks those runs.
RELEASE_CASES := rate_full_h480 rate_stall_h8 rate_stall_h480

release:
	$(MAKE) $(BUILD)/synth/$(TOP).json
	$(MAKE) -j8 --output-sync=target test seeds accuracy rates netlist-smoke coverage xcheck RATE_CASES="$(RELEASE_CASES)"
	$(MAKE) hold-eco
	$(MAKE) release-sta PNR_ROOT=$(BUILD)/pnr-eco STA_ROOT=$(BUILD)/sta-eco
	@echo "make release: every target passed"

clean:
	rm -rf $(BUILD)/*
