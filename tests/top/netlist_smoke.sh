#!/bin/bash
# Smoke case of the full-rate testbench on the synthesized netlist.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${NETLIST_BUILD:-$root/build/netlist}
datdir=$(yosys-config --datdir) || { echo "netlist: FAIL yosys-config missing"; exit 1; }
export PYTHONPATH=$root/model
export TMPDIR=${TMPDIR:-/tmp}
name=${1:-netlist_smoke_h8}
mkdir -p "$out"
start=$(date +%s)

# SYNTHESIS
# The netlist is kept between runs and made again when any RTL file is newer.
mapfile -t rtl < <(grep -v '^\s*#' "$root/rtl/files.f" | grep -v '^\s*$' | sed "s|^|$root/|")
netlist=$out/alphard_top_netlist.v
stale=0
[ -f "$netlist" ] || stale=1
for file in "${rtl[@]}" "$root/rtl/files.f"; do
  [ -f "$netlist" ] && [ "$file" -nt "$netlist" ] && stale=1
done
if [ $stale = 1 ] || [ -n "${NETLIST_RESYNTH:-}" ]; then
  rm -f "$netlist"
  yosys -q -l "$out/yosys.log" -p "read_slang ${rtl[*]} --top alphard_top; \
    synth_ecp5 -nowidelut -top alphard_top; tee -q -o $out/stat.txt stat; \
    write_verilog -noattr $netlist.partial" > /dev/null \
    || { tail -20 "$out/yosys.log"; echo "netlist: FAIL synthesis"; exit 1; }
  mv "$netlist.partial" "$netlist"
fi
echo "netlist: synthesized in $(( $(date +%s) - start )) s"

# VECTORS
dir=$out/$name
rm -rf "$dir"
mkdir -p "$dir"
python3 "$root/tests/rate/rate.py" plan "$root/tests/cases/$name.json" "$dir" \
  || { echo "netlist: FAIL plan"; exit 1; }

# BUILD
# The cells take the bodies of the yosys ECP5 library where it has them, and
# the tristate buffers left on the I2C pins those of the yosys generic cells.
# That library declares the block RAM and the multiplier without a body, and
# Verilator rejects its I/O buffer, so the three models next to this script
# stand in for them. The PLL and the output DDR cell come from rtl/lib, whose
# flip-flop the yosys library overrides. Where two files define a cell,
# Verilator keeps the first, so the order matters.
sources=("$here/dp16kd.sv" "$here/trellis_io.sv" "$here/mult18x18d.sv"
         "$datdir/ecp5/cells_sim.v" "$datdir/simcells.v" "$root/rtl/lib/ecp5_pll.sv" "$root/rtl/lib/ecp5_cells.sv"
         "$netlist" "$root/tests/models/sdram_model.sv" "$root/tests/models/usb_host_model.sv"
         "$root/rtl/alphard_pkg.sv" "$here/rate_sensor.sv" "$here/tb_netlist.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "netlist: FAIL missing $file"; exit 1; }
done
built=$(date +%s)
# The netlist model is split into small functions and compiled with -O1,
# because one large function at the default -Os takes the C++ compiler
# longer than half an hour.
verilator --binary --timing -O3 -j "${NETLIST_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --output-split 20000 --output-split-cfuncs 2000 -CFLAGS -O1 -MAKEFLAGS OPT_FAST=-O1 \
  --timescale 1ps/1ps -I"$datdir/ecp5" --top-module tb_netlist -Mdir "$out/obj" -o Vtb_netlist \
  "${sources[@]}" > "$out/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$out/build.log"; echo "netlist: FAIL Verilator build"; exit 1; }
echo "netlist: built in $(( $(date +%s) - built )) s"

# RUN AND CHECK
run=$(date +%s)
(cd "$dir" && timeout "${NETLIST_TIMEOUT:-7200}" "$out/obj/Vtb_netlist" > sim.log 2>&1)
rc=$?
echo "netlist: simulated in $(( $(date +%s) - run )) s, exit $rc"
[ $rc -eq 0 ] || { tail -5 "$dir/sim.log"; echo "netlist: FAIL simulation"; exit 1; }
python3 "$root/tests/rate/rate.py" check --netlist "$root/tests/cases/$name.json" "$dir"
