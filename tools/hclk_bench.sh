#!/bin/bash
# usage: tools/hclk_bench.sh SOURCE_DIR HCLK_NS TEST SEED [+PLUSARG ...]
# one run of the locked bench of SOURCE_DIR (a patched copy: its design.json names the RTL and the bench) with the
# fabric clock's period set to HCLK_NS: a copy of the bench in the run's folder, written with that one line
# changed, since the bench itself keeps 13.333 ns. The simulator is Poppy, with the kit's SRAM and cell models.
# Further plusargs go to the bench (+period_ns=7.5 and the like). Exit 0 only on the bench's BENCH PASS.
# With NETLIST set, that gate-level netlist stands in for the copy's RTL (kit cell models, no specify blocks).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$1
hclk=$2
test=$3
seed=$4
shift 4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
name=$(echo "$source_dir" | tr '/' '_')_hclk${hclk}_${test}_seed${seed}
netlist=${NETLIST:-}
specify=()
if [ -n "$netlist" ]; then
    name=${name}_$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
    specify=(-nospecify)
fi
out=$root/build/checks/hclk_bench/$name
rm -rf "$out" && mkdir -p "$out"

design=$root/$source_dir/design.json
if [ ! -f "$design" ]; then
    echo "hclk_bench: FAIL (no $design)"
    exit 1
fi
bench=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(d['bench']['files'][0])" "$design")
sed "s/^\(  real hclk_period_ns = \)13\.333;\$/\1$hclk;/" "$root/$bench" > "$out/cabac_tb.sv"
if [ "$(grep -c "^  real hclk_period_ns = $hclk;\$" "$out/cabac_tb.sv")" != 1 ]; then
    echo "hclk_bench: FAIL (no fabric clock line to set to $hclk ns in $bench)"
    exit 1
fi
if [ -n "$netlist" ]; then
    if [ ! -f "$netlist" ]; then
        echo "hclk_bench: FAIL (no $netlist)"
        exit 1
    fi
    realpath "$netlist" > "$out/files.f"
else
    python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(sys.argv[2] + '/' + f for f in d['files']))" \
        "$design" "$root" > "$out/files.f"
fi
for macro in 2P_512x32_c2_bm_bist 2P_512x16_c2_bm_bist 1P_256x64_c2_bm_bist 1P_512x64_c2_bm_bist \
             1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_$macro.v" >> "$out/files.f"
done
echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >> "$out/files.f"
echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" >> "$out/files.f"
echo "$out/cabac_tb.sv" >> "$out/files.f"

# the bench reads its cases from tests/cases below the working folder
cd "$root"
start=$(date +%s)
timeout 5400 poppy sim -f "$out/files.f" --top cabac_tb "${specify[@]}" --seed "$seed" --threads 1 --build-threads 2 \
    --cache "$out/cache" +test="$test" +seed="$seed" "$@" > "$out/run.log" 2>&1
status=$?
echo "run time $(( $(date +%s) - start )) s, simulator exit $status" >> "$out/run.log"
if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$out/run.log" && ! grep -q 'BENCH FAIL' "$out/run.log"; then
    echo "hclk_bench: PASS ($source_dir, hclk $hclk ns, test $test, seed $seed, $(tail -1 "$out/run.log"))"
    exit 0
fi
grep -E 'abort sweep: no abort|BENCH FAIL|error' "$out/run.log" | head -3
echo "hclk_bench: FAIL ($source_dir, hclk $hclk ns, test $test, seed $seed, log $out/run.log)"
exit 1
