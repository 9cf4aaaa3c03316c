#!/bin/bash
# ECO stage: clock groups balanced again and hold repaired (eco.tcl),
# then detailed routing of the changed nets (eco_route.tcl), each in a
# session of its own. Where that route stops with DRT-1231, the session
# runs again on the whole block from its guides. Environment as for every
# stage; OPENROAD names the binary.
set -o pipefail
logs=$REM_BUILD/logs
session() {
  "${OPENROAD:-openroad}" -exit -no_init -threads "$NUM_CORES" "$REM_ROOT/flow/$1.tcl" 2>&1 | tee "$logs/${2:-$1}.log" > /dev/null
}
session eco || exit 1
if ! session eco_route; then
  grep -q "DRT-1231" "$logs/eco_route.log" || exit 1
  echo "eco: the route of the changed nets stopped with DRT-1231; routing the whole block from its guides"
  ECO_ROUTE_ALL=1 session eco_route eco_route_all
fi
