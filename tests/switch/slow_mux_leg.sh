#!/usr/bin/env bash
# Timed switching check on a slowed clock mux leg
#   tests/switch/slow_mux_leg.sh NETLIST SDF [OUT_DIR]
# Gives the PLL leg's gate enable flop a 6 ns clock-to-output in a copy of the slow corner's delay file. The clock
# tree clocks that flop on the leg's falling edge through delay cells, about 3.1 ns at ss (0.2 ns ahead of the det_clk
# tree's target), so its enable then changes about 9.1 ns after the falling edge at the leg gate, inside the next high
# phase (6.17 to 12.35 ns), and switching cuts a det_clk phase to about 3 ns. The timed check must fail on that phase.
# A clock-to-output of 9 ns would move the change to the next falling edge, where it cuts a phase by only tens of
# picoseconds.
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:?netlist}
sdf=${2:?delay file}
out=${3:-build/checks/switch-timed-self-test}
mkdir -p "$out"
instance='u_clocks\.u_det_mux\.pll_en_q\[1\]\$_DFF_NN0_'

# Slow the enable flop
echo "slow_mux_leg: giving ${instance//\\/} a 6 ns clock-to-output"
INSTANCE="(INSTANCE $instance)" awk '
  index($0, ENVIRON["INSTANCE"]) { inside = 1 }
  inside && /^ *\(IOPATH CLK_N Q / { sub(/\(IOPATH CLK_N Q .*/, "(IOPATH CLK_N Q (6.0000::6.0000) (6.0000::6.0000))"); inside = 0 }
  /^ *\(CELL *$/ { inside = 0 }
  { print }' "$sdf" > "$out/slow.sdf"
changed=$(diff "$sdf" "$out/slow.sdf" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "slow_mux_leg: $changed delay rows changed, not 1"
  echo "SWITCH LEG TEST FAIL"
  exit 1
fi

# Run the check and expect the failure
echo "slow_mux_leg: running the timed check with 10 switches each way"
scripts/check_switch_timed.sh --netlist "$netlist" --sdf "$out/slow.sdf" --corner ss --delays max --switches 10 \
  --out "$out/check" > "$out/check.log" 2>&1
status=$?
grep -E "^check_switch_timed: (FAIL|ss (annotation|switching|whole)|ss simulation)" "$out/check.log"
grep -m3 "ERROR det_clk" "$out/check/run.log"
tail -1 "$out/check.log"
if [ $status -eq 0 ]; then
  echo "slow_mux_leg: the check passed with a slowed leg enable"
  echo "SWITCH LEG TEST FAIL"
  exit 1
fi
if ! grep -q "ERROR det_clk \(high\|low\) phase of " "$out/check/run.log"; then
  echo "slow_mux_leg: the check failed, but not on a short det_clk phase"
  echo "SWITCH LEG TEST FAIL"
  exit 1
fi
if grep -q "^check_switch_timed: FAIL ss: \(cells\|iopaths\|interconnects\|checks\|macros\|parse\|constructs\|negative_delays\|delay file\)" \
  "$out/check.log"; then
  echo "slow_mux_leg: the slowed delay file was not fully annotated"
  echo "SWITCH LEG TEST FAIL"
  exit 1
fi
echo "SWITCH LEG TEST PASS"
