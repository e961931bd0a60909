#!/bin/bash
# Four-state run of the top level from reset in Icarus.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${TOP_BUILD:-$root/build/top}/xcheck
datdir=$(yosys-config --datdir)
export PYTHONPATH=$root/model
export TMPDIR=${TMPDIR:-/tmp}
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# The build shortens the SDRAM power-up wait from 200 us to 10 us and the
# bridge reset from 1 ms to 20 us (1,500 core clocks), so the run reaches a
# frame in about 1 ms of simulated time.
powerup_ps=10000000
bridge_clocks=1500

# VECTORS AND PLAN
case_file=$root/tests/cases/xcheck_h8.json
python3 -m alphard.vectors --case "$case_file" --out "$out" > "$out/model.log" 2>&1 &&
  cp "$out"/frame0/raw?.hex "$out"/ &&
  python3 "$here/scenario.py" plan "$case_file" "$out" >> "$out/model.log" 2>&1 \
  || { tail -5 "$out/model.log"; echo "xcheck: FAIL model vectors or plan"; exit 1; }

mapfile -t rtl < <(grep -v '^\s*#' "${TOP_FILES:-$root/rtl/files.f}" | grep -v '^\s*$' | sed "s|^|$root/|")

# Icarus does not parse every construct of the RTL (named assignment
# patterns, string parameters in expressions), so yosys elaborates it first.
# Only proc runs, so the design keeps its RTL registers and muxes, and the
# carry cells take their bodies from the yosys library. Purging the wire
# names that the bench does not probe leaves 246,000 of 613,000 assigns,
# which roughly halves the Icarus compile.
yosys -q -l "$out/yosys.log" -p "read_slang ${rtl[*]} --top alphard_top \
  -G SDRAM_POWERUP_PS=$powerup_ps -G BRIDGE_RESET_CLOCKS=$bridge_clocks; \
  read_verilog -overwrite -DNO_INCLUDES $datdir/ecp5/cells_sim.v; \
  hierarchy -top alphard_top; proc; flatten; \
  setattr -set keep 1 w:clk_core w:clk_sdram w:pll_locked w:usb_pll_locked; \
  opt_clean -purge; bwmuxmap; \
  write_verilog -noattr $out/alphard_top_rtl.v" > /dev/null \
  || { tail -20 "$out/yosys.log"; echo "xcheck: FAIL yosys elaboration"; exit 1; }

# The bench comes first, so its timescale also applies to the design and the
# cell bodies, which have none. The models set their own and come last.
iverilog -g2012 -o "$out/xcheck.vvp" -s tb_xcheck \
  -P tb_xcheck.SDRAM_POWERUP_PS=$powerup_ps -P tb_xcheck.BRIDGE_RESET_CLOCKS=$bridge_clocks \
  "$here/tb_xcheck.sv" "$out/alphard_top_rtl.v" "$root/rtl/lib/ecp5_pll.sv" "$root/rtl/lib/ecp5_cells.sv" \
  "$root/tests/models/sensor_model.sv" "$root/tests/models/i2c_device_model.sv" > "$out/iverilog.log" 2>&1 \
  || { cat "$out/iverilog.log"; echo "xcheck: FAIL iverilog"; exit 1; }
built=$(date +%s)

# RUN
(cd "$out" && timeout "${XCHECK_TIMEOUT:-8400}" vvp -n xcheck.vvp "$@" > xcheck.log 2>&1)
status=$?
grep -E ' = |FAIL|host:|sdram:' "$out/xcheck.log" | head -20
grep -E '^xcheck: [^[]' "$out/xcheck.log" | grep -v ' = '
echo "xcheck: build $((built - start)) s, run $(($(date +%s) - built)) s"
[ $status -eq 0 ] || { echo "xcheck: FAIL simulator exit $status"; exit 1; }
grep -q "^xcheck: PASS" "$out/xcheck.log"
