#!/bin/bash
# ECO ON THE ROUTED DATABASE, ATTEMPTS AT DETAILED ROUTING
# Called by make after eco.tcl, with the flow's environment. eco.tcl either passed the
# routed database on (no miss: no eco_pre.odb) or wrote the repaired database before
# detailed routing. Each attempt is a session of eco_route.tcl. When the router stops on
# a pin without access point (DRT-1231), the pin goes to eco_pins.txt and the next
# attempt also removes the wires around it. Any other stop of the router, or a stop after
# the last attempt, passes the routed database on unchanged, as eco.rpt and the log say.
# A failure after the routed database was written is a flow error and fails the stage.
set -u
dir=$FLOW_STAGE_DIR
top=$FLOW_TOP
drt=$FLOW_BUILD/drt
attempts=${FLOW_ECO_ATTEMPTS:-3}

[ -f "$dir/eco_pre.odb" ] || exit 0

reason=""
for n in $(seq 1 "$attempts"); do
  rm -f "$dir/$top.odb"
  echo "flow: eco route, attempt $n"
  if /usr/bin/time -f "%e s wall, %M kB peak" -o "$dir/time_route_$n.txt" \
      "$OPENROAD" -no_init -exit flow/eco_route.tcl > "$dir/route_$n.log" 2>&1; then
    if [ -f "$dir/$top.odb" ]; then
      echo "flow: eco route done in $(cat "$dir/time_route_$n.txt")"
      exit 0
    fi
    echo "eco_route: attempt $n ended without a database" >&2
    tail -40 "$dir/route_$n.log"
    exit 1
  fi
  if [ -f "$dir/$top.odb" ]; then
    echo "eco_route: attempt $n failed after the routed database was written" >&2
    tail -40 "$dir/route_$n.log"
    rm -f "$dir/$top.odb"
    exit 1
  fi
  pins=$(sed -n 's/.*DRT-1231.*Pin \([^ ]*\) does not have access point.*/\1/p' "$dir/route_$n.log" | sort -u)
  if [ -z "$pins" ]; then
    reason="detailed route stopped in attempt $n: $(grep -m1 -E 'ERROR|Error|Segmentation|Abort' "$dir/route_$n.log" || tail -1 "$dir/route_$n.log")"
    break
  fi
  echo "$pins" >> "$dir/eco_pins.txt"
  echo "attempt $n: detailed route stopped on $(echo "$pins" | wc -l) pin(s) without access point: $(echo $pins)" >> "$dir/eco.rpt"
  reason="detailed route stopped on pins without access point (DRT-1231) in all $attempts attempts"
done

echo "ECO NOT APPLIED: $reason" | tee -a "$dir/eco.rpt"
for file in $top.odb $top.spef drc.rpt route.rpt; do
  cp -f "$drt/$file" "$dir/$file"
done
cp -f "$drt/drt.png" "$dir/eco.png"
