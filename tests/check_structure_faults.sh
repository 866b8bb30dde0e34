#!/usr/bin/env bash
# Structure check on faulty timing reports
#
# The structure check accepts an unconstrained endpoint only behind clocks
# that the mode holds.  Each case below copies the placement's timing logs
# and reports, spoils the shift report in one way, and expects the check to
# fail with the matching message.
# Usage: tests/check_structure_faults.sh PLACE_DIR WORK_DIR (LAYOUT names the
# layout tool, as the Makefile sets it)

set -euo pipefail
cd "$(dirname "$0")/.."

place_dir=${1:-build/afd/place}
work=${2:-build/afd/ci/structure_faults}
threads=${THREADS:-4}
: "${LAYOUT:?LAYOUT names the layout tool}"

report=$place_dir/timing-shift.rpt
if [[ ! -s $report || ! -s $place_dir/afd.odb ]]; then
  echo "structure faults: no placed database or shift report in $place_dir"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# Run the check on one spoiled copy of the reports and expect the given failure
expect_failure() {
  local name=$1 pattern=$2
  echo "structure faults: $name"
  local status=0
  PLACE_DIR=$work/$name STAGE_INPUT=$place_dir/afd.odb \
    $LAYOUT -exit -no_init -no_splash -threads "$threads" -log "$work/$name.log" flow/check.tcl \
    > /dev/null 2>&1 || status=$?
  if [[ $status -ne 0 ]] && grep -Eq "check: FAIL .*($pattern)" "$work/$name.log"; then
    echo "structure faults: $name caught"
    passed=$((passed + 1))
  else
    echo "structure faults: $name NOT caught (exit $status)"
    grep "check:" "$work/$name.log" | tail -5 || true
    failed=$((failed + 1))
  fi
}

# Copy the reports for one case
prepare() {
  mkdir -p "$work/$1"
  cp "$place_dir"/timing-*.log "$place_dir"/timing-*.rpt "$work/$1/"
}

# The shift report must list held SRAM clocks and endpoints behind them
# The list also holds the spare flops' clock pins, behind gates tied off, so an SRAM clock pin is picked by name.
held=$(awk '/unclocked register\/latch pins/{f=1; next} f && /^  /{print $1; next} {f=0}' "$report" | grep -m1 '_sram/clk[01]$' || true)
if [[ -z $held ]]; then
  echo "structure faults: the shift report lists no held SRAM clock pin to spoil"
  exit 1
fi

# 1. A timed endpoint, launched by a running clock, among the unconstrained ones
free=$(awk '/^Endpoint/{f=1; next} f && $2 ~ /^\(sky130/ {print $1; exit}' "$report")
if [[ -z $free ]]; then
  echo "structure faults: no timed register input found in the shift report"
  exit 1
fi
prepare free_register
awk -v pin="$free" '
  match($0, /There are ([0-9]+) unconstrained endpoints/) {
    n = substr($0, RSTART + 10) + 1; sub(/[0-9]+ unconstrained/, n " unconstrained"); print; print "  " pin; next
  } {print}' "$report" > "$work/free_register/timing-shift.rpt"
expect_failure free_register "unconstrained endpoint .*not held"

# 2. One SRAM clock that the mode no longer holds
prepare running_sram_clock
awk -v pin="$held" '
  match($0, /There are ([0-9]+) unclocked register\/latch pins/) {
    n = substr($0, RSTART + 10) - 1; sub(/[0-9]+ unclocked/, n " unclocked"); print; next
  } $1 == pin && /^  / {next} {print}' "$report" > "$work/running_sram_clock/timing-shift.rpt"
expect_failure running_sram_clock "macro clock $held is not held|launched from $held"

# 3. A count that differs from the pins listed
prepare short_list
awk '
  match($0, /There are ([0-9]+) unconstrained endpoints/) {
    n = substr($0, RSTART + 10) + 1; sub(/[0-9]+ unconstrained/, n " unconstrained")
  } {print}' "$report" > "$work/short_list/timing-shift.rpt"
expect_failure short_list "unconstrained endpoints announced"

echo "faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
