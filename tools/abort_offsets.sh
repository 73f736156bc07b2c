#!/bin/bash
# usage: tools/abort_offsets.sh SOURCE_DIR SEED [+PLUSARG ...]
# the directed abort bench (tests/abort_offsets_tb.sv) on the RTL that the design.json of SOURCE_DIR names, with
# the kit's SRAM and cell models, in Poppy; further plusargs go to the bench (+period_ns=7.5 and the like).
# Exit 0 only on the bench's PASS line with the simulator's exit 0.
# With NETLIST set, that flat gate-level netlist stands in for the RTL (kit cell models, no specify blocks), and the
# bench takes the commands' clk edges from the thread state registers (FLAT_NETLIST).
set -u

if [ $# -lt 2 ]; then
    echo "abort_offsets: FAIL (usage: $0 SOURCE_DIR SEED [+PLUSARG ...])"
    exit 1
fi
root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$1
seed=$2
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# one folder per run
name=$(echo "$source_dir" | tr '/' '_')_seed${seed}
netlist=${NETLIST:-}
netlist_options=()
if [ -n "$netlist" ]; then
    name=${name}_$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
    netlist_options=(-nospecify -D FLAT_NETLIST)
fi
for extra in "$@"; do
    name=${name}_$(echo "$extra" | tr -d '+' | tr '=/' '__')
done
out=$root/build/checks/abort_offsets/$name
rm -rf "$out" && mkdir -p "$out"

design=$root/$source_dir/design.json
if [ ! -f "$design" ]; then
    echo "abort_offsets: FAIL (no $design)"
    exit 1
fi
if [ -n "$netlist" ]; then
    if [ ! -f "$netlist" ]; then
        echo "abort_offsets: FAIL (no $netlist)"
        exit 1
    fi
    realpath "$netlist" > "$out/files.f"
elif ! python3 -c "import json, os, sys; d = json.load(open(sys.argv[1])); \
    missing = [f for f in d['files'] if not os.path.isfile(os.path.join(sys.argv[2], f))]; \
    print('\n'.join(os.path.join(sys.argv[2], f) for f in d['files'])); sys.exit(1 if missing or not d['files'] else 0)" \
    "$design" "$root" > "$out/files.f"; then
    echo "abort_offsets: FAIL (a file that $design names is missing)"
    exit 1
fi
for macro in 2P_512x32_c2_bm_bist 2P_512x16_c2_bm_bist 1P_256x64_c2_bm_bist 1P_512x64_c2_bm_bist \
             1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_$macro.v" >> "$out/files.f"
done
echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >> "$out/files.f"
echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" >> "$out/files.f"
echo "$root/tests/abort_offsets_tb.sv" >> "$out/files.f"
while read -r file; do
    if [ ! -f "$file" ]; then
        echo "abort_offsets: FAIL (no $file)"
        exit 1
    fi
done < "$out/files.f"

# the bench reads its cases from tests/cases below the working folder
cd "$root"
start=$(date +%s)
timeout 3600 poppy sim -f "$out/files.f" --top abort_offsets_tb "${netlist_options[@]}" --seed "$seed" --threads 1 \
    --build-threads 2 --cache "$out/cache" +seed="$seed" "$@" > "$out/run.log" 2>&1
status=$?
echo "run time $(( $(date +%s) - start )) s, simulator exit $status" >> "$out/run.log"

grep -E '^abort offsets' "$out/run.log"
grep -E 'NOT PLACED|miss:' "$out/run.log" | head -4
if [ $status -eq 0 ] && [ "$(grep -cx 'ABORT OFFSETS PASS' "$out/run.log")" = 1 ] && \
   ! grep -q 'ABORT OFFSETS FAIL' "$out/run.log"; then
    echo "abort_offsets: PASS ($source_dir${netlist:+ as $netlist}, seed $seed, $*, $(tail -1 "$out/run.log"))"
    exit 0
fi
grep -E 'ABORT OFFSETS FAIL' -B2 "$out/run.log" | head -4
tail -1 "$out/run.log"
echo "abort_offsets: FAIL ($source_dir${netlist:+ as $netlist}, seed $seed, $*, log $out/run.log)"
exit 1
