#!/bin/bash
# Closing stage: the routed database is extracted and timed with the
# sign-off constraints of both modes at SS, TT and FF (close.tcl,
# check). Where hold is under +5 ps or setup under zero anywhere, it is
# repaired (close.tcl, repair), its changed nets are routed and the
# round starts again. After CLOSE_ROUNDS repairs with a miss left, the
# stage fails rather than hand the miss on.
# CLOSE_IN and CLOSE_OUT name the stems of the routed input and of the
# output database.
set -o pipefail
source "$REM_ROOT/flow/route_changed.sh"
rounds=${CLOSE_ROUNDS:-3}
input=${CLOSE_IN:-5_4_vt_swap}
output=${CLOSE_OUT_STEM:-5_5_close}
reports=$REM_BUILD/reports
mkdir -p "$reports"

# Sequential views as sign-off times them (see close.tcl)
mkdir -p "$REM_BUILD/close_lib"
for lib in "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_SEQ_*.lib; do
  copy=$REM_BUILD/close_lib/$(basename "$lib")
  awk 'prev ~ /timing_type : combinational_fall;/ && /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*$/ { prev = $0; next }
       { print; prev = $0 }' "$lib" > "$copy"
  removed=$(( $(wc -l < "$lib") - $(wc -l < "$copy") ))
  case $(basename "$lib") in
    *_SRAM_*) ;;
    *) if [ "$removed" -eq 0 ]; then echo "close: no clock-gate condition found in $lib"; exit 1; fi ;;
  esac
done

# check STEM ROUND: 0 when every target is met, 1 on a miss, 2 when a
# session failed
check() {
  local stem=$1 mode status=0 pids=()
  EXTRACT_STEM=$stem session extract "${output}_extract_$2" || return 2
  for mode in func shift; do
    rm -f "$reports/${stem}_$mode.txt"
    CLOSE_PHASE=check CLOSE_STEM=$stem CLOSE_MODE=$mode CLOSE_OUT="$reports/${stem}_$mode.txt" \
      NUM_CORES=$(( (NUM_CORES + 1) / 2 )) session close "${output}_check_${2}_$mode" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=2
  done
  [ "$status" = 0 ] || return 2
  for mode in func shift; do
    [ -s "$reports/${stem}_$mode.txt" ] || return 2
    echo "close: round $2, $stem"
    sed 's/^/  /' "$reports/${stem}_$mode.txt"
  done
  # Each summary line: MODE CORNER setup WORST MISSES hold WORST MISSES
  if awk 'NF == 8 && $3 == "setup" { total += $5 + $8; lines++ } NF == 8 && $3 != "setup" { bad = 1 }
          END { exit (lines == 6 && !bad && total == 0) ? 0 : 1 }' \
       "$reports/${stem}_func.txt" "$reports/${stem}_shift.txt"; then
    return 0
  fi
  awk 'NF == 8 && $3 == "setup" { lines++ } END { exit lines == 6 ? 0 : 1 }' \
    "$reports/${stem}_func.txt" "$reports/${stem}_shift.txt" || return 2
  return 1
}

stem=$input
for (( round = 0; ; round++ )); do
  check "$stem" "$round"
  case $? in
    0)
      cp "$REM_BUILD/$stem.odb" "$REM_BUILD/$output.odb"
      cp "$REM_BUILD/$stem.spef" "$REM_BUILD/$output.spef"
      echo "close: targets met after $round repair rounds"
      exit 0 ;;
    2)
      echo "close: a session of round $round failed (logs/${output}_*_$round*.log)"
      exit 1 ;;
  esac
  if (( round == rounds )); then
    echo "close: targets missed after $rounds repair rounds; the database is not handed on"
    exit 1
  fi
  next=${output}_$((round + 1))
  CLOSE_PHASE=repair CLOSE_STEM=$stem CLOSE_OUT=${next}_place.odb session close "${output}_repair_$((round + 1))" || exit 1
  route_changed "${next}_place.odb" "$next.odb" "${output}_route_$((round + 1))" || exit 1
  stem=$next
done
