#!/usr/bin/env bash
# Clock tree check on cut SRAM clocks
#   tests/clock/cut_sram_clock.sh TREE_DEF [OUT_DIR]
# Takes u_engine.u_hist_line0.u_sram/clk0 and u_engine.u_hist_level0.u_sram/clk1 off their gate outputs in a copy
# of the DEF. The check must then fail on both pins whatever else it finds.
set -uo pipefail
cd "$(dirname "$0")/../.."

tree=${1:?tree DEF}
out=${2:-build/checks/clock_cut}
mkdir -p "$out"
cut_pins="u_engine.u_hist_line0.u_sram/clk0 u_engine.u_hist_level0.u_sram/clk1"

# Cut the clock pins out of their nets
cp "$tree" "$out/cut.def"
for pin in $cut_pins; do
  echo "cut_sram_clock: removing $pin from its gated clock net"
  inst=${pin%/*}
  sed -i -e "s/ ( ${inst//./\\.} ${pin##*/} )//" "$out/cut.def"
done
removed=$(diff "$tree" "$out/cut.def" | grep -c '^>')
if [ "$removed" -ne 2 ]; then
  echo "cut_sram_clock: $removed nets changed, not 2"
  echo "CLOCK CUT TEST FAIL"
  exit 1
fi

# Run the check and expect the failure
echo "cut_sram_clock: running the clock tree check on $out/cut.def"
CLOCK_OUT=$out CLOCK_DEF=$out/cut.def openroad -no_init -no_splash -exit -threads 1 scripts/check_clock_tree.tcl \
  > "$out/check.log" 2>&1
status=$?
grep "^check_clock_tree: \(FAIL\|tied\|acq\|mon\|shift\)" "$out/check.log"
tail -1 "$out/check.log"
if [ $status -eq 0 ]; then
  echo "cut_sram_clock: the check passed on cut clocks"
  echo "CLOCK CUT TEST FAIL"
  exit 1
fi
for pin in $cut_pins; do
  if ! grep -q "FAIL acq ss_100C_1v60: gated SRAM clock pin $pin is not a sink" "$out/check.log"; then
    echo "cut_sram_clock: the check failed, but not on $pin"
    echo "CLOCK CUT TEST FAIL"
    exit 1
  fi
done
echo "CLOCK CUT TEST PASS"
