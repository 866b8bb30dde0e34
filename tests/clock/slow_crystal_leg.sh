#!/usr/bin/env bash
# Clock tree check on a slowed crystal leg
#   tests/clock/slow_crystal_leg.sh TREE_DEF [OUT_DIR]
# Swaps the two NAND stages of the crystal leg's test mux for the weakest NAND in a copy of the DEF, which delays
# det_clk in monitor alone. The check must then fail on monitor against acquisition at the slow corner.
set -uo pipefail
cd "$(dirname "$0")/../.."

tree=${1:?tree DEF}
out=${2:-build/checks/clock_slow_leg}
mkdir -p "$out"
cells="u_clocks.u_xtal_tmux.u_nand_func u_clocks.u_xtal_tmux.u_nand_out"

# Swap the cells
cp "$tree" "$out/slow.def"
for cell in $cells; do
  echo "slow_crystal_leg: making $cell a nand2_1"
  sed -i -e "s/^\( *- ${cell//./\\.} \)sky130_fd_sc_hd__nand2_2 /\1sky130_fd_sc_hd__nand2_1 /" "$out/slow.def"
done
changed=$(diff "$tree" "$out/slow.def" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
  echo "slow_crystal_leg: $changed cells changed, not 2"
  echo "CLOCK LEG TEST FAIL"
  exit 1
fi

# Run the check and expect the failure
echo "slow_crystal_leg: running the clock tree check on $out/slow.def"
CLOCK_OUT=$out CLOCK_DEF=$out/slow.def openroad -no_init -no_splash -exit -threads 1 scripts/check_clock_tree.tcl \
  > "$out/check.log" 2>&1
status=$?
grep "^check_clock_tree: \(FAIL\|ss_100C_1v60 monitor\)" "$out/check.log"
tail -1 "$out/check.log"
if [ $status -eq 0 ]; then
  echo "slow_crystal_leg: the check passed on a slowed crystal leg"
  echo "CLOCK LEG TEST FAIL"
  exit 1
fi
if ! grep -q "FAIL ss_100C_1v60: monitor against acquisition" "$out/check.log"; then
  echo "slow_crystal_leg: the check failed, but not on monitor against acquisition"
  echo "CLOCK LEG TEST FAIL"
  exit 1
fi
echo "CLOCK LEG TEST PASS"
