#!/bin/bash
# usage: scripts/top_eco_rounds.sh
# Runs the top's ECO rounds after the first (flow/top_eco_rounds.tcl), each in
# an OpenROAD process of its own, until a round leaves no marker. A round that
# leaves markers is followed by the next, up to TOP_ECO_ROUNDS rounds in all. A
# round that the router stops with DRT-1231 is run again from the same database
# with the named pins' nets routed as well, at most twice in the stage.
set -uo pipefail
out=$TOP_DIR
openroad=${OPENROAD:-openroad}

mkdir -p "$out/logs"
rm -f "$out/8_eco.odb" "$out/8_eco_markers.odb" "$out"/8_eco_round*.status "$out"/8_eco_round*.extra
for old in "$out"/8_eco_round*.odb "$out"/reports/8_eco_drc_*.rpt; do
  [[ $old =~ _([0-9]+)(_check)?\.(odb|rpt)$ ]] && [ "${BASH_REMATCH[1]}" -gt 1 ] && rm -f "$old"
done

round=2
try=1
retries=0
extra=$out/8_eco_round$round.extra
: > "$extra"
while true; do
  log=$out/logs/8_eco_round${round}_try$try.log
  echo "eco rounds: round $round, try $try ($(wc -l < "$extra") nets added), log $log"
  if ! ECO_ROUND=$round ECO_EXTRA_NETS=$extra $openroad -exit -no_init -no_splash flow/top_eco_rounds.tcl \
      > "$log" 2>&1; then
    tail -20 "$log"
    echo "eco rounds: round $round failed, see $log"
    exit 1
  fi
  status=$out/8_eco_round$round.status
  if [ ! -s "$status" ]; then
    echo "eco rounds: round $round wrote no status, see $log"
    exit 1
  fi
  grep '^eco rounds:\|^eco_route:' "$log"
  case $(head -n 1 "$status") in
    clean)
      exit 0
      ;;
    markers)
      if [ "$round" -ge "$TOP_ECO_ROUNDS" ]; then
        cp "$out/8_eco_round$round.odb" "$out/8_eco_markers.odb"
        echo "eco rounds: markers left after $TOP_ECO_ROUNDS rounds, see $out/reports/8_eco_drc_$round.rpt and $out/8_eco_markers.odb"
        exit 1
      fi
      round=$((round + 1))
      try=1
      extra=$out/8_eco_round$round.extra
      : > "$extra"
      ;;
    access)
      retries=$((retries + 1))
      if [ $retries -gt 2 ]; then
        echo "eco rounds: round $round stopped with DRT-1231 a third time in the stage"
        exit 1
      fi
      tail -n +2 "$status" >> "$extra"
      sort -u -o "$extra" "$extra"
      try=$((try + 1))
      ;;
    *)
      echo "eco rounds: round $round wrote an unknown status: $(head -n 1 "$status")"
      exit 1
      ;;
  esac
done
