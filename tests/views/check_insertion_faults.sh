#!/usr/bin/env bash
# Insertion report on faulty measurements
#   tests/views/check_insertion_faults.sh CLOCK_TREE_DIR [OUT_DIR]
# CLOCK_TREE_DIR holds the table and the log of the clock tree check that make views ran.

set -uo pipefail
cd "$(dirname "$0")/../.."

measured=${1:?clock tree folder}
work=${2:-build/afd/views/checks/insertion-faults}
table=$measured/clock_tree.tsv
log=$measured/check.log

if [[ ! -s $table || ! -s $log ]]; then
  echo "insertion faults: no table or log in $measured, run make views first"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# Run the report on one case and expect the given verdict
expect() {
  local name=$1 verdict=$2 pattern=$3 case_table=$4 case_log=$5
  echo "insertion faults: $name"
  local status=0
  tclsh scripts/insertion_report.tcl "$case_table" "$case_log" "$work/$name.rpt" "$work/$name.rst" \
    > "$work/$name.log" 2>&1 || status=$?
  if [[ $verdict == pass && $status -eq 0 ]] && grep -q '^INSERTION REPORT PASS$' "$work/$name.log"; then
    echo "insertion faults: $name passes"
    passed=$((passed + 1))
  elif [[ $verdict == fail && $status -ne 0 ]] && grep -q "insertion_report: .*$pattern" "$work/$name.log"; then
    echo "insertion faults: $name caught"
    passed=$((passed + 1))
  else
    echo "insertion faults: $name NOT as expected (exit $status)"
    tail -3 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Make a faulty copy, and stop if the edit found nothing to change
make_copy() {
  local input=$1 output=$2
  shift 2
  "$@" "$input" > "$output"
  if cmp -s "$input" "$output"; then
    echo "insertion faults: the edit for $output changed nothing in $input"
    exit 1
  fi
}

# Take the measurement as it is
expect as_measured pass "" "$table" "$log"

# Lose the fast corner of monitor
make_copy "$table" "$work/no_mon_ff.tsv" sed -e '/^mon\tff_n40C_1v95\t/d'
expect no_mon_ff fail "no measurement of mon at ff_n40C_1v95" "$work/no_mon_ff.tsv" "$log"

# Lose one SRAM clock pin
make_copy "$table" "$work/seven_srams.tsv" awk -F '\t' -v OFS='\t' '$1 == "acq" && $2 == "tt_025C_1v80" {$4 = 7} {print}'
expect seven_srams fail "acq tt_025C_1v80: 7 SRAM clock pins measured" "$work/seven_srams.tsv" "$log"

# Cut the check off before its verdict
make_copy "$log" "$work/no_verdict_check.log" grep -v '^CLOCK TREE CHECK'
expect no_verdict fail "no verdict" "$table" "$work/no_verdict_check.log"

echo "insertion faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
