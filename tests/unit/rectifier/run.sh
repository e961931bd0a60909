#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=build/rectifier
rtl="rtl/alphard_pkg.sv rtl/rect_seed.sv rtl/rect_buffer.sv rtl/rectifier.sv"
export PYTHONPATH=model

# VECTORS
for case in smoke_h16 drop_h24 rect_strong; do
  python3 -m alphard.vectors --case tests/cases/$case.json --out $build/vectors/$case > /dev/null
done
python3 tests/unit/rectifier/reach_vectors.py --case tests/cases/rect_strong.json \
  --out $build/vectors/rect_strong_reach

# LINT AND BUILD
verilator --lint-only -Wall --top-module rectifier tests/unit/rectifier/lint.vlt $rtl > /dev/null
verilator --binary --timing -O2 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --timescale 1ns/1ps --top-module tb_rectifier \
  -Mdir $build/sim $rtl tests/unit/rectifier/tb_rectifier.sv > $build/verilator.log

# RUN
for set in smoke_h16 drop_h24 rect_strong rect_strong_reach; do
  $build/sim/Vtb_rectifier +vectors=$build/vectors/$set | grep -E "^(ERROR|rectifier:|[0-9]+ passed)"
done

# The check must reject a set with one expected pixel changed.
rm -rf $build/vectors/corrupt
cp -r $build/vectors/rect_strong $build/vectors/corrupt
python3 - $build/vectors/corrupt/rect1.hex <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().split()
k = next(i for i in range(len(lines) // 2, len(lines)) if int(lines[i], 16) >> 8)
lines[k] = f"{int(lines[k], 16) ^ 1:03x}"
open(path, "w").write("\n".join(lines) + "\n")
PY
if $build/sim/Vtb_rectifier +vectors=$build/vectors/corrupt > $build/corrupt.log 2>&1; then
  echo "FAIL: the testbench accepted a corrupted expected file"
  exit 1
fi
grep -m1 "^ERROR" $build/corrupt.log
echo "corrupted expected file rejected"
