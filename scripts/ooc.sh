#!/bin/bash
# Out-of-context synthesis, placement and routing of one unit.
# usage: scripts/ooc.sh <top> <MHz> <seed> <file>...
set -uo pipefail
top=${1:?top}
freq=${2:?MHz}
seed=${3:?seed}
shift 3
out=${BUILD:-build}/ooc/$top-$freq-s$seed
mkdir -p "$out"

yosys -q -l "$out"/yosys.log -p "read_slang $* --top $top; synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/stat.txt stat" \
    || { echo "$top: synthesis failed"; exit 1; }

# allow-fail so that a miss still gives a report; this is never used on the full device
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json "$out/$top.json" \
    --freq "$freq" --placer static --seed "$seed" --report "$out"/report.json --timing-allow-fail \
    -l "$out"/nextpnr.log > /dev/null 2>&1 || { echo "$top: nextpnr failed, see $out/nextpnr.log"; exit 1; }

grep -E 'TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D' "$out"/nextpnr.log | grep -v '^Info: *$' | tail -4
grep -E "Max frequency for clock" "$out"/nextpnr.log | tail -8
