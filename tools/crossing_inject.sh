#!/bin/sh
# usage: tools/crossing_inject.sh [RTL_DIR]
# the crossing of RTL_DIR (default: the twice-patched copy) under short core resets, with late resolution of the
# request synchronizer injected in every other trial (tests/crossing_inject_tb.sv)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-build/metal/source/rtl}
name=$(echo "$rtl" | tr '/' '_')
out=$root/build/checks/crossing_inject/$name
mkdir -p "$out"
for file in cdc_handshake.v sync_cell.v; do
    if [ ! -f "$rtl/$file" ]; then
        echo "crossing_inject: FAIL (no $rtl/$file)"
        exit 1
    fi
done
printf '%s\n' "$(realpath "$rtl/sync_cell.v")" "$(realpath "$rtl/cdc_handshake.v")" "$root/tests/crossing_inject_tb.sv" \
    > "$out/files.f"

start=$(date +%s)
timeout 900 poppy sim -f "$out/files.f" --top crossing_inject_tb --seed 1 --threads 1 --build-threads 4 \
    --cache "$out/cache" +seed=1 > "$out/crossing_inject.log" 2>&1
status=$?
echo "run time $(( $(date +%s) - start )) s, simulator exit $status" >> "$out/crossing_inject.log"

grep -E '^crossing inject|CROSSING_INJECT FAIL' "$out/crossing_inject.log" | head -5
if [ $status -eq 0 ] && grep -qx 'CROSSING_INJECT PASS' "$out/crossing_inject.log" && \
   ! grep -q 'CROSSING_INJECT FAIL' "$out/crossing_inject.log"; then
    echo "crossing_inject: PASS ($rtl, $(tail -1 "$out/crossing_inject.log"))"
    exit 0
fi
tail -3 "$out/crossing_inject.log"
echo "crossing_inject: FAIL ($rtl, log $out/crossing_inject.log)"
exit 1
