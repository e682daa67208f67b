#!/usr/bin/env bash
# Spare check against planted faults
set -uo pipefail

database=${DATABASE:?}
work=${WORK:?}
mkdir -p "$work"
failed=""

# Plant each fault in a copy and expect the check to fail
for fault in removed resized threshold rail loaded revision; do
  echo "spare_faults: planting '$fault' in a copy of $database"
  if ! DATABASE=$database FAULT=$fault OUTPUT=$work/$fault.odb \
      openroad -no_init -no_splash -exit tests/cases/spare_faults.tcl > "$work/$fault.plant.log" 2>&1 ||
      ! grep -q "^spare_faults: $fault written" "$work/$fault.plant.log"; then
    echo "spare_faults: could not plant '$fault', see $work/$fault.plant.log"
    failed="$failed $fault"
    continue
  fi

  # Judge it against the clean reference, then against itself
  # The second pass shows that the rules alone catch it, as when a fault
  # was already in the placed database.
  for reference in clean self; do
    reference_db=$database
    [ "$reference" = self ] && reference_db=$work/$fault.odb
    log=$work/spare_check_${fault}_$reference.log
    DATABASE=$work/$fault.odb REFERENCE=$reference_db OWN_DIR=$work LOG_NAME=$(basename "$log" .log) \
      scripts/run_openroad.sh spare_check scripts/spare_check.tcl > /dev/null
    status=$?
    if (( status == 1 )) && grep -q "^spare_check: miss:" "$log"; then
      echo "spare_faults: '$fault' caught against the $reference reference: $(grep -m 1 '^spare_check: miss:' "$log" | cut -d' ' -f3-)"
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
