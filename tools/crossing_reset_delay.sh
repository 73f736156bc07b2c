#!/bin/sh
# usage: tools/crossing_reset_delay.sh RTL_DIR CLK_NS D_RST_NS D_U_NS [+PLUSARG ...]
# the crossing of RTL_DIR under short core resets whose assertion reaches the core half D_RST_NS late, with
# unarmed reaching its core-side synchronizer D_U_NS late (tests/crossing_reset_delay_tb.sv); further
# plusargs go to the bench (+slave=rtl, +d_armed_ns=, +offset_min_ns=, +offset_max_ns= and the like)
set -u

if [ $# -lt 4 ]; then
    echo "crossing_reset_delay: FAIL (usage: $0 RTL_DIR CLK_NS D_RST_NS D_U_NS [+PLUSARG ...])"
    exit 1
fi
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$1
clk=$2
d_rst=$3
d_u=$4
shift 4
for file in cdc_handshake.v sync_cell.v ahb_slave.v; do
    if [ ! -f "$rtl/$file" ]; then
        echo "crossing_reset_delay: FAIL (no $rtl/$file)"
        exit 1
    fi
done

# one folder per run
name=$(echo "$rtl" | tr '/' '_')_clk${clk}_rst${d_rst}_u${d_u}
for extra in "$@"; do
    name=${name}_$(echo "$extra" | tr -d '+' | tr '=/' '__')
done
out=${CHECKS_DIR:-$root/build/checks}/crossing_reset_delay/$name
mkdir -p "$out"
printf '%s\n' "$(realpath "$rtl/sync_cell.v")" "$(realpath "$rtl/cdc_handshake.v")" "$(realpath "$rtl/ahb_slave.v")" \
    "$root/tests/crossing_reset_delay_tb.sv" > "$out/files.f"

# a crossing without unarmed (releases up to 1.2) builds the bench without its unarmed probes
defines=
if ! grep -q 'u_unarmed_sync' "$rtl/cdc_handshake.v"; then
    defines=-DBASE_PROTOCOL
fi

start=$(date +%s)
timeout 1800 poppy sim -f "$out/files.f" $defines --top crossing_reset_delay_tb --seed 1 --threads 1 --build-threads 4 \
    --cache "$out/cache" +clk_ns="$clk" +d_rst_ns="$d_rst" +d_u_ns="$d_u" "$@" > "$out/crossing_reset_delay.log" 2>&1
status=$?
echo "run time $(( $(date +%s) - start )) s, simulator exit $status" >> "$out/crossing_reset_delay.log"

grep -E '^crossing reset delay|^first failing|CROSSING_RESET_DELAY FAIL' "$out/crossing_reset_delay.log" | head -8
if [ $status -eq 0 ] && grep -qx 'CROSSING_RESET_DELAY PASS' "$out/crossing_reset_delay.log" && \
   ! grep -q 'CROSSING_RESET_DELAY FAIL' "$out/crossing_reset_delay.log"; then
    echo "crossing_reset_delay: PASS ($rtl, clk $clk ns, D_RST $d_rst ns, D_U $d_u ns, $(tail -1 "$out/crossing_reset_delay.log"))"
    exit 0
fi
tail -3 "$out/crossing_reset_delay.log"
echo "crossing_reset_delay: FAIL ($rtl, clk $clk ns, D_RST $d_rst ns, D_U $d_u ns, log $out/crossing_reset_delay.log)"
exit 1
