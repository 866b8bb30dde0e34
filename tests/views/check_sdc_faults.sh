#!/usr/bin/env bash
# Hand-off constraints check on faulty files
#   VIEW_SESSION="LAYOUT TOOL COMMAND" tests/views/check_sdc_faults.sh HANDOFF_DIR CHECK_DIR [OUT_DIR]
# CHECK_DIR holds the project side of the acq check from make views, which every case here reuses.

set -uo pipefail
cd "$(dirname "$0")/../.."

handoff=${1:?hand-off folder}
checks=${2:?view check folder}
work=${3:-build/afd/views/checks/sdc-faults}
session=${VIEW_SESSION:?command of a layout tool session}
mode=acq

for file in "$handoff/afd_$mode.sdc" "$handoff/afd.v" "$handoff/afd_ss.spef" "$checks/project-$mode.slack" \
  "$checks/project-$mode.sdc"; do
  if [[ ! -s $file ]]; then
    echo "sdc faults: no $file, run make views first"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# Set up a hand-off folder with one constraints file changed
make_case() {
  local name=$1
  shift
  mkdir -p "$work/$name/handoff" "$work/$name/checks"
  ln -s "$(realpath "$handoff/afd.v")" "$work/$name/handoff/afd.v"
  ln -s "$(realpath "$handoff/afd_ss.spef")" "$work/$name/handoff/afd_ss.spef"
  cp "$checks/project-$mode.slack" "$checks/project-$mode.sdc" "$work/$name/checks/"
  "$@" "$handoff/afd_$mode.sdc" > "$work/$name/handoff/afd_$mode.sdc"
  if [[ $name != as_written ]] && cmp -s "$handoff/afd_$mode.sdc" "$work/$name/handoff/afd_$mode.sdc"; then
    echo "sdc faults: the edit for $name changed nothing in $handoff/afd_$mode.sdc"
    exit 1
  fi
}

# Run the check on one case and expect the given verdict
expect() {
  local name=$1 verdict=$2 pattern=$3
  echo "sdc faults: $name"
  local status=0
  CHECK_SIDE=handoff CHECK_MODE=$mode CHECK_OUT="$work/$name/checks" HANDOFF="$work/$name/handoff" \
    $session scripts/check_handoff_sdc.tcl > "$work/$name.log" 2>&1 || status=$?
  if [[ $verdict == pass && $status -eq 0 ]] && grep -q '^SDC CHECK PASS$' "$work/$name.log"; then
    echo "sdc faults: $name passes"
    passed=$((passed + 1))
  elif [[ $verdict == fail && $status -ne 0 ]] && grep -q "check_handoff_sdc: FAIL .*$pattern" "$work/$name.log"; then
    echo "sdc faults: $name caught"
    passed=$((passed + 1))
  else
    echo "sdc faults: $name NOT as expected (exit $status)"
    grep '^check_handoff_sdc\|^SDC CHECK' "$work/$name.log" | tail -5
    failed=$((failed + 1))
  fi
}

# Take the file as written
make_case as_written cat
expect as_written pass ""

# Name a pin that the netlist lacks
make_case unmatched_pin sed -e 's|u_clocks\.u_det_mux\.u_gate_xtal/Y|u_clocks.u_det_mux.u_gate_xtal/C|'
expect unmatched_pin fail "get_pins u_clocks.u_det_mux.u_gate_xtal/C matches nothing"

# Source a file of this machine
make_case sourced_file sed -e '0,/^create_clock/s|^create_clock|source /opt/signoff/sdc.tcl\ncreate_clock|'
expect sourced_file fail "reaches outside the file: source /opt/signoff/sdc.tcl"

# Shorten the east output budget
make_case output_budget sed -e '/^set_output_delay -clock det_clk .* -max 5.6 .*dec_/s/-max 5.6/-max 5.0/'
expect output_budget fail "missing: set_output_delay"

# Drop the hold exception of the sample FIFO crossing
make_case dropped_exception sed -e '/^set_false_path -hold -from \[get_clocks smp_clk\] -to \[get_clocks det_clk\]$/d'
expect dropped_exception fail "missing: set_false_path"

echo "sdc faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
