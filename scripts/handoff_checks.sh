#!/bin/bash
# usage: scripts/handoff_checks.sh LEVEL FOLDER WORK CORNERS SPEF LIBERTY
# In SPEF and LIBERTY, % stands for the corner.
level=${1:?usage: handoff_checks.sh LEVEL FOLDER WORK CORNERS SPEF LIBERTY}
folder=${2:?}
work=${3:?}
corners=${4:?}
spef=${5:?}
liberty=$6
threads=${HANDOFF_THREADS:-4}
derated=${HANDOFF_DERATED_CHECKS:-0}
limit=${HANDOFF_TIMEOUT:-1800}
openroad=${OPENROAD:-openroad}
sta=${STA:-sta}
scripts=$(dirname "$0")
mkdir -p "$work"
passed=0
failed=0

# usage: run NAME LOG COMMAND...
# Only exit status 0 with a PASS line passes.
run() {
  local name=$1 log=$2
  shift 2
  timeout "$limit" "$@" > "$log" 2>&1
  local status=$?
  grep -a "^handoff-$name: " "$log"
  if [ $status -eq 124 ]; then
    echo "handoff-$name: $level FAIL, stopped after $limit s, see $log"
  elif [ $status -ne 0 ]; then
    grep -aq "^handoff-$name: .*FAIL" "$log" || echo "handoff-$name: $level FAIL, exited with $status, see $log"
  elif ! grep -aq "^handoff-$name: .*PASS" "$log"; then
    echo "handoff-$name: $level FAIL, no result in $log"
    status=1
  fi
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# abstract against the database
run lef "$work/lef.log" env HANDOFF_DESIGN="$level" HANDOFF_ODB="$folder/$level.odb" HANDOFF_LEF="$folder/$level.lef" \
  "$openroad" -no_init -no_splash -exit -threads "$threads" "$scripts/handoff_lef.tcl"

# timing views against the netlist
options=()
[ "$derated" = 1 ] && options+=(--derated-checks)
for corner in $corners; do
  run liberty "$work/liberty_$corner.log" python3 "$scripts/handoff_liberty.py" --corner "$corner" --design "$level" \
    --liberty "$folder/${level}_$corner.lib" --netlist "$folder/$level.v" --spef "${spef//%/$corner}" \
    --sdc "$folder/$level.func.sdc" --more-liberty "${liberty//%/$corner}" --work "$work" \
    --threads "$threads" --timeout "$limit" --sta "$sta" "${options[@]}"
done

# constraints read back, with ideal clocks and after the tree
for mode in func shift; do
  for tree in 0 1; do
    run sdc "$work/sdc_${mode}_$tree.log" env HANDOFF_DESIGN="$level" HANDOFF_CORNER=slow \
      HANDOFF_NETLIST="$folder/$level.v" HANDOFF_SDC="$folder/$level.$mode.sdc" HANDOFF_CLOCK_TREE=$tree \
      HANDOFF_LIBERTY="${liberty//%/slow}" HANDOFF_THREADS="$threads" \
      "$sta" -no_init -no_splash -exit "$scripts/handoff_sdc.tcl"
  done
done

echo "handoff: $level checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
