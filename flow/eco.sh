#!/bin/bash
# ECO stage, each step in a session of its own:
#   clock groups balanced again on the routed block (eco.tcl, balance),
#   its changed nets routed (eco_route.tcl) and the block extracted;
#   hold repaired on that extraction (eco.tcl, hold) and its changed
#   nets routed.
# ECO_HOLD=0 skips the hold phase.
set -o pipefail
source "$REM_ROOT/flow/route_changed.sh"

ECO_PHASE=balance session eco eco_balance || exit 1
route_changed 5_3_balance_place.odb 5_3_balance.odb eco_balance_route || exit 1
EXTRACT_STEM=5_3_balance session extract eco_balance_extract || exit 1
if [ "${ECO_HOLD:-1}" = 0 ]; then
  cp "$REM_BUILD/5_3_balance.odb" "$REM_BUILD/5_3_eco.odb"
  exit 0
fi
ECO_PHASE=hold session eco eco_hold || exit 1
route_changed 5_3_eco_place.odb 5_3_eco.odb eco_hold_route
