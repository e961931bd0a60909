#!/bin/bash
# Builds and runs the USB bridge testbench; exits nonzero on any failure.
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="$root/build/usb/tb"
here="$root/tests/unit/usb"
mkdir -p "$build"

sources=(
  "$root/rtl/lib/reset_sync.sv" "$root/rtl/lib/sync_bit.sv" "$root/rtl/lib/reset_handshake.sv" "$root/rtl/lib/gray_sync.sv"
  "$root/rtl/lib/async_fifo.sv" "$root/rtl/in_fifo.sv"
  "$root/rtl/usb_fifo.sv" "$root/rtl/usb_pads.sv" "$root/rtl/usb_link.sv"
  "${USB_CROSSING:-$root/rtl/reg_crossing.sv}" "$root/rtl/usb_bridge.sv" "$root/rtl/soft_reset.sv"
  "$root/rtl/lib/ecp5_cells.sv" "$root/rtl/lib/ecp5_pll.sv"
  "$root/tests/models/usb_host_model.sv"
  "$here/usb_tb_pkg.sv" "$here/stub_record_source.sv" "$here/stub_register_file.sv" "$here/tb_usb.sv"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "usb: missing $file"; echo "usb: 0 passed, 1 failed"; exit 1; }
done

verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module tb_usb -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "usb: 0 passed, 1 failed"; exit 1; }
"$build/obj/Vtb_usb"
