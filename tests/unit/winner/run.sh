#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${WINNER_BUILD:-$root/build/winner}
python=${PYTHON:-python3}
export PYTHONPATH=$root/model
export TMPDIR=/tmp

passed=0
failed=0

fail() {
    echo "FAIL: $*"
    failed=$((failed + 1))
}

finish() {
    echo "winner: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

for tool in verilator "$python"; do
    command -v "$tool" > /dev/null || { fail "missing tool $tool"; finish; }
done

rm -rf "$build/vectors"
mkdir -p "$build/vectors"
vectors=$build/vectors

# VECTORS
for case in smoke_h16 drop_h24 commit_h16; do
    "$python" -m alphard.vectors --case "$root/tests/cases/$case.json" --out "$vectors/$case" \
        > "$build/vectors_$case.log" 2>&1 || fail "model vectors of $case"
done
"$python" "$here/gen.py" --out "$vectors" --package "$root/rtl/alphard_pkg.sv" --seed 1 \
    || fail "random volumes"
"$python" "$here/gen_packer.py" --vectors "$vectors" --out "$vectors" || fail "packer cases"

# BUILD
rtl="$root/rtl/alphard_pkg.sv"
verilate() {
    verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module "$1" \
        -Mdir "$build/obj_$1" "${@:2}" > "$build/build_$1.log" 2>&1
}
verilate tb_winner "$rtl" "$root"/rtl/sgm_pkg.sv "$root"/rtl/sgm_chain.sv "$root"/rtl/winner_compare_chain.sv "$root"/rtl/winner_add_chain.sv "$root"/rtl/winner_argmin.sv "$root"/rtl/winner_claims.sv "$root"/rtl/winner.sv \
    "$here/tb_winner.sv" &
winner_build=$!
verilate tb_row_packer "$rtl" "$root/rtl/row_packer.sv" "$here/tb_row_packer.sv" &
packer_build=$!
wait $winner_build || fail "build of tb_winner, see $build/build_tb_winner.log"
wait $packer_build || fail "build of tb_row_packer, see $build/build_tb_row_packer.log"
[ "$failed" -eq 0 ] || finish

# RUN
run() {
    local log=$build/run_$1.log
    if "${@:2}" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
        grep "^PASS" "$log"
        passed=$((passed + 1))
    else
        grep -m 12 "MISMATCH\|FAIL" "$log"
        fail "$1, see $log"
    fi
}

sets="smoke_h16 drop_h24 $(cat "$vectors/random_sets.txt" 2>/dev/null)"
for set in $sets; do
    run "winner_$set" "$build/obj_tb_winner/Vtb_winner" +vectors="$vectors/$set" +seed=3
done
for case in packer_smoke_h16 packer_drop_h24 packer_commit_h16 packer_refused_row packer_output_gaps; do
    run "$case" "$build/obj_tb_row_packer/Vtb_row_packer" +case="$vectors/$case"
done
finish
