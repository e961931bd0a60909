#!/bin/bash
# Top-level testbench: model vectors, one Verilator build, one run and check per case.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${TOP_BUILD:-$root/build/top}
export PYTHONPATH=$root/model
export TMPDIR=${TMPDIR:-/tmp}

ci_cases=(top_smoke_h16 top_drop_h24 top_skew_h24 top_commit_h16 top_sdram_reset_h16 top_resets_h16)
if [ $# -gt 0 ]; then cases=("$@"); else cases=("${ci_cases[@]}"); fi
mkdir -p "$out"
start=$(date +%s)
status=0

# VECTORS AND PLANS
for name in "${cases[@]}"; do
  (
    set -e
    case_file=$root/tests/cases/$name.json
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    python3 -m alphard.vectors --case "$case_file" --out "$dir" > "$dir/model.log" 2>&1
    if [ -d "$dir/frame0" ]; then cp "$dir"/frame0/raw?.hex "$dir"/; fi
    python3 "$here/scenario.py" plan "$case_file" "$dir" >> "$dir/model.log" 2>&1
  ) &
done
for job in $(jobs -p); do wait "$job" || status=1; done
for name in "${cases[@]}"; do
  if [ ! -f "$out/$name/plan.txt" ]; then
    echo "$name: FAIL model vectors or plan (see $out/$name/model.log)"
    tail -5 "$out/$name/model.log" 2>/dev/null
    status=1
  fi
done
[ $status -eq 0 ] || { echo "top: vectors failed"; exit 1; }

# BUILD
mapfile -t rtl < <(grep -v '^\s*#' "${TOP_FILES:-$root/rtl/files.f}" | grep -v '^\s*$' | sed "s|^|$root/|")
sources=("${rtl[@]}" "$root/tests/models/sensor_model.sv"
         "$root/tests/models/sdram_model.sv" "$root/tests/models/usb_host_model.sv" "$here/tb_top.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "top: FAIL missing $file"; exit 1; }
done
if ! verilator --binary --timing -O3 -j 0 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ps/1ps -I"$root/rtl" ${TOP_VERILATOR_FLAGS:-} \
    --top-module tb_top -Mdir "$out/obj" -o Vtb_top "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -m 20 -E '%Error' "$out/build.log"
  echo "top: FAIL Verilator build (see $out/build.log)"
  exit 1
fi
built=$(date +%s)
echo "top: vectors and build in $((built - start)) s"

# RUNS
for name in "${cases[@]}"; do
  (
    cd "$out/$name"
    begin=$(date +%s)
    timeout "${TOP_TIMEOUT:-900}" "$out/obj/Vtb_top" > sim.log 2>&1
    echo $? > sim.rc
    echo $(( $(date +%s) - begin )) > sim.seconds
  ) &
done
wait

# CHECKS
for name in "${cases[@]}"; do
  dir=$out/$name
  rc=$(cat "$dir/sim.rc")
  if [ "$rc" != 0 ]; then
    echo "$name: FAIL simulation exit $rc after $(cat "$dir/sim.seconds") s"
    grep -m 5 -iE 'fatal|error|fail' "$dir/sim.log"
    status=1
    continue
  fi
  python3 "$here/scenario.py" check "$root/tests/cases/$name.json" "$dir" || status=1
  echo "$name: simulated in $(cat "$dir/sim.seconds") s"
done

echo "top: $((${#cases[@]})) cases in $(( $(date +%s) - start )) s, $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
