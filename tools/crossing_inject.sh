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
# CROSSING_CLK_NS runs the bench at another core period: a copy of it in the run's folder, written with that one
# line changed, since the bench itself keeps the 8.333 ns of releases 1.0 to 1.3
bench=$root/tests/crossing_inject_tb.sv
if [ -n "${CROSSING_CLK_NS:-}" ]; then
    half=$(python3 -c "import sys; print(float(sys.argv[1]) / 2)" "$CROSSING_CLK_NS")
    out=$out/clk_$CROSSING_CLK_NS
    mkdir -p "$out"
    sed "s/^\( *always #\)4\.1665\( clk = ~clk;\)\$/\1$half\2/" "$bench" > "$out/crossing_inject_tb.sv"
    if [ "$(grep -c "always #$half clk = ~clk;" "$out/crossing_inject_tb.sv")" != 1 ]; then
        echo "crossing_inject: FAIL (no core clock line to set to $CROSSING_CLK_NS ns)"
        exit 1
    fi
    bench=$out/crossing_inject_tb.sv
fi
printf '%s\n' "$(realpath "$rtl/sync_cell.v")" "$(realpath "$rtl/cdc_handshake.v")" "$bench" > "$out/files.f"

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
