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
