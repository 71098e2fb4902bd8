#!/bin/bash
set -u

name=power_activity
from_ns=2000
fail() {
  echo "CHECK FAIL $name: $1"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
cases=${2:-}
work=${3:-}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
period_ns=${PERIOD_NS:-0.941}
[ -n "$netlist" ] || fail "usage: check_power_activity.sh NETLIST CASES_DIR WORK_DIR"
[ -r "$netlist" ] || fail "cannot read the netlist '$netlist'"
[ -d "$cases" ] || fail "no vector folder '$cases'"
[ -n "$work" ] || fail "no work folder given"
mkdir -p "$work/run/tests" || fail "cannot make $work"
work=$(cd "$work" && pwd)
ln -sfn "$(cd "$cases" && pwd)" "$work/run/tests/cases"

# CELL MODELS
libs=()
for flavour in LVT SLVT RVT; do
  for lib in "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${flavour}_TT_nldm_*.lib*; do
    libs+=("$lib")
  done
done
python3 "$root/scripts/liberty_models.py" --liberty "${libs[@]}" --netlist "$netlist" \
  --output "$work/cells.v" > "$work/models.log" 2>&1 || fail "cell models: $(tail -1 "$work/models.log")"

# BENCH ON THE NETLIST
# The bench stays as it is. A second top module starts the SAIF recording, and
# --trace-underscore keeps the netlist's unnamed nets in it.
verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTITOP -Wno-TIMESCALEMOD --Mdir "$work/obj" -o sim -j 4 \
  "$root/tb/pcd_slice_tb.sv" "$root/tests/activity_dump.sv" "$netlist" "$work/cells.v" \
  "$root/tb/cells/fakeram_256x64.v" > "$work/build.log" 2>&1 || fail "verilator: $(grep -m1 %Error "$work/build.log")"

# SAIF WINDOW
# Verilator counts the time before the recording starts in DURATION, so it is taken off,
# and only the design's own nets are kept, under a single top instance.
window() {
  python3 - "$1" "$2" "$from_ns" <<'EOF'
import re
import sys

source, target, from_ns = sys.argv[1], sys.argv[2], int(sys.argv[3])
design = ["pcd_slice_tb", "dut"]
stack = []
out = []
with open(source) as handle:
    for line in handle:
        text = line.strip()
        balance = text.count("(") - text.count(")")
        label = text[1:].split()[0] if text.startswith("(") and balance > 0 else ""
        if balance > 0:
            stack.append(text.split()[1] if label == "INSTANCE" else None)
        path = [entry for entry in stack if entry]
        if text.startswith("(DURATION"):
            duration = int(re.search(r"\d+", text).group(0))
            line = f"(DURATION {duration - from_ns * 1000})\n"
        if not path:
            keep = True
        elif path == design[:1]:
            keep = label == "INSTANCE" or (balance < 0 and stack[-1] == design[0])
        else:
            keep = path[:2] == design
        if keep:
            out.append(line)
        if balance < 0:
            stack.pop()
with open(target, "w") as handle:
    handle.writelines(out)
EOF
}

for run in idle workload; do
  file=$([ $run = idle ] && echo idle || echo load)
  (cd "$work/run" && "$work/obj/sim" +test=$run +period_ns=$period_ns +activity_file="$work/$file.raw.saif" \
    > "$work/$file.log" 2>&1) || fail "the $run run crashed, see $work/$file.log"
  grep -q "^BENCH PASS" "$work/$file.log" || fail "the $run run did not pass: $(grep -m1 'BENCH FAIL' "$work/$file.log")"
  [ -s "$work/$file.raw.saif" ] || fail "no activity from the $run run"
  window "$work/$file.raw.saif" "$work/$file.saif" || fail "cannot cut the window of $work/$file.raw.saif"
  duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$work/$file.saif")
  [ -n "$duration" ] && [ "$duration" -gt 0 ] || fail "no window after ${from_ns} ns in the $run run"
  echo "FIGURE ${file}_window_ns $((duration / 1000))"
done
echo "CHECK PASS $name"
