#!/bin/bash
set -u

name=scan_shift
chains_expected=9
fail() {
  echo "CHECK FAIL $name: $1"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
odb=${1:-}
report=${2:-}
work=${3:-$(mktemp -d)}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
[ -n "$odb" ] || fail "usage: check_scan_shift.sh STITCHED_ODB CHAIN_REPORT [WORK_DIR]"
[ -r "$odb" ] || fail "cannot read the database '$odb'"
[ -r "$report" ] || fail "cannot read the chain report '$report'"
mkdir -p "$work" || fail "cannot make $work"

# CHAIN LIST
# Every SDFH stage has only QN, so a chain inverts when it holds an odd number of flops
awk '
  /^CHAIN [0-9]+$/ { chain = $2; count[chain] = 0; next }
  /^chain [0-9]+ / { listed[$2] = $6 }
  chain != "" && NF == 3 { count[chain]++ }
  END {
    for (c in count) {
      if (listed[c] != count[c]) { print "mismatch", c, listed[c], count[c]; exit }
      printf "+length%d=%d +invert%d=%d\n", c, count[c], c, count[c] % 2
    }
  }' "$report" | sort > "$work/chains.args"
grep -q mismatch "$work/chains.args" && fail "chain report disagrees with itself: $(grep mismatch "$work/chains.args")"
chains=$(wc -l < "$work/chains.args")
[ "$chains" -eq "$chains_expected" ] || fail "$chains chains in $report, expected $chains_expected"

# NETLIST AND MODELS
cat > "$work/write_netlist.tcl" <<EOF
read_db $odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/pcd_slice.v
EOF
openroad -no_init -exit "$work/write_netlist.tcl" > "$work/netlist.log" 2>&1 || fail "openroad could not write the netlist"
[ -s "$work/pcd_slice.v" ] || fail "empty netlist from $odb"

libs=()
for flavour in LVT SLVT RVT; do
  for lib in "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${flavour}_TT_nldm_*.lib*; do
    libs+=("$lib")
  done
done
python3 "$root/scripts/liberty_models.py" --liberty "${libs[@]}" --netlist "$work/pcd_slice.v" \
  --output "$work/cells.v" > "$work/models.log" 2>&1 || fail "cell models: $(tail -1 "$work/models.log")"

# SHIFT SIMULATION
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$root/tests/scan_shift_tb.sv" "$work/pcd_slice.v" "$work/cells.v" "$root/tb/cells/fakeram_256x64.v" \
  > "$work/compile.log" 2>&1 || fail "iverilog: $(grep -m1 -i error "$work/compile.log")"
vvp -n "$work/scan_shift.vvp" $(cat "$work/chains.args") > "$work/sim.log" 2>&1 \
  || fail "vvp exited with an error, see $work/sim.log"
grep -q "SCAN_SHIFT error" "$work/sim.log" && fail "$(grep -m1 "SCAN_SHIFT error" "$work/sim.log")"

grep "^SCAN_SHIFT chain" "$work/sim.log"
results=$(grep -c "^SCAN_SHIFT chain" "$work/sim.log")
[ "$results" -eq "$chains" ] || fail "$results chain results in $work/sim.log, expected $chains"
bad=$(awk '/^SCAN_SHIFT chain/ && ($5 != $7 || $9 != 0) { printf "%schain %s (length %s, arrival %s, %s mismatches)", sep, $3, $5, $7, $9; sep = "; " }' "$work/sim.log")
good=$(awk '/^SCAN_SHIFT chain/ && $5 == $7 && $9 == 0' "$work/sim.log" | wc -l)
longest=$(awk '/^SCAN_SHIFT chain/ && $5 == $7 && $5 > max { max = $5 } END { print max + 0 }' "$work/sim.log")
echo "FIGURE scan_chains $good"
echo "FIGURE scan_longest_chain $longest"

[ -z "$bad" ] || fail "$bad"
echo "CHECK PASS $name"
