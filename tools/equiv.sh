#!/bin/bash
# Equivalence of a level's netlist with its RTL
#
# Environment: TOP, SOURCES, BLACKBOXES, LIBS, NETLIST, STAGES (synthesis
# stages, as hints), WORK (a folder of its own, not through a link), THREADS.
set -euo pipefail

work=$(realpath -m "$WORK")
rm -rf "$work"
mkdir -p "$work/in"

boxes=()
for box in $BLACKBOXES; do
  boxes+=(--blackbox "$box")
done
libs=()
for lib in $LIBS; do
  libs+=(--lib "$lib")
done

# Scan outputs exist in the RTL only as ties, so they leave both sides
gatesyn ref --top "$TOP" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $SOURCES
python3 - "$NETLIST" "$work/in/net.v" <<'END'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
head, end, rest = text.partition(";")
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
open(sys.argv[2], "w").write(head + end + rest)
END

lib_list=$(printf "'%s', " $LIBS)
hints=""
if [ -d "$STAGES" ]; then
  hints="hints: ['$(realpath "$STAGES")']"
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(echo $CLOCKS | sed 's/ /, /g')]
constants: {scan_en: 0}
$hints
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
eqcheck --config job.yaml
