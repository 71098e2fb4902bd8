#!/bin/bash
set -u

name=reset_x
fail() {
  echo "CHECK FAIL $name: $1"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
work=${2:-$(mktemp -d)}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
[ -n "$netlist" ] || fail "usage: check_reset_x.sh NETLIST [WORK_DIR]"
[ -r "$netlist" ] || fail "cannot read $netlist"
mkdir -p "$work" || fail "cannot make $work"

# CELL MODELS
# Every Vt flavour at the typical corner, so that a netlist after repair is modelled too
libs=()
for flavour in LVT SLVT RVT; do
  for lib in "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${flavour}_TT_nldm_*.lib*; do
    libs+=("$lib")
  done
done
python3 "$root/scripts/liberty_models.py" --liberty "${libs[@]}" --netlist "$netlist" \
  --output "$work/cells.v" > "$work/models.log" 2>&1 || fail "cell models: $(tail -1 "$work/models.log")"

# SIMULATION
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb \
  "$root/tests/reset_x_tb.sv" "$netlist" "$work/cells.v" "$root/tb/cells/fakeram_256x64.v" \
  > "$work/compile.log" 2>&1 || fail "iverilog: $(grep -m1 -i error "$work/compile.log")"
vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1 || fail "vvp exited with an error, see $work/sim.log"

start=$(sed -n 's/^RESET_X start_unknown_bits \([0-9][0-9]*\)$/\1/p' "$work/sim.log")
[ -n "$start" ] || fail "no start line in $work/sim.log"
[ "$start" -gt 0 ] || fail "no output is unknown before reset, so the all-X start is not simulated"

grep "^RESET_X unknown" "$work/sim.log" | head -20
summary=$(grep "^RESET_X cycles" "$work/sim.log") || fail "no result line in $work/sim.log"
unknown=$(echo "$summary" | sed -n 's/.*unknown_bits \([0-9][0-9]*\).*/\1/p')
[ -n "$unknown" ] || fail "cannot read the result line: $summary"
echo "FIGURE unknown_outputs_after_reset $unknown"

[ "$unknown" -eq 0 ] || fail "$unknown output bits unknown after reset ($summary)"
echo "CHECK PASS $name"
