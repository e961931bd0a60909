#!/bin/bash
# Register file bench with the sensor I2C masters.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/control/regfile
mkdir -p "$out"

verilator --binary --timing -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_regfile -Mdir "$out/obj" -o Vtb_regfile \
  "$root/rtl/alphard_pkg.sv" "$root"/rtl/lib/*.sv "$root/rtl/regfile.sv" "$root/rtl/i2c_master.sv" \
  "$here/tb_regfile.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/Vtb_regfile"
