#!/bin/bash
# usage: tools/eco_equivalence.sh DATABASE NAME
# proves the netlist of a routed database (laypnr's .odb) equal to the patched RTL of release 1.1 with eqcheck, or
# to the copy and synthesis in EQUIVALENCE_COPY (build/metal for release 1.3); scan is held off. NAME names the
# work folder. Exit 0 only on a proof.
set -euo pipefail
database=$(realpath "$1")
name=$2
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${NUM_CORES:-8}
flow=${FLOW_BUILD:-$root/build/flow}
copy=${EQUIVALENCE_COPY:-$root/build/eco}
source_dir=$copy/source
synth=$copy/synth
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$flow/equivalence"
work=$(realpath "$flow/equivalence")/$name
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

for file in "$database" "$source_dir/design.json" "$synth/stages"; do
    if [ ! -e "$file" ]; then
        echo "equivalence: FAIL, $file is missing"
        exit 1
    fi
done
cp -r "$synth/stages" in/stages

libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in $macros; do
    libs="$libs $sram/lib/${macro}_slow_1p08V_125C.lib"
done

# the routed netlist without fill, antenna diodes and the scan outputs that the RTL ties low
cat > write_netlist.tcl <<TCL
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {$macros} {
    read_lef $sram/lef/\$macro.lef
}
read_db $database
set block [ord::get_db_block]
foreach bterm [\$block getBTerms] {
    if {[string match {scan_out*} [\$bterm getName]]} {
        \$bterm disconnect
        odb::dbBTerm_destroy \$bterm
    }
}
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} in/routed.v
TCL
timeout 600 laypnr -exit write_netlist.tcl > write_netlist.log 2>&1 || { tail -5 write_netlist.log; echo "equivalence: FAIL, netlist not written"; exit 1; }

# the reference, from the patched copy's own file list
rtl=$(cd "$root" && python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$source_dir/design.json'))['files']))")
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
timeout 1200 gatesyn ref --top cabac_top $lib_flags --remove-port scan_out --findings in/findings.txt --threads "$threads" \
    -o in/ref.v $rtl > ref.log 2>&1 || { tail -5 ref.log; echo "equivalence: FAIL, reference not written"; exit 1; }

cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/routed.v', 'in/ref.v.boxes']
verilog_design1_top: 'cabac_top'
verilog_design2_top: 'cabac_top'
liberty_files: [$(echo $libs | sed "s/ /', '/g; s/^/'/; s/$/'/")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3000
report_json: 'report.json'
YAML

set +e
timeout 3600 eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
tail -15 eqcheck.log
if [ $status -ne 0 ]; then
    echo "equivalence: FAIL ($name, eqcheck exit $status)"
    exit 1
fi
echo "equivalence: PASS ($name)"
