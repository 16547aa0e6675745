#!/bin/bash
# Equivalence of a netlist to the RTL

set -euo pipefail

# EQ_TOP, EQ_FILE_LIST, EQ_NETLIST, EQ_HINTS, EQ_DIR, EQ_LIBS, EQ_CLOCKS,
# EQ_CONSTANTS (name=value ...), EQ_REMOVE_PORTS, EQ_THREADS, EQ_WALL_S
root=$(pwd -P)
list=$(realpath "$EQ_FILE_LIST")
netlist=$(realpath "$EQ_NETLIST")
hints=$(realpath "$EQ_HINTS")

# work in the real folder, with the inputs one folder below
# The checker refuses a path through a link and inputs in its own folder.
mkdir -p "$EQ_DIR"
cd "$(realpath "$EQ_DIR")"
rm -rf in report.json log.txt job.yaml
mkdir in

# write the reference from the RTL
echo "equivalence: reference of $EQ_TOP"
sources=()
while read -r line; do
  [[ -z "$line" || "$line" == \#* ]] && continue
  sources+=("$root/$line")
done < "$list"
lib_args=()
for lib in $EQ_LIBS; do lib_args+=(--lib "$lib"); done
port_args=()
for port in $EQ_REMOVE_PORTS; do port_args+=(--remove-port "$port"); done
gatesyn ref --top "$EQ_TOP" "${lib_args[@]}" "${port_args[@]}" \
  -o in/ref.v --findings in/ref.found "${sources[@]}"

# copy the netlist without the removed ports
# Each removed output becomes a plain wire, so its driver stays.
python3 - "$netlist" in/net.v $EQ_REMOVE_PORTS <<'PY'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
end = text.index(');')
header, body = text[:end], text[end:]
for port in ports:
    header = re.sub(r'\n\s*' + port + r',', '', header)
    header = re.sub(r',\s*\n\s*' + port + r'\s*$', '', header)
    body = re.sub(r'^(\s*)output(\s*\[[^\]]*\])?\s+' + port + ';', r'\1wire\2 ' + port + ';', body, flags=re.M)
open(target, 'w').write(header + body)
PY
cp -r "$hints" in/stages

# let an x of the RTL take any value only where the RTL has one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' in/ref.found; then
  golden_x=dont_care
  echo "equivalence: the RTL holds x or undriven values, compared as don't care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' in/ref.found | sed 's/^/  /'
fi

# write the job
libs=$(printf "'%s', " $EQ_LIBS)
clocks=$(printf "'%s', " $EQ_CLOCKS)
constants=""
for pair in $EQ_CONSTANTS; do constants+="${pair%%=*}: ${pair#*=}, "; done

# turn the control rule off where clocks cross
# With two clocks the checker refuses the job under its control rule, so
# glitches and crossings are left to sign-off's crossing check.
control_rule=on
[[ $(wc -w <<< "$EQ_CLOCKS") -gt 1 ]] && control_rule=off
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
constants: {${constants%, }}
control_rule: $control_rule
hints: ['in/stages']
budget_wall_s: $EQ_WALL_S
threads: $EQ_THREADS
report_json: 'report.json'
log_file: 'log.txt'
JOB

# prove
echo "equivalence: $EQ_NETLIST against the RTL"
status=0
eqcheck --config job.yaml || status=$?
exit $status
