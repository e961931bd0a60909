#!/bin/bash
# Line coverage of rtl/ over the CI cases of the top-level testbench.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/top/coverage

TOP_BUILD=$out TOP_VERILATOR_FLAGS="--coverage-line" "$here/run.sh" "$@"
tests=$?

data=$(ls "$out"/*/coverage.dat 2>/dev/null)
if [ -z "$data" ]; then
  echo "coverage: FAIL no coverage.dat written"
  exit 1
fi
verilator_coverage --write-info "$out/coverage.info" $data > "$out/merge.log" 2>&1 \
  || { cat "$out/merge.log"; echo "coverage: FAIL verilator_coverage"; exit 1; }
rm -rf "$out/annotated"
verilator_coverage --annotate "$out/annotated" --annotate-min 1 $data > /dev/null 2>&1

python3 - "$out/coverage.info" "$root" <<'PY' | tee "$out/summary.txt"
import os, sys
info, root = sys.argv[1], os.path.realpath(sys.argv[2])
files = {}
name = None
for line in open(info):
    line = line.strip()
    if line.startswith("SF:"):
        name = os.path.relpath(os.path.realpath(line[3:]), root)
        files.setdefault(name, {})
    elif line.startswith("DA:") and name:
        number, count = line[3:].split(",")[:2]
        lines = files[name]
        lines[int(number)] = max(lines.get(int(number), 0), int(count))
total_hit = total = 0
print(f"{'file':32s} {'lines':>6s} {'hit':>6s} {'cover':>7s}")
for name in sorted(files):
    if not name.startswith("rtl/"):
        continue
    lines = files[name]
    hit = sum(1 for c in lines.values() if c > 0)
    total_hit += hit
    total += len(lines)
    print(f"{name:32s} {len(lines):6d} {hit:6d} {100.0 * hit / max(1, len(lines)):6.1f}%")
print(f"{'rtl/ total':32s} {total:6d} {total_hit:6d} {100.0 * total_hit / max(1, total):6.1f}%")
sys.exit(0 if total and total_hit >= 0.9 * total else 2)
PY
bar=$?
[ $bar -eq 0 ] && echo "coverage: at or above the 90% release bar" || echo "coverage: below the 90% release bar"
[ $tests -eq 0 ] || echo "coverage: some cases failed their checks (see above)"
[ $tests -eq 0 ] && [ $bar -eq 0 ]
