#!/bin/sh
# ==============================================================================
# equiv.sh : eqcheck of a layout netlist against the RTL
# ==============================================================================
# Usage: equiv.sh TOP NETLIST WORKDIR "RTL FILES" "LIBERTY FILES" WALL_SECONDS
# The scan outputs are taken off both designs and scan_en is held at 0, so the
# functional mode is proved. eqcheck refuses paths through links and inputs in
# its own folder, so it runs in the real work folder with inputs one below.

set -eu

top=$1
netlist=$2
work=$3
rtl=$4
libs=$5
wall=$6
stages=$(dirname "$netlist")/1_synth_stages

mkdir -p "$work"
work=$(realpath "$work")
root=$(pwd)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs
lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done
(cd "$root" && "${SYNTH_EXE:-gatesyn}" ref --top "$top" $lib_flags --remove-port scan_out -o "$work/in/ref.v" $rtl) \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }

# Netlist copy with scan_out turned into an internal wire
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(");")
head = text[:head_end]
names = [name.strip() for name in head[head.index("(") + 1:].split(",")]
names = [name for name in names if name != "scan_out"]
head = head[:head.index("(") + 1] + ",\n    ".join(names)
text = head + text[head_end:]
text, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit("equiv.sh: no scan_out output in the netlist")
open(sys.argv[2], "w").write(text)
PY
cp -r "$stages" "$work/in/stages"

lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_fab]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $wall
threads: ${EQUIV_THREADS:-8}
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
nice "${EQUIV_EXE:-eqcheck}" --config job.yaml || status=$?
case $status in
  0) echo "EQUIVALENT: $netlist matches the RTL (scan_en held at 0, clocks not checked for glitches)" ;;
  1) echo "NOT EQUIVALENT: see $work/eqcheck.log" ;;
  *) echo "NO ANSWER (exit $status): see $work/eqcheck.log" ;;
esac
exit $status
