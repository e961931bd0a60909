#!/bin/bash
# Four-state run of the top level from reset in Icarus.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/top/xcheck
datdir=$(yosys-config --datdir)
export TMPDIR=${TMPDIR:-/tmp}
mkdir -p "$out"

mapfile -t rtl < <(grep -v '^\s*#' "${TOP_FILES:-$root/rtl/files.f}" | grep -v '^\s*$' | sed "s|^|$root/|")

# Icarus does not parse every construct of the RTL (named assignment
# patterns, string parameters in expressions), so yosys elaborates it first.
# Only proc runs, so the design keeps its RTL registers and muxes, and the
# carry cells take their bodies from the yosys library.
yosys -q -l "$out/yosys.log" -p "read_slang ${rtl[*]} --top alphard_top; \
  read_verilog -overwrite -DNO_INCLUDES $datdir/ecp5/cells_sim.v; \
  hierarchy -top alphard_top; proc; flatten; opt_clean; bwmuxmap; \
  write_verilog -noattr $out/alphard_top_rtl.v" > /dev/null \
  || { tail -20 "$out/yosys.log"; echo "xcheck: FAIL yosys elaboration"; exit 1; }

# The bench comes first, so its timescale also applies to the cell bodies.
iverilog -g2012 -o "$out/xcheck.vvp" -s tb_xcheck "$here/tb_xcheck.sv" "$out/alphard_top_rtl.v" \
  "$root/rtl/lib/ecp5_pll.sv" "$root/rtl/lib/ecp5_cells.sv" > "$out/iverilog.log" 2>&1 \
  || { cat "$out/iverilog.log"; echo "xcheck: FAIL iverilog"; exit 1; }

vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
tail -3 "$out/xcheck.log"
grep -q "xcheck: PASS" "$out/xcheck.log"
