#!/bin/bash
# Top-level testbench: model vectors, a Verilator build per variant, one run and check per case.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${TOP_BUILD:-$root/build/top}
export PYTHONPATH=$root/model
export TMPDIR=${TMPDIR:-/tmp}

ci_cases=(top_smoke_h16 top_drop_h24 top_skew_h24 top_commit_h16 top_sdram_reset_h16 top_resets_h16
          top_reach_h48 top_ring_full_h16 top_schedule_h16 top_reset_pairs_h16 top_reset_edges_h16
          top_i2c_torn_h16 top_rejoin_h16 top_truncated_range_h24 top_dock_h16 top_dock_lost_h24
          top_rolled_range_h24 top_rearm_h16 top_board_reset_h8 top_output_enable_h8
          top_long_line_h12 top_powerup_reset_h8)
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
# Most cases run on the production design. A variant name joins parts by an
# underscore. A case that fills the frame ring names a smaller ring, whose part
# ringN takes a copy of rtl/sdram_ring.sv with the SLOTS default N, and a case
# at the 64-hypothesis build option takes the part nh64, a package copy with
# NUM_HYPOTHESES = 64. Verilator takes no defparam below the top level, so the
# copies stand in for one.
mapfile -t rtl < <(grep -v '^\s*#' "${TOP_FILES:-$root/rtl/files.f}" | grep -v '^\s*$' | sed "s|^|$root/|")
sources=("${rtl[@]}" "$root/tests/models/sensor_model.sv" "$root/tests/models/sdram_model.sv"
         "$root/tests/models/usb_host_model.sv" "$root/tests/models/i2c_device_model.sv" "$here/tb_top.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "top: FAIL missing $file"; exit 1; }
done
variants=$(for name in "${cases[@]}"; do cat "$out/$name/variant.txt"; done | sort -u)
[ -n "$variants" ] || { echo "top: FAIL no build variant in the plans"; exit 1; }
for variant in $variants; do
  variant_sources=("${sources[@]}")
  [ "$variant" = main ] && parts=() || IFS=_ read -ra parts <<< "$variant"
  for part in "${parts[@]}"; do
    case $part in
      ring[0-9]*)
        ring=$out/sdram_ring_$part.sv
        sed -E "s/^(\s*parameter int SLOTS\s*=\s*)[0-9]+/\1${part#ring}/" "$root/rtl/sdram_ring.sv" > "$ring"
        if cmp -s "$ring" "$root/rtl/sdram_ring.sv"; then
          echo "top: FAIL no SLOTS default to change in rtl/sdram_ring.sv"
          exit 1
        fi
        variant_sources=("${variant_sources[@]/#$root\/rtl\/sdram_ring.sv/$ring}") ;;
      nh[0-9]*)
        package=$("$root/scripts/hypothesis_package.sh" "${part#nh}" "$out/package_$part") || exit 1
        variant_sources=("${variant_sources[@]/#$root\/rtl\/alphard_pkg.sv/$package}") ;;
      *)
        echo "top: FAIL unknown build variant $variant"
        exit 1 ;;
    esac
  done
  # Verilator's -O3 inlines every module, which made the C++ a third larger and
  # the cases slower. -O1 compiles in a third of the CPU time of -Os and runs as fast.
  (
    verilator --binary --timing -j "${TOP_JOBS:-0}" -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ps/1ps -I"$root/rtl" ${TOP_VERILATOR_FLAGS:-} \
      --top-module tb_top -Mdir "$out/obj_$variant" -o Vtb_top "${variant_sources[@]}" > "$out/build_$variant.log" 2>&1
  ) &
done
for job in $(jobs -p); do wait "$job" || status=1; done
for variant in $variants; do
  if [ ! -x "$out/obj_$variant/Vtb_top" ]; then
    grep -m 20 -E '%Error' "$out/build_$variant.log"
    echo "top: FAIL Verilator build $variant (see $out/build_$variant.log)"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1
built=$(date +%s)
echo "top: vectors and build in $((built - start)) s"

# RUNS
# At most TOP_PARALLEL cases run at once, all of them by default.
for name in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "${TOP_PARALLEL:-${#cases[@]}}" ]; do wait -n; done
  (
    cd "$out/$name"
    rm -f sim.rc coverage.dat
    begin=$(date +%s)
    timeout "${TOP_TIMEOUT:-900}" "$out/obj_$(cat variant.txt)/Vtb_top" > sim.log 2>&1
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
