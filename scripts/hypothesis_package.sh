#!/bin/bash
# Write a copy of the package with another hypothesis count: hypothesis_package.sh COUNT OUT_DIR
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
count=${1:?hypothesis count}
out=${2:?output folder}
[[ $count =~ ^[0-9]+$ ]] || { echo "hypothesis_package: count $count is not a number" >&2; exit 1; }

mkdir -p "$out"
sed -E "s/^(\s*parameter int NUM_HYPOTHESES\s*=\s*)[0-9]+;/\1$count;/" "$root/rtl/alphard_pkg.sv" > "$out/alphard_pkg.sv"
if ! grep -Eq "^\s*parameter int NUM_HYPOTHESES\s*=\s*$count;" "$out/alphard_pkg.sv"; then
  echo "hypothesis_package: no NUM_HYPOTHESES default to change in rtl/alphard_pkg.sv" >&2
  exit 1
fi
echo "$out/alphard_pkg.sv"
