#!/bin/bash
# Equivalence of a gate netlist with the RTL
# Usage: tools/equiv.sh TOP FILE_LIST NETLIST HINTS_DIR OUT_DIR
# The scan outputs are taken off both designs and scan_enable is held at 0,
# since the chains exist only in the netlist. The checker refuses paths through
# links and inputs in its working folder, so it runs in the real folder with
# its inputs one folder below.
set -euo pipefail
top=$1
file_list=$2
netlist=$3
hints=$4
out=$5
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${THREADS:-4}

mkdir -p "$out/in"
out=$(realpath "$out")
libraries=()
for vt in RVT LVT SLVT; do
    libraries+=("$kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$(realpath "$KIT_BUILD")/fakeram_256x128.lib" "$(realpath "$KIT_BUILD")/fakeregfile_32x46.lib")
lib_options=()
for library in "${libraries[@]}"; do
    lib_options+=(--lib "$library")
done
sources=$(sed -e 's/#.*//' "$file_list")

echo "equiv: writing the reference of $top"
gatesyn ref --top "$top" "${lib_options[@]}" --ignore-assertions --remove-port scan_out \
    -o "$out/in/ref.v" --findings "$out/findings.txt" $sources > "$out/ref.log" 2>&1 \
    || { tail -20 "$out/ref.log"; exit 1; }

echo "equiv: netlist without scan outputs"
python3 scripts/remove_output_port.py "$netlist" "$top" scan_out "$out/in/net.v"
rm -rf "$out/in/hints"
cp -r "$(realpath "$hints")" "$out/in/hints"

# Let an x of the reference take any value
# The reference writes x for reads past the end of an array whose depth is no
# power of two (the replay index) and for loop indices that the reader cannot
# bound; the RTL never makes such a read. Each one is listed in the log.
golden_x=free
if grep -q '^x ' "$out/findings.txt"; then
    golden_x=dont_care
    echo "equiv: x in the reference, compared as don't-care:"
    grep '^x \|can pass the end' "$out/findings.txt" | sed 's/^/equiv:   /'
fi

clocks=$(python3 scripts/clock_ports.py "designs/$top.json")
quoted_libs=$(printf "'%s', " "${libraries[@]}")
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
control_rule: off
constants: {scan_enable: 0}
clock: [$clocks]
hints: ['in/hints']
threads: $threads
budget_wall_s: ${EQUIV_WALL_S:-1500}
report_json: 'report.json'
log_file: 'equiv.log'
JOB
echo "equiv: proving $netlist against the RTL of $top"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL (exit $status)"
    exit 1
fi
echo "equiv: PASS"
