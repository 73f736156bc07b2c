#!/bin/bash
# usage: formal/level_scan_proof.sh DRAW_DIR OUT_DIR
# The draw's mutant c08 (the unrolled compare 'c < level_from' for c = 54 always true, seq_step.v:1554) against the
# unmutated sequencer step, both cut from the draw's netlists: equal wherever the coefficient-scan invariant of
# formal/level_scan_proof.v holds, the invariant kept by every step, and a difference found without it.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
draw=$1
out=$2
module='seq_step$cabac_top.u_sequencer.outcome[1].u_step'
rm -rf "$out" && mkdir -p "$out"

for file in "$draw/original.v" "$draw/c08/design.v"; do
    if [ ! -f "$file" ]; then echo "level scan proof: FAIL, no $file"; exit 1; fi
done
if ! grep -q "mode const1 .*-cell [$]1629 -port B -portbit 8" "$draw/draw.csv" || \
   ! grep -q '^c08,.*seq_step.v:1554' "$draw/draw.csv"; then
    echo "level scan proof: FAIL, c08 of $draw/draw.csv is not the mutant this proof was written for"; exit 1
fi

# one module out of each netlist, renamed; the probe copy brings block_last out as a port
cut() {
    python3 - "$1" "$module" "$2" "$3" > "$4" <<'PY'
import sys
text, module, name, probe = open(sys.argv[1]).read(), sys.argv[2], sys.argv[3], sys.argv[4] == "probe"
start = text.index(f"module \\{module} (")
body = text[start:text.index("endmodule", start) + len("endmodule")]
body = body.replace(f"module \\{module} (", f"module {name} (", 1)
if probe:
    if body.count("  wire [5:0] block_last;\n") != 1:
        sys.exit("no single block_last wire")
    body = body.replace(f"module {name} (", f"module {name} (block_last, ", 1)
    body = body.replace("  wire [5:0] block_last;\n", "  output [5:0] block_last;\n", 1)
print(body)
PY
}
cut "$draw/original.v" step_original plain "$out/step_original.v" || { echo "level scan proof: FAIL, cut"; exit 1; }
cut "$draw/c08/design.v" step_mutant plain "$out/step_mutant.v" || { echo "level scan proof: FAIL, cut"; exit 1; }
cut "$draw/original.v" step_probe probe "$out/step_probe.v" || { echo "level scan proof: FAIL, cut"; exit 1; }
if cmp -s "$out/step_original.v" <(sed 's/^module step_mutant /module step_original /' "$out/step_mutant.v"); then
    echo "level scan proof: FAIL, the two cut modules are the same"; exit 1
fi

prove() {
    local name=$1 define=$2 property=$3
    {
        echo "read_verilog $out/step_original.v $out/step_mutant.v $out/step_probe.v"
        echo "read_verilog -sv $define $root/formal/level_scan_proof.v"
        echo "hierarchy -top proof"
        echo "proc; memory; flatten; opt -fast"
        echo "sat -prove $property 1 -verify -show-inputs -timeout 600 proof"
    } > "$out/$name.ys"
    timeout 900 yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null 2>&1
    if grep -q 'SAT proof finished - no model found: SUCCESS' "$out/$name.log"; then echo proved
    elif grep -q 'SAT proof finished - model found: FAIL' "$out/$name.log"; then echo counterexample
    else echo undecided; fi
}
status=0
equal=$(prove equal "" equal_ok)
step=$(prove step "" step_ok)
plain=$(prove without_invariant -DNO_INVARIANT equal_ok)
echo "level scan proof: outputs equal under the invariant: $equal"
echo "level scan proof: invariant kept by every step: $step"
echo "level scan proof: outputs equal without the invariant: $plain (a counterexample must be found)"
[ "$equal" = proved ] || status=1
[ "$step" = proved ] || status=1
[ "$plain" = counterexample ] || status=1
if [ $status = 0 ]; then
    echo "level scan proof: PASS, c08 is equivalent on every reachable state (logs $out)"
else
    echo "level scan proof: FAIL (logs $out)"
fi
exit $status
