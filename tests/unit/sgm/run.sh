#!/bin/bash
# SGM unit bench: vectors from the model, Verilator run, and the carry-cell netlist check.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
make -C "$root/tests/unit/sgm" ROOT="$root" BUILD="$root/build/sgm" all
