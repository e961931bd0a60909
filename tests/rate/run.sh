#!/bin/bash
# Full-rate runs: model vectors from the cache, one Verilator build, one run and check per case.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${RATE_BUILD:-$root/build/rate}
export PYTHONPATH=$root/model
export TMPDIR=${TMPDIR:-/tmp}

if [ $# -gt 0 ]; then cases=("$@"); else cases=(rate_full_h480 rate_stall_h8 rate_stall_h480 rate_ring_h480); fi
mkdir -p "$out"
start=$(date +%s)
status=0

# VECTORS AND PLANS
for name in "${cases[@]}"; do
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  python3 "$here/rate.py" plan "$root/tests/cases/$name.json" "$dir" || { echo "$name: FAIL plan"; exit 1; }
done

# BUILD
# The model is kept while no source is newer, so long cases can run in
# separate calls.
# The PLL's simulation body in rtl/lib makes its clocks with delays, so the
# bench takes its own cell, whose clocks come from the C++ main loop.
mapfile -t rtl < <(grep -v '^\s*#' "$root/rtl/files.f" | grep -v '^\s*$' | grep -v 'rtl/lib/ecp5_pll.sv' |
                   sed "s|^|$root/|")
sources=("${rtl[@]}" "$here/rate_pll.sv" "$here/tb_rate.sv")
stale=0
[ -x "$out/obj/Vtb_rate" ] || stale=1
for file in "${sources[@]}" "$here/rate_main.cpp" "$here/run.sh"; do
  [ -f "$file" ] || { echo "rate: FAIL missing $file"; exit 1; }
  [ "$file" -nt "$out/obj/Vtb_rate" ] && stale=1
done
# One thread, and no module inlining, so the SAD and SGM lanes keep their
# own functions instead of one flattened copy of every lane in the top level.
# Threads were far slower here, because every clock edge waits for all of
# them. The clocks, sensors, SDRAM and host run in rate_main.cpp, so the model
# needs no timing support and can save its state.
if [ $stale = 1 ]; then
  rm -rf "$out/obj" "$out/train"
  if ! verilator --cc --exe --savable -O3 -j "${RATE_JOBS:-4}" --threads 1 \
      --inline-mult 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -I"$root/rtl" \
      --top-module tb_rate -Mdir "$out/obj" -o Vtb_rate "${sources[@]}" "$here/rate_main.cpp" \
      > "$out/build.log" 2>&1; then
    grep -m 20 -E '%Error' "$out/build.log"
    echo "rate: FAIL Verilator build (see $out/build.log)"
    exit 1
  fi

  # The C++ is compiled twice, the second time laid out by the profile of a
  # short full-height run. The model streams most of its code from the L3
  # cache at every core clock, so the layout of the hot code matters.
  # The training run is rate_full_h480 cut to two triggers 750,000 core
  # clocks apart (FRAME_PERIOD, register 256) and no deadline. It covers the
  # start-up and 10 ms of a frame, with rows through the engine, ring and
  # bridge.
  build=(make -C "$out/obj" -f Vtb_rate.mk -j "${RATE_JOBS:-4}" OPT_FAST=-O2)
  if ! { "${build[@]}" USER_CPPFLAGS="-fprofile-generate -fprofile-update=single" USER_LDFLAGS=-fprofile-generate &&
         mkdir -p "$out/train" &&
         python3 "$here/rate.py" plan "$root/tests/cases/rate_full_h480.json" "$out/train" &&
         awk '$1 == 2 {$2 = 2} $1 == 5 && $2 == 256 {$3 = 750000} $1 == 7 {$2 = 1} {print}' \
           "$out/train/plan.txt" > "$out/train/plan.cut" && mv "$out/train/plan.cut" "$out/train/plan.txt" &&
         (cd "$out/train" && "$out/obj/Vtb_rate" > sim.log 2>&1) &&
         rm -f "$out"/obj/*.o "$out"/obj/*.a "$out"/obj/*.gch "$out/obj/Vtb_rate" &&
         "${build[@]}" USER_CPPFLAGS="-fprofile-use -fprofile-partial-training"; } >> "$out/build.log" 2>&1; then
    rm -f "$out/obj/Vtb_rate"
    echo "rate: FAIL profile-guided build (see $out/build.log and $out/train/sim.log)"
    exit 1
  fi
fi
built=$(date +%s)
echo "rate: vectors and build in $((built - start)) s"

# RUNS
# Each case runs on its own core, side by side, and fails after five hours.
# A case whose bench settings name split triggers (for example "24 48"), or
# RATE_SPLIT, runs as a chain of processes with five hours each: every process
# but the last saves the model and bench state at its trigger, and the next
# one restores it. The state files are removed when the case has passed.
for name in "${cases[@]}"; do
  (
    cd "$out/$name"
    begin=$(date +%s)
    restore=()
    rc=0
    : > sim.log
    for trigger in ${RATE_SPLIT:-$(cat split)}; do
      timeout "${RATE_TIMEOUT:-18000}" "$out/obj/Vtb_rate" "${restore[@]}" +save="state$trigger.vlt" \
        +save_trigger="$trigger" >> sim.log 2>&1 || { rc=$?; break; }
      restore=(+restore="state$trigger.vlt")
    done
    if [ $rc = 0 ]; then
      timeout "${RATE_TIMEOUT:-18000}" "$out/obj/Vtb_rate" "${restore[@]}" >> sim.log 2>&1
      rc=$?
    fi
    echo $rc > sim.rc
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
  python3 "$here/rate.py" check "$root/tests/cases/$name.json" "$dir" && rm -f "$dir"/state*.vlt || status=1
  echo "$name: simulated in $(cat "$dir/sim.seconds") s"
done

echo "rate: ${#cases[@]} cases in $(( $(date +%s) - start )) s, $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
