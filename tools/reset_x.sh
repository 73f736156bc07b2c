#!/bin/sh
# usage: tools/reset_x.sh [FILE.v ...]
# a file given here takes the place of the RTL file of the same name
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/reset_x
if [ $# -gt 0 ]; then
    out=$root/build/checks/reset_x_replaced
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# file list
for other in "$@"; do
    if [ ! -f "$other" ] || [ ! -f "$root/rtl/$(basename "$other")" ]; then
        echo "reset_x: FAIL ($other replaces no RTL file)"
        exit 1
    fi
done
: > "$out/files.f"
for file in "$root"/rtl/*.v; do
    for other in "$@"; do
        if [ "$(basename "$other")" = "$(basename "$file")" ]; then
            file=$(realpath "$other")
        fi
    done
    echo "$file" >> "$out/files.f"
done
for macro in 1P_256x64_c2_bm_bist 1P_512x64_c2_bm_bist 2P_512x16_c2_bm_bist 2P_512x32_c2_bm_bist \
             1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_$macro.v" >> "$out/files.f"
done
echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >> "$out/files.f"
echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" >> "$out/files.f"
echo "$root/tests/reset_x_tb.sv" >> "$out/files.f"

# four-state run
start=$(date +%s)
timeout 900 poppy sim -f "$out/files.f" --top reset_x_tb --seed 1 --threads 1 --build-threads 4 \
    --cache "$out/cache" > "$out/reset_x.log" 2>&1
status=$?
echo "run time $(( $(date +%s) - start )) s, simulator exit $status" >> "$out/reset_x.log"

grep -E 'unknown|samples' "$out/reset_x.log" | head -25
if [ $status -eq 0 ] && grep -qx 'RESET_X PASS' "$out/reset_x.log" && ! grep -q 'RESET_X FAIL' "$out/reset_x.log"; then
    echo "reset_x: PASS ($(tail -1 "$out/reset_x.log"))"
    exit 0
fi
tail -5 "$out/reset_x.log"
echo "reset_x: FAIL (log $out/reset_x.log)"
exit 1
