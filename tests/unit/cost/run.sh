#!/bin/sh
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/cost
RTL=$ROOT/rtl
CASES="$ROOT/tests/cases/smoke_h16 $ROOT/tests/cases/drop_h24
       $ROOT/tests/cases/cost_unit_step_h12
       $ROOT/tests/cases/cost_third_step_h12
       $ROOT/tests/cases/cost_small_step_h12
       $ROOT/tests/cases/cost_collision_h12
       $ROOT/tests/cases/cost_partner_wait_h12"
CASES_70="$ROOT/tests/cases/cost_nh70_h12"
# sgm_chain.sv carries the simulation bodies of the CCU2C and LUT4 cells
UNIT="sgm_pkg.sv sgm_chain.sv cost_pkg.sv cost_chain.sv cost_rows.sv cost_plan.sv cost_sad.sv cost_parabola.sv pair_cost.sv cost_volume.sv"
mkdir -p "$BUILD"

# every case at the package's 70 hypotheses and at the 64-hypothesis build option
for case in $CASES $CASES_70; do
  PYTHONPATH=$ROOT/model python3 -m alphard.vectors --case "$case.json" \
    --out "$BUILD/vectors/$(basename "$case")" > /dev/null
done
for case in $CASES; do
  PYTHONPATH=$ROOT/model python3 -m alphard.vectors --case "$case.json" --hypotheses 64 \
    --out "$BUILD/vectors64/$(basename "$case")" > /dev/null
done
PACKAGE_64=$("$ROOT/scripts/hypothesis_package.sh" 64 "$BUILD/pkg64")

build() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 -CFLAGS -O1 \
    --top-module tb_cost_volume -Mdir "$BUILD/$1" -o Vtb "$2" \
    $(for f in $UNIT; do echo "$RTL/$f"; done) "$ROOT/tests/unit/cost/tb_cost_volume.sv" \
    > "$BUILD/$1.log" 2>&1 || { tail -20 "$BUILD/$1.log"; exit 1; }
}
build sim70 "$RTL/alphard_pkg.sv"
build sim64 "$PACKAGE_64"

run() {
  log="$BUILD/$(basename "$3")_$1.log"
  if "$BUILD/$1/Vtb" "+vectors=$BUILD/$2/$(basename "$3")" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    grep -E '^(row write holds|reference writes|PASS)' "$log" | sed "s/^/$1 /"
  else
    grep -E 'FAIL|MISMATCH|h=' "$log" | head -20
    echo "FAIL $(basename "$3") on $1"
    status=1
  fi
}

status=0
for case in $CASES $CASES_70; do run sim70 vectors "$case"; done
for case in $CASES; do run sim64 vectors64 "$case"; done
exit $status
