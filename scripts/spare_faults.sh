#!/usr/bin/env bash
# Spare check against planted faults
set -uo pipefail

database=${DATABASE:?}
work=${WORK:?}
jobs=${FAULT_JOBS:-6}
faults=${FAULTS:-removed resized threshold rail loaded revision}
fault_script=${FAULT_SCRIPT:-tests/cases/spare_faults.tcl}
clean_reference=${REFERENCE:-$database}
mkdir -p "$work"
failed=""

# Hold the unplanted database first
# A stepping's database is judged against the base layout's placement, so
# it must pass before its faults mean anything.
if [ "$clean_reference" != "$database" ]; then
  echo "spare_faults: checking $database as it is against $clean_reference"
  if DATABASE=$database REFERENCE=$clean_reference OWN_DIR=$work LOG_NAME=spare_check_unplanted \
      NUM_CORES=1 scripts/run_openroad.sh spare_check scripts/spare_check.tcl > /dev/null; then
    echo "spare_faults: $database passes as it is"
  else
    echo "spare_faults: $database fails as it is, see $work/spare_check_unplanted.log:"
    grep -E '^(spare_check: miss:|Error)' "$work/spare_check_unplanted.log" | head -5 | sed 's/^/  /'
    failed="$failed unplanted"
  fi
fi

# Plant each fault in a copy
planted=""
for fault in $faults; do
  echo "spare_faults: planting '$fault' in a copy of $database"
  if DATABASE=$database FAULT=$fault OUTPUT=$work/$fault.odb \
      openroad -no_init -no_splash -exit "$fault_script" > "$work/$fault.plant.log" 2>&1 &&
      grep -q "^spare_faults: $fault written" "$work/$fault.plant.log"; then
    planted="$planted $fault"
  else
    echo "spare_faults: could not plant '$fault', see $work/$fault.plant.log"
    failed="$failed $fault"
  fi
done

# Judge each against the clean reference and against itself, side by side
# The second pass shows that the rules alone catch it, as when a fault
# was already in the placed database.
running=0
for fault in $planted; do
  for reference in clean self; do
    reference_db=$clean_reference
    [ "$reference" = self ] && reference_db=$work/$fault.odb
    DATABASE=$work/$fault.odb REFERENCE=$reference_db OWN_DIR=$work LOG_NAME=spare_check_${fault}_$reference \
      NUM_CORES=1 scripts/run_openroad.sh spare_check scripts/spare_check.tcl > /dev/null &
    running=$((running + 1))
    if (( running >= jobs )); then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# Expect every run to fail on its fault
for fault in $planted; do
  for reference in clean self; do
    log=$work/spare_check_${fault}_$reference.log
    if grep -q "^spare_check: FAIL" "$log" && grep -q "^spare_check: miss:" "$log"; then
      echo "spare_faults: '$fault' caught against the $reference reference: $(grep -m 1 '^spare_check: miss:' "$log" | cut -d' ' -f3-)"
      grep '^spare_check: miss:' "$log" | sed -n '2,4p' | cut -d' ' -f3- | sed 's/^/  also: /'
    else
      echo "spare_faults: '$fault' not caught against the $reference reference, see $log"
      failed="$failed $fault/$reference"
    fi
  done
done

if [ -n "$failed" ]; then
  echo "spare_faults: FAIL:$failed"
  exit 1
fi
echo "spare_faults: PASS, every planted fault failed the spare check"
