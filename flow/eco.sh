#!/bin/bash
# Timing ECO stage: repair and legalization (eco.tcl), then detailed
# routing of the whole block from its guides in a session of its own
# (eco_route.tcl). Environment as for every stage; OPENROAD names the
# binary.
set -o pipefail
logs=$REM_BUILD/logs
session() {
  "${OPENROAD:-openroad}" -exit -no_init -threads "$NUM_CORES" "$REM_ROOT/flow/$1.tcl" 2>&1 | tee "$logs/$1.log" > /dev/null
}
session eco && session eco_route
