#!/bin/bash
# Full-size place and route of the top level for one seed.
set -uo pipefail
seed=${1:?seed}
build=${BUILD:-build}
router=${ROUTER:-router1}
# Runs with hold buffers go to a folder of their own beside the plain runs.
folder=pnr
[ "${HOLD_ECO:-0}" != 0 ] && folder=pnr-eco
out=$build/$folder/seed$seed${ROUTER:+-$router}${PLACER:+-$PLACER}
mkdir -p "$out"
rm -f "$out"/status "$out"/pack_status

extra=()
if [ "$router" = router2 ]; then
    extra+=(--threads "${THREADS:-4}")
fi
if [ -n "${PREPLACE:-}" ]; then
    extra+=(--pre-place "$PREPLACE")
fi

# Hold buffers chosen on the placed design (set HOLD_ECO=1 to add them; with
# HOLD_ECO_GUIDE naming the hold report of a routed run of the same netlist
# and seed, on the links that report finds short)
rm -f "$out"/hold_eco.json
if [ "${HOLD_ECO:-0}" != 0 ]; then
    extra+=(--pre-route scripts/hold_eco.py)
    export HOLD_ECO_REPORT=$out/hold_eco.json
fi

# A seed that does not converge is stopped and reported as unfinished.
timeout "${PNR_TIMEOUT:-9000}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$build"/synth/alphard_top.json --lpf constraints/alphard.lpf \
    --placer "${PLACER:-static}" --router "$router" --seed "$seed" "${extra[@]}" \
    --report "$out"/report.json --write "$out"/routed.json --sdf "$out"/routed.sdf \
    --textcfg "$out"/alphard.config \
    -l "$out"/nextpnr.log > /dev/null 2>&1
echo $? > "$out"/status

# A routed design that misses timing is packed too, to show that the bitstream
# builds; only a run with status 0 is an image to load.
if [ -s "$out"/alphard.config ]; then
    ecppack --compress "$out"/alphard.config "$out"/alphard.bit > "$out"/ecppack.log 2>&1
    echo $? > "$out"/pack_status
fi
