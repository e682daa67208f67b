#!/usr/bin/env bash
# Run one of the project's OpenROAD checks
set -uo pipefail

name=$1
script=$2
log_dir=${OWN_DIR:-${BUILD_DIR:-build/pollux_thp}/own_checks}
mkdir -p "$log_dir"
log=$log_dir/${LOG_NAME:-$name}.log

openroad -no_init -no_splash -threads "${NUM_CORES:-4}" -exit "$script" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Pass only on the check's own verdict
# OpenROAD can stop on a Tcl error and still exit with status 0.
if grep -q "^$name: FAIL" "$log"; then
  exit 1
fi
if (( status != 0 )) || ! grep -q "^$name: PASS" "$log"; then
  echo "$name: no verdict, OpenROAD exited with status $status (log in $log)"
  echo "$name: FAIL"
  exit 1
fi
