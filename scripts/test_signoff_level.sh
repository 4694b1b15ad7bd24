#!/bin/bash
# usage: scripts/test_signoff_level.sh [LEVEL_SCRIPT]
# Runs the sign-off level script against a stand-in signoff command for each verdict
# and fails unless the pass file is kept for SIGNOFF PASS alone.
set -uo pipefail
script=$(realpath "${1:-scripts/signoff_level.sh}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/signoff" <<'STANDIN'
#!/bin/bash
echo "signoff stand-in: $*"
echo "$VERDICT"
exit "$STATUS"
STANDIN
chmod +x "$work/signoff"
echo hash > "$work/level.hash"

failed=0
expect() {
  local verdict=$1 status=$2 kept=$3
  mkdir -p "$work/out"
  rm -f "$work/out/level.pass"
  echo stale > "$work/out/level.pass"
  VERDICT=$verdict STATUS=$status SIGNOFF=$work/signoff "$script" level 1 "$work/out" "$work/level.hash" --record
  if [ -f "$work/out/level.pass" ]; then got=yes; else got=no; fi
  if [ "$got" = "$kept" ]; then
    echo "ok    '$verdict' exit $status: pass file $got"
  else
    echo "FAIL  '$verdict' exit $status: pass file $got, expected $kept"
    failed=1
  fi
}

expect "SIGNOFF PASS level: 29 checks passed" 0 yes
expect "SIGNOFF OPEN level (not signed off): 1 pending" 0 no
expect "SIGNOFF PARTIAL level (not signed off): 1 passed" 0 no
expect "SIGNOFF FAIL level: 2 failed" 1 no
expect "SIGNOFF ERROR level: configuration" 2 no
expect "" 0 no
expect "SIGNOFF PASS level: 29 checks passed" 1 no
exit $failed
