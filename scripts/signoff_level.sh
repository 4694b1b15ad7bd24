#!/bin/bash
# usage: scripts/signoff_level.sh LEVEL THREADS SIGNOFF_DIR HASH_FILE [FLAGS...]
# Runs sign-off on one level and keeps HASH_FILE as SIGNOFF_DIR/LEVEL.pass only when
# the verdict, the log's last line, is SIGNOFF PASS. signoff run also exits 0 on
# SIGNOFF OPEN and SIGNOFF PARTIAL, so the exit status alone is not enough.
set -uo pipefail
level=$1
threads=$2
dir=$3
hash=$4
shift 4
signoff=${SIGNOFF:-signoff}

log=$dir/$level.log
rm -f "$dir/$level.pass"
"$signoff" run "signoff/$level.toml" -j "$threads" "$@" --out "$dir/$level" > "$log" 2>&1
status=$?
verdict=$(tail -n 1 "$log")
if [ $status -eq 0 ] && [[ $verdict == "SIGNOFF PASS"* ]]; then
  cp "$hash" "$dir/$level.pass"
fi
