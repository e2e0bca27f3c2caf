#!/bin/bash
# equiv.sh TOP NETLIST STAGES WORK RTL...
# proves a layout netlist equal to the RTL with scan held off; LIB_FILES names the
# Liberty files and THREADS the threads
set -eo pipefail
top=$1
netlist=$2
stages=$3
work=$4
shift 4

# the checker refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
mkdir -p "$work/ref" "$work/net"
cp -r "$(realpath "$stages")" "$work/stages"

# reference without the scan outputs, which the RTL ties low
library_options=""
for library in $LIB_FILES; do
    library_options="$library_options --lib $library"
done
gatesyn ref --top "$top" $library_options --remove-port scan_out --findings "$work/ref/findings.txt" \
    -o "$work/ref/$top.v" "$@" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# the netlist keeps scan_out as an inner wire
python3 - "$netlist" "$work/net/$top.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r"\s*scan_out\s*,", "", head, count=1)
head = re.sub(r",\s*scan_out\s*$", "", head, count=1)
body, count = re.subn(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
if count != 1:
    sys.exit("equiv: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ");" + body)
EOF

libraries=""
for library in $LIB_FILES; do
    libraries="$libraries, '$library'"
done

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['ref/$top.v', 'ref/$top.v.boxes']
  - ['net/$top.v', 'ref/$top.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries#, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['stages']
threads: ${THREADS:-1}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
