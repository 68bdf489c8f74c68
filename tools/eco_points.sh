#!/bin/bash
# Compare points of the ECO that differ between two netlists
# Usage: tools/eco_points.sh TOP FROZEN.v PATCHED.v OUT_DIR
# Registers are paired by name, so both netlists must hold the same registers
# (eco_cones.py --placeholders adds the missing ones). OUT_DIR/points.txt gets
# one line for each point found different ("differ NAME:PIN") or left undecided
# ("undecided NAME:PIN"); it stays empty when the netlists are equal.
set -euo pipefail
top=$1
frozen=$2
patched=$3
out=$4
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

echo "eco_points: netlists without scan outputs"
python3 scripts/remove_output_port.py "$frozen" "$top" scan_out "$out/in/frozen.v"
python3 scripts/remove_output_port.py "$patched" "$top" scan_out "$out/in/patched.v"

clocks=$(python3 scripts/clock_ports.py "designs/$top.json")
quoted_libs=$(printf "'%s', " "${libraries[@]}")
cat > "$out/job.yaml" <<JOB
input_paths: ['in/frozen.v', 'in/patched.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
registers: paired
control_rule: off
constants: {scan_enable: 0}
clock: [$clocks]
search: points
max_reported_differences: 100000
threads: $threads
budget_wall_s: ${EQUIV_WALL_S:-1500}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

echo "eco_points: comparing $frozen with $patched register by register"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -3 run.log

# Equal (exit 0), or a finished sweep that lists the points left (exit 2, points-left)
python3 - "$status" <<'PY'
import json
import re
import sys

status = int(sys.argv[1])
report = json.load(open("report.json"))
codes = [reason["code"] for reason in report.get("reasons", [])]
diagnosis = report.get("diagnosis") or {}
if status == 0:
    points = []
elif status == 2 and codes == ["points-left"] and not diagnosis.get("unmatched"):
    # The verdict line counts the points left undecided; the report's own
    # undecided count can exceed it with no point listed, so the line is taken.
    verdict = [line for line in open("run.log") if "Verdict:" in line]
    found = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", verdict[-1] if verdict else "")
    if not found:
        sys.exit("eco_points: FAIL no verdict line with the counts of points left")
    points = [("differ", item["candidate"]) for item in diagnosis["failing"]]
    points += [("undecided", item["point"]) for item in diagnosis["open"]]
    if len(diagnosis["failing"]) != int(found.group(1)) or len(diagnosis["open"]) != int(found.group(2)):
        sys.exit(f"eco_points: FAIL the report lists {len(diagnosis['failing'])} different and "
                 f"{len(diagnosis['open'])} undecided points, the verdict {found.group(1)} and {found.group(2)}")
else:
    sys.exit(f"eco_points: FAIL the check gave no list of points (exit {status}, {codes}): {report.get('why')}")
with open("points.txt", "w") as handle:
    for kind, point in points:
        handle.write(f"{kind} {point}\n")
print(f"eco_points: {sum(k == 'differ' for k, _ in points)} points differ, "
      f"{sum(k == 'undecided' for k, _ in points)} undecided")
PY
