#!/bin/bash
# Smoke case of the top-level testbench on the synthesized netlist.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/top/netlist
datdir=$(yosys-config --datdir)
export PYTHONPATH=$root/model
export TMPDIR=${TMPDIR:-/tmp}
name=${1:-top_smoke_h16}
mkdir -p "$out"
start=$(date +%s)

# SYNTHESIS
mapfile -t rtl < <(grep -v '^\s*#' "${TOP_FILES:-$root/rtl/files.f}" | grep -v '^\s*$' | sed "s|^|$root/|")
if [ ! -f "$out/alphard_top_netlist.v" ] || [ -n "${NETLIST_RESYNTH:-}" ]; then
  yosys -q -l "$out/yosys.log" -p "read_slang ${rtl[*]} --top alphard_top; \
    synth_ecp5 -nowidelut -top alphard_top; tee -q -o $out/stat.txt stat; \
    write_verilog -noattr $out/alphard_top_netlist.v" > /dev/null \
    || { tail -20 "$out/yosys.log"; echo "netlist: FAIL synthesis"; exit 1; }
fi
echo "netlist: synthesized in $(( $(date +%s) - start )) s"

# VECTORS
dir=$out/$name
rm -rf "$dir"
mkdir -p "$dir"
python3 -m alphard.vectors --case "$root/tests/cases/$name.json" --out "$dir" > "$dir/model.log" 2>&1 \
  || { tail -5 "$dir/model.log"; echo "netlist: FAIL model vectors"; exit 1; }
if [ -d "$dir/frame0" ]; then cp "$dir"/frame0/raw?.hex "$dir"/; fi
python3 "$here/scenario.py" plan "$root/tests/cases/$name.json" "$dir" \
  || { echo "netlist: FAIL plan"; exit 1; }

# BUILD
# The cells take the bodies of the yosys ECP5 library where it has them, and
# the tristate buffers left on the I2C pins that of the yosys generic cells.
# The PLL and the output DDR cell have none there, so they come from rtl/lib,
# whose other cell bodies the yosys library overrides. The multipliers get
# the combinational model next to this script, and the I/O buffers a plain
# tristate model, because Verilator does not accept the library's. Where two
# files define a cell, Verilator keeps the first, so the order matters.
built=$(date +%s)
# The netlist model is split into small functions and compiled with -O1,
# because one large function at the default -Os takes the C++ compiler
# longer than half an hour.
verilator --binary --timing -O3 -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --output-split 20000 --output-split-cfuncs 2000 -CFLAGS -O1 -MAKEFLAGS OPT_FAST=-O1 \
  --timescale 1ps/1ps -DNETLIST -I"$datdir/ecp5" --top-module tb_top -Mdir "$out/obj" -o Vtb_top \
  "$here/trellis_io.sv" "$here/mult18x18d.sv" \
  "$datdir/ecp5/cells_sim.v" "$datdir/simcells.v" "$root/rtl/lib/ecp5_pll.sv" "$root/rtl/lib/ecp5_cells.sv" \
  "$out/alphard_top_netlist.v" \
  "$root/tests/models/sensor_model.sv" "$root/tests/models/sdram_model.sv" \
  "$root/tests/models/usb_host_model.sv" "$here/tb_top.sv" > "$out/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$out/build.log"; echo "netlist: FAIL Verilator build"; exit 1; }
echo "netlist: built in $(( $(date +%s) - built )) s"

# RUN AND CHECK
run=$(date +%s)
(cd "$dir" && timeout "${NETLIST_TIMEOUT:-7200}" "$out/obj/Vtb_top" > sim.log 2>&1)
rc=$?
echo "netlist: simulated in $(( $(date +%s) - run )) s, exit $rc"
[ $rc -eq 0 ] || { tail -5 "$dir/sim.log"; echo "netlist: FAIL simulation"; exit 1; }
python3 "$here/scenario.py" check "$root/tests/cases/$name.json" "$dir"
