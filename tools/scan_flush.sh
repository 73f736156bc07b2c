#!/bin/sh
# usage: tools/scan_flush.sh [base|reduced]
# NETLIST=FILE.v takes the place of the netlist written from the placed database
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
variant=${1:-base}
flow=${FLOW_BUILD:-$root/build/flow}
database=$flow/results/ihp-sg13g2/cabac/$variant/3_place.odb
# the chains are stitched in the base outline only; the revision keeps them, and the ECO prints its own lengths
stitch_log=${STITCH_LOG:-$flow/logs/ihp-sg13g2/cabac/base/3_1_place_gp_skip_io.log}
out=$root/build/checks/scan_flush/$variant
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

fail() {
    echo "scan_flush: FAIL ($1)"
    exit 1
}

# netlist of the placed design
# a stitch log newer than the database means that placement is running, and the lengths would not match
if [ -z "${NETLIST:-}" ]; then
    [ -f "$database" ] || fail "no placed database $database"
    [ "$database" -nt "$stitch_log" ] || fail "stitch log newer than $database"
    NETLIST=$out/cabac_top.v
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$NETLIST" > "$out/netlist.tcl"
    timeout 600 laypnr -no_init -exit -threads 4 "$out/netlist.tcl" > "$out/netlist.log" 2>&1 ||
        fail "netlist not written, see $out/netlist.log"
fi
[ -f "$NETLIST" ] || fail "no netlist $NETLIST"
NETLIST=$(realpath "$NETLIST")

# chain lengths that the stitch step printed
lengths=""
if [ -f "$stitch_log" ]; then
    lengths=$(sed -n 's/^scan chain \([0-7]\): \([0-9]*\) flops.*/+length\1=\2/p' "$stitch_log" | tr '\n' ' ')
fi
echo "flow lengths: ${lengths:-none} ($stitch_log)"
longest=$(echo "$lengths" | tr ' ' '\n' | sed -n 's/.*=//p' | sort -n | tail -1)

# the pattern runs 300 bits beyond the longest chain
bits=$(( ${longest:-900} + 300 ))

# file list
echo "$NETLIST" > "$out/files.f"
for macro in 1P_256x64_c2_bm_bist 1P_512x64_c2_bm_bist 2P_512x16_c2_bm_bist 2P_512x32_c2_bm_bist \
             1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_$macro.v" >> "$out/files.f"
done
echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >> "$out/files.f"
echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" >> "$out/files.f"
echo "$root/tests/scan_flush_tb.sv" >> "$out/files.f"

# shift simulation from an unknown state, without cell timing
start=$(date +%s)
timeout 1800 poppy sim -f "$out/files.f" --top scan_flush_tb -nospecify --seed 1 --threads 4 --build-threads 4 \
    --cache "$out/cache" +bits=$bits $lengths > "$out/scan_flush.log" 2>&1
status=$?
echo "run time $(( $(date +%s) - start )) s, simulator exit $status" >> "$out/scan_flush.log"

grep -E '^chain [0-7]:' "$out/scan_flush.log"
if [ $status -eq 0 ] && [ "$(grep -c ': PASS$' "$out/scan_flush.log")" -eq 8 ] &&
   grep -qx 'SCAN_FLUSH PASS' "$out/scan_flush.log"; then
    echo "scan_flush: PASS ($variant, $(tail -1 "$out/scan_flush.log"))"
    exit 0
fi
grep -E '^SCAN_FLUSH|^ERROR|^run time' "$out/scan_flush.log"
fail "log $out/scan_flush.log"
