#!/bin/bash
# usage: tools/threads_bench.sh SOURCE_DIR THREADS TEST SEED [+PLUSARG ...]
# one run of the locked bench of SOURCE_DIR (a patched copy, named by its design.json) with NUM_THREADS set to
# THREADS, through a copy of the bench and case folders that scripts/threads_bench.py writes into the run's folder.
# The simulator is Poppy, with the kit's SRAM and cell models. Exit 0 only on the bench's BENCH PASS.
# With CORRUPT_THREAD set, one expected word of that thread is wrong (self-test).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$1
threads=$2
test=$3
seed=$4
shift 4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
corrupt=${CORRUPT_THREAD:--1}
name=$(echo "$source_dir" | tr '/' '_')_threads${threads}_${test}_seed${seed}
for arg in "$@"; do
    case $arg in +period_ns=*) name=${name}_clk${arg#+period_ns=} ;; esac
done
[ "$corrupt" -ge 0 ] && name=${name}_corrupt${corrupt}
out=$root/build/checks/threads/$name
rm -rf "$out" && mkdir -p "$out"

design=$root/$source_dir/design.json
if [ ! -f "$design" ]; then
    echo "threads_bench: FAIL (no $design)"
    exit 1
fi
bench=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(d['bench']['files'][0])" "$design")
if ! python3 "$root/scripts/threads_bench.py" "$root/$bench" "$threads" "$out" --cases "$root/tests/cases" \
        --corrupt-thread "$corrupt"; then
    echo "threads_bench: FAIL (no bench for $threads threads from $bench)"
    exit 1
fi
python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(sys.argv[2] + '/' + f for f in d['files']))" \
    "$design" "$root" > "$out/files.f"
for macro in 2P_512x32_c2_bm_bist 2P_512x16_c2_bm_bist 1P_256x64_c2_bm_bist 1P_512x64_c2_bm_bist \
             1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_$macro.v" >> "$out/files.f"
done
echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >> "$out/files.f"
echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" >> "$out/files.f"
echo "$out/cabac_tb.sv" >> "$out/files.f"

cd "$root"
start=$(date +%s)
timeout 5400 poppy sim -f "$out/files.f" --top cabac_tb --seed "$seed" --threads 1 --build-threads 2 \
    --cache "$out/cache" +test="$test" +seed="$seed" +cases="$out/cases" "$@" > "$out/run.log" 2>&1
status=$?
echo "run time $(( $(date +%s) - start )) s, simulator exit $status" >> "$out/run.log"
grep -E '^(thread [0-9]+:|FIGURE )' "$out/run.log"
if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$out/run.log" && ! grep -q 'BENCH FAIL' "$out/run.log" \
        && grep -q "^test $test, case " "$out/run.log"; then
    echo "threads_bench: PASS ($source_dir, $threads threads, test $test, seed $seed, $(tail -1 "$out/run.log"))"
    exit 0
fi
grep -iE 'BENCH FAIL|error|assert' "$out/run.log" | head -4
echo "threads_bench: FAIL ($source_dir, $threads threads, test $test, seed $seed, log $out/run.log)"
exit 1
