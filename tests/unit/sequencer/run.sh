#!/bin/bash
# Sequencer and sensor capture bench with three sensor models.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/control/sequencer
mkdir -p "$out"

PYTHONPATH=$root/model python3 "$here/gen.py" --out "$out"

verilator --binary --timing -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_sequencer -Mdir "$out/obj" -o Vtb_sequencer \
  "$root/rtl/alphard_pkg.sv" "$root"/rtl/lib/*.sv "$root/rtl/sensor_capture.sv" "$root/rtl/sequencer.sv" \
  "$root/tests/models/sensor_model.sv" "$here/tb_sequencer.sv" > "$out/build.log" 2>&1

cd "$out"
./obj/Vtb_sequencer +dir="$out"
