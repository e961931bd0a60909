#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/cdc/tb_cdc"
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_cdc \
  -Mdir "$out" "$@" "$root"/rtl/lib/*.sv "$here"/tb_cdc.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
for seed in ${SEEDS:-1 2 3 4}; do
  echo "seed $seed"
  "$out/Vtb_cdc" +verilator+seed+$seed $PLUSARGS
done
