#!/usr/bin/env bash
# Clock tree check on a cut SRAM clock
#   tests/clock/cut_sram_clock.sh TREE_DEF [OUT_DIR]
# Takes u_engine.u_hist_line0.u_sram/clk0 off its clock net in a copy of the DEF. The check must then fail on the
# SRAM count whatever else it finds.
set -uo pipefail
cd "$(dirname "$0")/../.."

tree=${1:?tree DEF}
out=${2:-build/checks/clock_cut}
mkdir -p "$out"

# Cut the clock pin out of its net
echo "cut_sram_clock: removing u_engine.u_hist_line0.u_sram clk0 from its clock net"
sed -e 's/ ( u_engine\.u_hist_line0\.u_sram clk0 )//' "$tree" > "$out/cut.def"
if cmp -s "$tree" "$out/cut.def"; then
  echo "cut_sram_clock: the DEF has no such connection"
  echo "CLOCK CUT TEST FAIL"
  exit 1
fi

# Run the check and expect the failure
echo "cut_sram_clock: running the clock tree check on $out/cut.def"
CLOCK_OUT=$out CLOCK_DEF=$out/cut.def openroad -no_init -no_splash -exit -threads 1 scripts/check_clock_tree.tcl \
  > "$out/check.log" 2>&1
status=$?
grep "^check_clock_tree: \(FAIL\|acq\|mon\|shift\)" "$out/check.log"
tail -1 "$out/check.log"
if [ $status -eq 0 ]; then
  echo "cut_sram_clock: the check passed on a cut clock"
  echo "CLOCK CUT TEST FAIL"
  exit 1
fi
if ! grep -q "SRAM clk0 pins, not 8" "$out/check.log"; then
  echo "cut_sram_clock: the check failed, but not on the SRAM count"
  echo "CLOCK CUT TEST FAIL"
  exit 1
fi
echo "CLOCK CUT TEST PASS"
