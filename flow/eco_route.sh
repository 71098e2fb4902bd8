#!/bin/bash
# ECO ON THE ROUTED DATABASE, DETAILED ROUTE
# Called by make after eco.tcl, with the flow's environment. eco.tcl either finished the
# stage itself (no miss, or threshold-voltage swaps alone) or wrote the repaired database
# before detailed routing (eco_pre.odb). A stop of the router passes the routed database
# on unchanged, as eco.rpt and the log say. A failure after the routed database was
# written is a flow error and fails the stage.
set -u
dir=$FLOW_STAGE_DIR
top=$FLOW_TOP
drt=$FLOW_BUILD/drt

[ -f "$dir/eco_pre.odb" ] || exit 0

rm -f "$dir/$top.odb"
echo "flow: eco route"
if /usr/bin/time -f "%e s wall, %M kB peak" -o "$dir/time_route.txt" \
    "$OPENROAD" -no_init -exit flow/eco_route.tcl > "$dir/route.log" 2>&1; then
  if [ -f "$dir/$top.odb" ]; then
    echo "flow: eco route done in $(cat "$dir/time_route.txt")"
    exit 0
  fi
  echo "eco_route: the session ended without a database" >&2
  tail -40 "$dir/route.log"
  exit 1
fi
if [ -f "$dir/$top.odb" ]; then
  echo "eco_route: the session failed after the routed database was written" >&2
  tail -40 "$dir/route.log"
  rm -f "$dir/$top.odb"
  exit 1
fi

reason="detailed route stopped: $(grep -m1 -E 'ERROR|Error|Segmentation|Abort' "$dir/route.log" || tail -1 "$dir/route.log")"
echo "ECO NOT APPLIED: $reason" | tee -a "$dir/eco.rpt"
for file in $top.odb $top.spef drc.rpt route.rpt; do
  cp -f "$drt/$file" "$dir/$file"
done
cp -f "$drt/drt.png" "$dir/eco.png"
