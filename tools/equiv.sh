#!/usr/bin/env bash
# Equivalence of a gate netlist with the RTL
#   tools/equiv.sh OUT TOP NETLIST STAGES 'CLOCKS' 'LIBS' RTL..
set -euo pipefail

out=$1
top=$2
netlist=$3
stages=$4
clocks=$5
libs=$6
shift 6

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level down.
mkdir -p "$out/equiv"
work=$(realpath "$out/equiv")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_words=()
lib_list=()
for lib in $libs; do
    lib_words+=(--lib "$lib")
    lib_list+=("'$lib'")
done

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" \
    > "$work/ref.log" 2>&1

# Netlist copy with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
open(target, "w").write(text)
EOF

cp -r "$stages" "$work/in/stages"

# An x that the RTL leaves may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# Functional mode only: the scan-mode reset selects are gates that may pulse a
# clear while scan_mode moves, which the RTL's select can't show.
clock_list=$(echo "$clocks" | sed 's/ \+/, /g')
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(IFS=,; echo "${lib_list[*]}")]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$clock_list]"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 3600"
    echo "threads: 4"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    if [ "$(echo "$clocks" | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
