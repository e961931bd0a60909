#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/sdram/tb_cdc"
mkdir -p "$out"
verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --top-module tb_cdc \
  -Mdir "$out" "$@" "$root"/rtl/lib/*.sv "$here"/tb_cdc.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
"$out/Vtb_cdc" $PLUSARGS
