#!/bin/bash
# usage: tools/eqcheck.sh [--scan] NETLIST STAGES WORK LANES SOURCES..
set -euo pipefail
scan=0
if [ "$1" = "--scan" ]; then
    scan=1
    shift
fi
netlist=$1
stages=$2
work=$(realpath -m "$3")
lanes=$4
shift 4

# The checker refuses links and inputs in its own folder, so it runs in the
# resolved work folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

libs=()
for lib in $CELL_LIBS $MACRO_LIBS; do
    libs+=(--lib "$lib")
done
remove=()
defines=()
for name in ${RTL_DEFINES:-}; do
    defines+=(-D "$name")
done

# The stitched chains drive scan_out, which the RTL ties low, so the port
# leaves both sides: the reference drops it and the netlist keeps it as a wire.
if [ "$scan" = 1 ]; then
    remove=(--remove-port scan_out)
    python3 - "$netlist" "$work/in/csx.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module csx\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput (\[31:0\] )?scan_out;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
EDIT
else
    cp "$netlist" "$work/in/csx.v"
fi

gatesyn ref --top csx -G "LANES=$lanes" "${defines[@]}" --threads 4 "${libs[@]}" "${remove[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

quoted=$(printf "'%s', " $CELL_LIBS $MACRO_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/csx.v', 'in/ref.v.boxes']
verilog_design1_top: 'csx'
verilog_design2_top: 'csx'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_cfg']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
