#!/bin/bash
# usage: tools/grade133_coverage.sh [SOURCE_DIR]
# Line and branch coverage of the grade's RTL (default build/grade133/source) by the locked bench at 7.5 ns, over
# every run of the design file but errors, which fails at 7.5 ns (tb/pending): the bench and RTL are built once by
# Verilator with line coverage and the kit's SRAM and cell models, each run must end in BENCH PASS, and the
# merged counts are judged by scripts/coverage_info.py against the bar of 90%. Verilator stands in for Poppy
# here: poppy verilate builds no coverage counts (PVCOVER, "the file is written without points").
# The self-test judges the run reset_table alone, which must fall below the bar. Exit 0 only when both pass.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=${1:-build/grade133/source}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=$root/build/checks/grade133_coverage
rm -rf "$out" && mkdir -p "$out/runs"
design=$root/$source_dir/design.json
if [ ! -f "$design" ]; then
    echo "grade133_coverage: FAIL (no $design)"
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
python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(sys.argv[2] + '/' + f for f in d['bench']['files']))" \
    "$design" "$root" >> "$out/files.f"
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")

timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --coverage-line --x-initial unique \
    --x-assign unique --top-module cabac_tb --Mdir "$out/obj" -o bench -j "${NUM_CORES:-8}" -f "$out/files.f" \
    > "$out/build.log" 2>&1 || { tail -5 "$out/build.log"; echo "grade133_coverage: FAIL (build)"; exit 1; }

status=0
runs=()
for plusarg in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design"); do
    test=${plusarg#+test=}
    [ "$test" = errors ] && continue
    (cd "$root" && timeout 600 "$out/obj/bench" +verilator+seed+1 +verilator+coverage+file+"$out/runs/$test.dat" \
        "$plusarg" +period_ns="$period" > "$out/runs/$test.log" 2>&1)
    if [ "$(grep -E '^BENCH (PASS|FAIL)' "$out/runs/$test.log" | tail -1)" != "BENCH PASS" ] || \
       grep -q 'BENCH FAIL' "$out/runs/$test.log" || [ ! -s "$out/runs/$test.dat" ]; then
        echo "grade133_coverage: run $test does not pass (log $out/runs/$test.log)"
        status=1
    fi
    runs+=("$out/runs/$test.dat")
done
echo "grade133_coverage: ${#runs[@]} runs at $period ns, errors left out"
[ $status = 0 ] || { echo "grade133_coverage: FAIL"; exit 1; }

verilator_coverage --write-info "$out/all.info" "${runs[@]}" > "$out/merge.log" 2>&1 || { echo "grade133_coverage: FAIL (merge)"; exit 1; }
verilator_coverage --write-info "$out/one.info" "$out/runs/reset_table.dat" >> "$out/merge.log" 2>&1 || \
    { echo "grade133_coverage: FAIL (merge)"; exit 1; }
python3 "$root/scripts/coverage_info.py" "$out/all.info" "$root/$source_dir/rtl" || status=1
if python3 "$root/scripts/coverage_info.py" "$out/one.info" "$root/$source_dir/rtl" > "$out/selftest.log" 2>&1; then
    echo "selftest: FAIL, the run reset_table alone reached the bar"; status=1
elif grep -q "^coverage: FAIL" "$out/selftest.log"; then
    echo "selftest: the run reset_table alone falls below the bar, as it must"
else
    cat "$out/selftest.log"; echo "selftest: FAIL, no verdict"; status=1
fi
exit $status
