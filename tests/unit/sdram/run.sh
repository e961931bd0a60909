#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/sdram/tb_sdram"
mkdir -p "$out"
verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sdram \
  -Mdir "$out" "$@" \
  "$root"/rtl/lib/*.sv "$root"/rtl/row_fifo.sv "$root"/rtl/sdram_ctrl.sv "$root"/rtl/frame_ring.sv \
  "$root"/rtl/sdram_phy.sv "$root"/rtl/in_fifo.sv "$root"/rtl/sdram_ring.sv \
  "$root"/tests/models/sdram_model.sv "$here"/tb_sdram.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
"$out/Vtb_sdram" $PLUSARGS

# FOUR-STATE POWER-UP
# The controller alone in Icarus, every register unknown at the start and a
# wait of 2,000 clocks (16 us), so an unknown power-up flag shows.
powerup="$root/build/sdram/powerup"
mkdir -p "$powerup"
yosys -q -l "$powerup/yosys.log" -p "read_slang $root/rtl/sdram_ctrl.sv --top sdram_ctrl -G T_POWERUP_PS=16000000; \
  proc; opt_clean; setattr -unset init w:*; write_verilog -noattr $powerup/sdram_ctrl_rtl.v" > /dev/null \
  || { tail -20 "$powerup/yosys.log"; echo "tb_powerup: FAIL yosys elaboration"; exit 1; }
iverilog -g2012 -o "$powerup/tb_powerup.vvp" -s tb_powerup "$here/tb_powerup.sv" "$powerup/sdram_ctrl_rtl.v" \
  > "$powerup/iverilog.log" 2>&1 || { cat "$powerup/iverilog.log"; echo "tb_powerup: FAIL iverilog"; exit 1; }
vvp -n "$powerup/tb_powerup.vvp" > "$powerup/run.log" 2>&1 || true
cat "$powerup/run.log"
grep -q "tb_powerup: PASS" "$powerup/run.log"
