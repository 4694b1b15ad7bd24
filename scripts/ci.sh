#!/bin/bash
# usage: scripts/ci.sh
# Runs every CI check in turn, prints each verdict and a closing count.
set -uo pipefail

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/        /'
  fi
}

# tools
need() {
  local missing=()
  for tool in "$@"; do
    command -v "$tool" > /dev/null || missing+=("$tool")
  done
  if [ ${#missing[@]} -ne 0 ]; then
    echo "missing tools: ${missing[*]}"
    return 1
  fi
}
step tools need make tclsh python3 yosys openroad sta verilator signoff md5sum

# model, programs and descriptions
step assembler python3 tools/cgra_asm.py --self-test
step model python3 model/cgra_model.py --self-test
step cases python3 tools/gen_cases.py --check
step designs python3 scripts/design_json.py --check

# make signoff keeps a level's pass file on SIGNOFF PASS alone
step signoff_pass_file scripts/test_signoff_level.sh

# sign-off of the sources
step signoff_tile_rtl signoff run signoff/cgra_tile.toml --only "$SIGNOFF_RTL_CHECKS" -j "$NUM_THREADS" --out "$out/signoff_tile_rtl"
step signoff_top_rtl signoff run signoff/cgra_top.toml --only "$SIGNOFF_RTL_CHECKS" -j "$NUM_THREADS" --out "$out/signoff_top_rtl"

# power window of both configurations against the sustained run's markers
step power_window python3 scripts/check_power_window.py "$out/signoff_top_rtl/bench/run.test=workload.log"

# clock gates against their root clocks
# The check binds itself to every ICG cell, which sign-off's bench rules forbid, so the bench runs here a
# second time with it.
step gate_clocks python3 scripts/own_gate_clocks.py --work "$out/gate_clocks" --threads "$NUM_THREADS"

# flow through placement of the tile, and the top's synthesis
step tile_place make tile-place
step top_synth make synth-top check-sdc
step tile_floorplan_check make tile-check-floorplan
step tile_early signoff run signoff/cgra_tile.toml --early build/cgra_tile/5_place.odb --out "$out/tile_early"
step top_early signoff run signoff/cgra_top.toml --early build/cgra_top/1_synth.v --out "$out/top_early"

echo
if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
