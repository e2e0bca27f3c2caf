#!/bin/bash
# equiv.sh TOP NETLIST STAGES WORK RTL...
# proves a layout netlist equal to the RTL with scan held off; LIB_FILES names the
# Liberty files and THREADS the threads. With REF_COMMIT set, the reference is the RTL
# of that commit (the freeze): the sources listed are read as they stood there, and
# BOXES names modules that stay black boxes, whose sources (BOX_SOURCES) must be
# unchanged since that commit. CLOCKS lists the clocks (clk by default). With REF_NETLIST
# set, the reference is that netlist, the synthesis of the RTL, and the RTL gives only the
# black boxes, so that a layout is proved against its synthesis, which a run of its own
# proves against the RTL.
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

source_dir=.
box_options=""
for box in $BOXES; do
    box_options="$box_options --blackbox $box"
done
if [ -n "$REF_COMMIT" ]; then
    for file in $BOX_SOURCES; do
        if ! git diff --quiet "$REF_COMMIT" -- "$file"; then
            echo "equiv: $file changed since $REF_COMMIT, so its black box does not stand for it"
            exit 1
        fi
    done
    changed=$(git diff --name-only "$REF_COMMIT" -- "$@" | tr '\n' ' ')
    echo "equiv: reference is the RTL of $REF_COMMIT; changed since: ${changed:-none}"
    source_dir="$work/ref_rtl"
    for file in "$@"; do
        mkdir -p "$source_dir/$(dirname "$file")"
        git show "$REF_COMMIT:$file" > "$source_dir/$file"
    done
fi

# reference without the scan outputs, which the RTL ties low
library_options=""
for library in $LIB_FILES; do
    library_options="$library_options --lib $library"
done
(cd "$source_dir" && gatesyn ref --top "$top" $library_options $box_options --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/$top.v" "$@") > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# a netlist keeps scan_out as an inner wire
scan_out_wire() {
    python3 - "$1" "$2" <<'EOF'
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
}
scan_out_wire "$netlist" "$work/net/$top.v"

# the synthesis hints relate the RTL to its synthesis, so a netlist reference goes without
hints="hints: ['stages']"
if [ -n "${REF_NETLIST:-}" ]; then
    echo "equiv: reference is the netlist $REF_NETLIST"
    scan_out_wire "$REF_NETLIST" "$work/ref/$top.v"
    hints=""
fi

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
clock: [$(echo "${CLOCKS:-clk}" | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
$([ -n "$CONTROL_RULE" ] && echo "control_rule: $CONTROL_RULE")
constants: {scan_en: 0}
$hints
threads: ${THREADS:-1}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
