#!/bin/bash
set -u

name=power_activity
load_from_ns=2000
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
jobs=${BUILD_JOBS:-4}
[ -n "$netlist" ] || fail "usage: check_power_activity.sh NETLIST CASES_DIR WORK_DIR"
[ -r "$netlist" ] || fail "cannot read the netlist '$netlist'"
[ -d "$cases" ] || fail "no vector folder '$cases'"
[ -n "$work" ] || fail "no work folder given"
mkdir -p "$work/run/tests" || fail "cannot make $work"
work=$(cd "$work" && pwd)
ln -sfn "$(cd "$cases" && pwd)" "$work/run/tests/cases"

# IDLE WINDOW
# The bench prints the idle window only as it passes it, so a run on the RTL reads the
# bounds first and the netlist run is given them ahead.
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "cannot read the RTL list from design.json"
(cd "$root" && verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module pcd_slice_tb --Mdir "$work/rtl" -o sim tb/cells/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_L.v \
  $rtl tb/pcd_slice_tb.sv) > "$work/rtl_build.log" 2>&1 || fail "verilator on the RTL: $(grep -m1 %Error "$work/rtl_build.log")"
(cd "$work/run" && "$work/rtl/sim" +test=idle +period_ns=$period_ns > "$work/idle_rtl.log" 2>&1) \
  || fail "the idle run on the RTL crashed, see $work/idle_rtl.log"
grep -q "^BENCH PASS" "$work/idle_rtl.log" || fail "the idle run on the RTL did not pass: $(grep -m1 'BENCH FAIL' "$work/idle_rtl.log")"
idle_from_ns=$(sed -n 's/^FIGURE idle_window_start_ns \([0-9][0-9]*\)$/\1/p' "$work/idle_rtl.log")
idle_to_ns=$(sed -n 's/^FIGURE idle_window_end_ns \([0-9][0-9]*\)$/\1/p' "$work/idle_rtl.log")
[ -n "$idle_from_ns" ] && [ -n "$idle_to_ns" ] || fail "no idle window figures in $work/idle_rtl.log"
[ "$idle_to_ns" -gt "$idle_from_ns" ] || fail "empty idle window ($idle_from_ns to $idle_to_ns ns)"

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
  -Wno-MULTITOP -Wno-TIMESCALEMOD --Mdir "$work/obj" -o sim -j $jobs \
  "$root/tb/pcd_slice_tb.sv" "$root/tests/activity_dump.sv" "$netlist" "$work/cells.v" \
  "$root/tb/cells/fakeram_256x64.v" > "$work/build.log" 2>&1 || fail "verilator: $(grep -m1 %Error "$work/build.log")"

# SAIF WINDOW
# Verilator counts the time before the recording starts in DURATION and in every T0, so
# it is taken off both, and only the design's own nets are kept, under a single top
# instance. A net that is high when the recording starts keeps one extra toggle.
window() {
  python3 - "$1" "$2" "$3" <<'EOF'
import re
import sys

source, target, from_ns = sys.argv[1], sys.argv[2], int(sys.argv[3])
offset = from_ns * 1000
design = ["pcd_slice_tb", "dut"]
low_time = re.compile(r"\(T0 (\d+)\)")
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
        if text.startswith("(TIMESCALE") and text != "(TIMESCALE 1ps)":
            sys.exit(f"unexpected {text}")
        if text.startswith("(DURATION"):
            duration = int(re.search(r"\d+", text).group(0))
            line = f"(DURATION {duration - offset})\n"
        if not path:
            keep = True
        elif path == design[:1]:
            keep = label == "INSTANCE" or (balance < 0 and stack[-1] == design[0])
        else:
            keep = path[:2] == design
        if keep:
            match = low_time.search(line)
            if match:
                low = int(match.group(1)) - offset
                if low < 0:
                    sys.exit(f"T0 shorter than the time before the window: {text}")
                line = line[:match.start()] + f"(T0 {low})" + line[match.end():]
            out.append(line)
        if balance < 0:
            stack.pop()
with open(target, "w") as handle:
    handle.writelines(out)
EOF
}

# RUNS
# The idle recording ends with the idle window, before the frame that follows it. The
# workload recording runs from 2 us to the end of the bench.
for run in idle workload; do
  if [ $run = idle ]; then
    file=idle
    from_ns=$idle_from_ns
    window_args="+activity_from_ns=$idle_from_ns +activity_to_ns=$idle_to_ns"
  else
    file=load
    from_ns=$load_from_ns
    window_args="+activity_from_ns=$load_from_ns"
  fi
  (cd "$work/run" && "$work/obj/sim" +test=$run +period_ns=$period_ns +activity_file="$work/$file.raw.saif" $window_args \
    > "$work/$file.log" 2>&1) || fail "the $run run crashed, see $work/$file.log"
  grep -q "^BENCH FAIL" "$work/$file.log" && fail "the $run run failed: $(grep -m1 'BENCH FAIL' "$work/$file.log")"
  if [ $run = idle ]; then
    grep -q "^ACTIVITY window closed" "$work/$file.log" || fail "the idle run stopped before the end of its window"
    netlist_from_ns=$(sed -n 's/^FIGURE idle_window_start_ns \([0-9][0-9]*\)$/\1/p' "$work/$file.log")
    [ "$netlist_from_ns" = "$idle_from_ns" ] \
      || fail "the idle window starts at ${netlist_from_ns:-no} ns on the netlist and at $idle_from_ns ns on the RTL"
  else
    grep -q "^BENCH PASS" "$work/$file.log" || fail "the $run run did not pass"
  fi
  [ -s "$work/$file.raw.saif" ] || fail "no activity from the $run run"
  window "$work/$file.raw.saif" "$work/$file.saif" "$from_ns" > "$work/$file.window.log" 2>&1 \
    || fail "cannot cut the window of $work/$file.raw.saif: $(tail -1 "$work/$file.window.log")"
  duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$work/$file.saif")
  [ -n "$duration" ] && [ "$duration" -gt 0 ] || fail "no window after ${from_ns} ns in the $run run"
  echo "FIGURE ${file}_window_start_ns $from_ns"
  echo "FIGURE ${file}_window_ns $((duration / 1000))"
done
echo "CHECK PASS $name"
