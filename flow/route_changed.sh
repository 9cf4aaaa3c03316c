# Sessions and the route of changed nets, for the ECO stages (sourced)
# Environment as for every stage; OPENROAD names the binary.
logs=$REM_BUILD/logs

# session SCRIPT LOG
session() {
  "${OPENROAD:-openroad}" -exit -no_init -threads "$NUM_CORES" "$REM_ROOT/flow/$1.tcl" 2>&1 | tee "$logs/$2.log" > /dev/null
}

# route_changed INPUT OUTPUT LOG
# Where a route of the changed nets stops with DRT-1231, it runs again
# with the nets on the named cells cleared as well, up to six times;
# after that the whole block is routed from its guides.
route_changed() {
  local clear="" try pin
  export ECO_ROUTE_IN=$1 ECO_ROUTE_OUT=$2
  for try in 1 2 3 4 5 6 7; do
    if ECO_ROUTE_CLEAR="$clear" session eco_route "$3_$try"; then
      return 0
    fi
    pin=$(grep -o "DRT-1231\] Pin .* does not have access point" "$logs/$3_$try.log" | head -1 | sed 's/^DRT-1231\] Pin //; s/ does not have access point$//')
    if [ -z "$pin" ]; then
      echo "eco: $3 failed without DRT-1231 (logs/$3_$try.log)"
      return 1
    fi
    echo "eco: $3 try $try stopped with DRT-1231 on $pin"
    clear="$clear$pin"$'\n'
  done
  echo "eco: $3 did not converge; routing the whole block from its guides"
  ECO_ROUTE_ALL=1 session eco_route "$3_all"
}
