#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-}
seconds=${PROOF_SECONDS:-5400}
source_dir=$root/build/grade133/source/rtl
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lowered="reset_sync clock_gate core_regs rotation thread_state cabac_core seq_step syntax_sequencer cabac_top"

case $mode in
    proof) tasks="state step parameters" ;;
    selftest) tasks="state parameters" ;;
    *) echo "usage: $0 proof|selftest"; exit 2 ;;
esac
name=grade133-assertion-proof
[ "$mode" = selftest ] && name=$name-selftest

fail() {
    echo "$name: FAIL ($1)"
    exit 1
}

[ -f "$source_dir/syntax_sequencer.v" ] || fail "no grade copy in $source_dir: make grade133-source writes it"
[ -d "$kit" ] || fail "no SRAM models in $kit"
command -v sby > /dev/null || fail "sby not found"

# one folder for each run, with the grade's RTL and its assertions in immediate form
run_case() {
    local folder=$1 fault=$2
    rm -rf "$folder" && mkdir -p "$folder/rtl"
    cp "$source_dir"/*.v "$folder/rtl/"
    if [ -n "$fault" ]; then
        python3 "$root/formal/inject_fault.py" "$fault" "$folder/rtl" || fail "fault $fault not applied"
    fi
    local files=()
    for module in $lowered; do
        files+=("$folder/rtl/$module.v")
    done
    python3 "$root/formal/lower_assertions.py" "$folder/rtl" "${files[@]}" --list "$folder/assertions.txt" \
        > "$folder/lower.log" 2>&1 || fail "$(tail -1 "$folder/lower.log")"
    ln -s "$kit" "$folder/kit"
    cp "$root/formal/grade133_assertions.sby" "$root/formal/gate_cell.v" "$root/formal/reset_start.sv" \
        "$root/formal/step_lemma.sv" "$root/formal/decode_invariants.sv" "$folder/"
}

run_task() {
    local folder=$1 task=$2
    local start=$(date +%s)
    (cd "$folder" && timeout --kill-after=60 "$seconds" sby -f grade133_assertions.sby "$task" > "$task.log" 2>&1)
    local code=$?
    elapsed=$(( $(date +%s) - start ))
    status=$(cut -d' ' -f1 "$folder/grade133_assertions_$task/status" 2>/dev/null)
    [ $code = 124 ] && status=TIMEOUT
    [ -n "$status" ] || status=ERROR
}

out=$root/build/checks/assertion_proof
result=0
if [ "$mode" = proof ]; then
    run_case "$out/proof" ""
    for task in $tasks; do
        run_task "$out/proof" "$task"
        log=$out/proof/$task.log
        if [ "$status" = PASS ] && grep -q "summary: successful proof by k-induction" "$log"; then
            echo "$task: PASS (k-induction, $elapsed s)"
        else
            echo "$task: FAIL ($status, $elapsed s, see $log)"
            result=1
        fi
    done
else
    for task in $tasks; do
        case $task in
            state) fault=column_late; expected=syntax_sequencer_400 ;;
            parameters) fault=width_late; expected=syntax_sequencer_402 ;;
        esac
        run_case "$out/selftest_$fault" "$fault"

        # the fault shows only once a thread decodes with an active sequencer, 13 cycles after reset and beyond the
        # proof's base case, so this run is a plain bounded search of 20 cycles; the induction half is left out
        # because the solver was seen to crash while it wrote the 24-cycle trace of a failed induction
        if [ $task = parameters ]; then
            sby_file=$out/selftest_$fault/grade133_assertions.sby
            sed -i -e 's/^mode prove$/mode bmc/' -e 's/^parameters: depth 8$/parameters: depth 20/' "$sby_file"
            grep -q "^mode bmc$" "$sby_file" && grep -q "^parameters: depth 20$" "$sby_file" || fail "no mode or depth line to set"
        fi
        run_task "$out/selftest_$fault" "$task"
        log=$out/selftest_$fault/$task.log
        if [ "$status" = FAIL ] && grep -q "Assert failed in cabac_top: u_sequencer.$expected" "$log"; then
            echo "$task with fault $fault: counterexample found ($expected, $elapsed s)"
        else
            echo "$task with fault $fault: FAIL (no counterexample for $expected: $status, $elapsed s, see $log)"
            result=1
        fi
    done
fi

if [ $result = 0 ]; then
    echo "$name: PASS"
else
    echo "$name: FAIL"
fi
exit $result
