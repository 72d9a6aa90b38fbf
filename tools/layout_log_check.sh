#!/bin/bash
# Fails on what the layout flow's logs and reports show as a broken set-up:
# constraints that match nothing, unconstrained endpoints, illegal placement
# and supply nets that do not reach every pin
logs=$1
reports=$2
status=0

fail() {
  echo "FAIL $1"
  sed -n 1,10p "$2" | sed 's/^/  /'
  status=1
}

scratch=$(mktemp)
spare_free=$(mktemp)
trap 'rm -f $scratch $spare_free' EXIT

# laypnr reports an SDC object it can't find, and a command left with an empty list
grep -H -E "\[WARNING STA-[0-9]+\].*( not found\.| does nothing)" "$logs"/*.log > "$scratch" &&
  fail "constraints that match nothing" "$scratch"

# check_setup lists unconstrained endpoints, unclocked registers and loops.
# Spare flops (spare_*) have their clock tied until an ECO uses them, so their
# pins are taken off each list, and a list left empty goes with its heading.
if [ ! -f "$reports/3_check_setup.rpt" ]; then
  echo "FAIL no check_setup report" && status=1
else
  awk 'function flush() { if (heading != "" && (kept > 0 || spares == 0)) print heading body }
       /^[^ ]/ { flush(); heading = $0; body = ""; kept = 0; spares = 0; next }
       /^ +spare_/ { spares++; next }
       { body = body "\n" $0; kept++ }
       END { flush() }' "$reports/3_check_setup.rpt" > "$spare_free"
  [ -s "$spare_free" ] && fail "check_setup" "$spare_free"
fi

# detailed placement's check_placement, and the power grid check of the floorplan
grep -H -E "FLW-0012\] Placement violations [^.]" "$logs"/3_5_place_dp.log > "$scratch" &&
  fail "illegal placement" "$scratch"
grep -H -E "\[ERROR (PSM|PDN|DPL|MPL)-" "$logs"/*.log > "$scratch" &&
  fail "power grid or placement errors" "$scratch"
for report in "$reports"/2_power_grid_*.rpt; do
  [ -s "$report" ] && fail "supply not connected: $report" "$report"
done

[ $status -eq 0 ] && echo "PASS layout logs"
exit $status
