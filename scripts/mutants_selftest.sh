#!/bin/bash
# usage: scripts/mutants_selftest.sh SOURCE_DIR OUT_DIR JOBS
# The same draw judged by the run reset_table alone must miss the bars, and the proof must not find equivalent
# the first three mutants that run catches.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$1
out=$2
jobs=$3
cd "$root"
rm -rf "$out" && mkdir -p "$out"

if ! python3 scripts/mutant_draw.py "$source_dir" "$out/draw" --seed 1 > "$out/draw.log" 2>&1; then
    cat "$out/draw.log"; echo "selftest: FAIL, no draw"; exit 1
fi

python3 tools/grade133_mutants.py --source "$source_dir" --draw "$out/draw" --out "$out/reset_table" \
    --runs reset_table --jobs "$jobs" > "$out/reset_table.log" 2>&1
status=$?
summary=$(grep '^mutants: ' "$out/reset_table.log" | tail -1)
if [ $status = 0 ]; then
    echo "$summary"; echo "selftest: FAIL, the run reset_table alone met the bars"; exit 1
elif [ $status = 1 ] && echo "$summary" | grep -q '^mutants: FAIL, .* runs reset_table, '; then
    echo "$summary"
    echo "selftest: the run reset_table alone misses the bars, as it must"
else
    tail -5 "$out/reset_table.log"; echo "selftest: FAIL, the reduced check did not end in a verdict"; exit 1
fi

# caught mutants are never proved equivalent
caught=$(python3 -c "import csv, sys; rows = [r for r in csv.DictReader(open(sys.argv[1])) if r['verdict'] == 'caught']; \
    print(' '.join(r['mutant'] for r in rows[:3]))" "$out/reset_table/mutants.csv")
if [ "$(echo $caught | wc -w)" != 3 ]; then
    echo "selftest: FAIL, fewer than three mutants caught by reset_table"; exit 1
fi
for mutant in $caught; do
    command=$(python3 -c "import csv, sys; print([r['command'] for r in csv.DictReader(open(sys.argv[1])) \
        if r['mutant'] == sys.argv[2]][0])" "$out/draw/draw.csv" "$mutant")
    python3 scripts/mutant_equivalence.py "$out/draw/design.il" "$command" --record "$out/proof_$mutant.txt" \
        > "$out/proof_$mutant.log" 2>&1
    verdict=$(head -1 "$out/proof_$mutant.txt" 2>/dev/null)
    if [ "$verdict" = equivalent ] || [ -z "$verdict" ]; then
        echo "selftest: FAIL, caught mutant $mutant has the proof verdict '${verdict:-none}'"; exit 1
    fi
    echo "selftest: caught mutant $mutant is not proved equivalent ($verdict)"
done
