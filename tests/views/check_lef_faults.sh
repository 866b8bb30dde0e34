#!/usr/bin/env bash
# Abstract check on faulty abstracts
#   tests/views/check_lef_faults.sh ABSTRACT.lef FINAL.def [OUT_DIR]

set -uo pipefail
cd "$(dirname "$0")/../.."

lef=${1:?abstract LEF}
def=${2:?final DEF}
work=${3:-build/afd/views/checks/lef-faults}

if [[ ! -s $lef || ! -s $def ]]; then
  echo "lef faults: no abstract at $lef or no layout at $def"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# Run the check on one input and expect the given verdict
expect() {
  local name=$1 verdict=$2 pattern=$3 input=$4
  echo "lef faults: $name"
  local status=0
  tclsh scripts/check_lef.tcl "$input" "$def" > "$work/$name.log" 2>&1 || status=$?
  if [[ $verdict == pass && $status -eq 0 ]] && grep -q '^LEF CHECK PASS$' "$work/$name.log"; then
    echo "lef faults: $name passes"
    passed=$((passed + 1))
  elif [[ $verdict == fail && $status -ne 0 ]] && grep -q "check_lef: FAIL .*$pattern" "$work/$name.log"; then
    echo "lef faults: $name caught"
    passed=$((passed + 1))
  else
    echo "lef faults: $name NOT as expected (exit $status)"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Make a faulty copy, and stop if the edit found nothing to change
make_copy() {
  local name=$1
  shift
  "$@" "$lef" > "$work/$name.lef"
  if cmp -s "$lef" "$work/$name.lef"; then
    echo "lef faults: the edit for $name changed nothing in $lef"
    exit 1
  fi
}

# Take the abstract as written
expect as_written pass "" "$lef"

# Move one east pin to met4
make_copy pin_met4 awk '/^ *PIN dec_locked\[3\]$/{pin=1} pin && /^ *LAYER met3 ;/{sub(/met3/, "met4"); pin=0} {print}'
expect pin_met4 fail "dec_locked.3. is on met4 at the east edge" "$work/pin_met4.lef"

# Move the ground straps to met4
make_copy supply_met4 awk '/^ *PIN VGND$/{pin=1} /^ *END VGND$/{pin=0} pin && /^ *LAYER met5 ;/{sub(/met5/, "met4")} {print}'
expect supply_met4 fail "supply pin VGND has a shape on met4" "$work/supply_met4.lef"

# Cover the supply straps with an obstruction
make_copy obstructed_met5 awk '/^ *LAYER met4 ;$/ && obs {print; getline; print; print "    LAYER met5 ;"; print; next} /^ *OBS$/{obs=1} {print}'
expect obstructed_met5 fail "obstruction on met5" "$work/obstructed_met5.lef"

# Leave one AXI pin out
make_copy pin_missing awk '/^ *PIN s_axi_rdata\[0\]$/{skip=1} !skip{print} /^ *END s_axi_rdata\[0\]$/{skip=0}'
expect pin_missing fail "s_axi_rdata.0. of the layout is missing" "$work/pin_missing.lef"

# Open met2 over the block
make_copy open_met2 awk '/^ *LAYER met2 ;$/ && obs {getline; next} /^ *OBS$/{obs=1} {print}'
expect open_met2 fail "met2 carries signal wiring and is not obstructed" "$work/open_met2.lef"

echo "lef faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
