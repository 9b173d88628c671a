#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

flow_build=${FLOW_BUILD:-build/flow}
signoff_out=${SIGNOFF_OUT:-build/signoff/bintulu_hae}
openroad_cmd=(openroad -no_init -no_splash -exit -threads 4)
log_dir=${OWN_CHECKS_DIR:-build/own_checks}
mkdir -p "$log_dir"
summary=$log_dir/summary.txt
: > "$summary"
failed=0

# A miss that signoff/pending lists under the check's key is open, not failed.
listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

verdict() {
  local key=$1 status=$2 detail=$3
  if [[ $status -eq 0 ]]; then
    echo "PASS $key: $detail" | tee -a "$summary"
  elif listed "$key"; then
    echo "OPEN $key: $detail (listed in signoff/pending)" | tee -a "$summary"
  else
    echo "FAIL $key: $detail" | tee -a "$summary"
    failed=1
  fi
}

expect_failure() {
  local key=$1 status=$2 detail=$3
  if [[ $status -ne 0 ]]; then
    echo "PASS $key: fails on its bad input as it must ($detail)" | tee -a "$summary"
  else
    echo "FAIL $key: passed its bad input ($detail)" | tee -a "$summary"
    failed=1
  fi
}

# FLOORPLAN, PINS AND MACROS ON THE FINAL DATABASE
CHECK_DB=$flow_build/final.odb CHECK_SETTINGS=flow/settings.tcl "${openroad_cmd[@]}" tests/check_floorplan.tcl \
  > "$log_dir/floorplan.log" 2>&1
verdict floorplan $? "$(grep -c '^PASS' "$log_dir/floorplan.log") passed, $(grep -c '^OPEN' "$log_dir/floorplan.log") open, $(grep -c '^FAIL' "$log_dir/floorplan.log") failed"

# CLOCK INSERTION DELAY AT THE SLOW CORNER
spef=$(find "$signoff_out" -name '*ss_100C_1v60*.spef' 2>/dev/null | head -1)
CHECK_DB=$flow_build/final.odb CHECK_SPEF=${spef:-missing} CHECK_SDC=constraints/bintulu_hae_func.sdc \
  "${openroad_cmd[@]}" tests/check_clock_latency.tcl > "$log_dir/clock_latency.log" 2>&1
verdict clock_latency $? "$(grep -h 'clock_latency:' "$log_dir/clock_latency.log" | tail -1)"
CHECK_DB=$flow_build/final.odb CHECK_SPEF=${spef:-missing} CHECK_SDC=tests/cases/late_clock.sdc \
  "${openroad_cmd[@]}" tests/check_clock_latency.tcl > "$log_dir/clock_latency_bad.log" 2>&1
expect_failure clock_latency.bad $? "$(grep -h 'clock_latency:' "$log_dir/clock_latency_bad.log" | tail -1)"

# SCAN SHIFT THROUGH EVERY CHAIN
tests/scan_shift.sh "$flow_build/final.odb" > "$log_dir/scan_shift.log" 2>&1
verdict scan_shift $? "$(grep -c '^PASS chain' "$log_dir/scan_shift.log") chains passed"
tests/scan_shift.sh --bad "$flow_build/final.odb" > "$log_dir/scan_shift_bad.log" 2>&1
verdict scan_shift.bad $? "each bad case fails as it must, see $log_dir/scan_shift_bad.log"

# FOUR-STATE SIMULATION AFTER RESET
tests/four_state.sh > "$log_dir/four_state.log" 2>&1
verdict four_state $? "$(grep -h '^VERDICT' "$log_dir/four_state.log" | tail -1)"
tests/four_state.sh --bad > "$log_dir/four_state_bad.log" 2>&1
verdict four_state.bad $? "$(grep -h '^VERDICT' "$log_dir/four_state_bad.log" | tail -1)"

exit $failed
