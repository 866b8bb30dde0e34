#!/usr/bin/env bash
# Clock source switching on the timed final netlist
#   scripts/check_switch_timed.sh --netlist FILE --sdf FILE --corner NAME --delays min|max --out DIR
#     [--seed N] [--switches N] [--timeout SECONDS] [--judge-only]
# --judge-only judges the run.log and timing_checks.tsv that a simulation left in DIR, without simulating.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=""
sdf=""
corner=""
delays=""
out=""
seed=1
switches=""
limit=3600
judge_only=0
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --sdf) sdf=$2; shift 2 ;;
    --corner) corner=$2; shift 2 ;;
    --delays) delays=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --switches) switches=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --judge-only) judge_only=1; shift ;;
    *) echo "check_switch_timed: unknown option $1"; echo "SWITCH TIMED FAIL"; exit 1 ;;
  esac
done

failures=0
fail() {
  echo "check_switch_timed: FAIL $corner: $*"
  failures=$((failures + 1))
}

stop() {
  fail "$*"
  echo "SWITCH TIMED FAIL $corner"
  exit 1
}

[ -n "$netlist" ] && [ -n "$sdf" ] && [ -n "$corner" ] && [ -n "$out" ] || stop "--netlist, --sdf, --corner and --out are needed"
case "$delays" in min|max) ;; *) stop "--delays must be min or max" ;; esac
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
[ -s "$netlist" ] || stop "no netlist $netlist"
[ -s "$sdf" ] || stop "no delay file $sdf"
mkdir -p "$out" || stop "cannot make $out"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
memories=(sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8)
scope=afd_switch_tb.dut

# Find the det_clk root net, the output of the det_clk test mux
root=$(gawk '/[\\]u_clocks[.]u_det_tmux[.]u_nand_out / { found = 1 }
  found && match($0, /[.]Y[(]([A-Za-z_][A-Za-z0-9_$]*)[)]/, net) { print net[1]; exit }' "$netlist")
[ -n "$root" ] || stop "no plain net name on the det_clk test mux output in $netlist"
echo "check_switch_timed: $corner, netlist $netlist, delays $sdf ($delays), det_clk root net $root"

# List the timed cell models, the SRAM models, the netlist and the bench
# The SRAM models have no specify block, so the simulator times them at their pins.
list=$out/afd_switch_tb.f
{
  echo "$kit/primitives.v"
  echo "$kit/sky130_fd_sc_hd.v"
  for memory in "${memories[@]}"; do
    echo "tb/models/$memory.v"
  done
  realpath "$netlist"
  echo "+incdir+tb"
  echo "+define+AFD_DET_CLK_ROOT=dut.$root"
  echo tb/afd_model.sv
  echo tb/afd_switch_tb.sv
} > "$list"
while read -r file; do
  case "$file" in +*) continue ;; esac
  [ -f "$file" ] || stop "missing input $file"
done < "$list"

# Check that every timed netlist instance has delays
python3 scripts/check_sdf_coverage.py --netlist "$netlist" --sdf "$sdf" --models "$kit/sky130_fd_sc_hd.v" \
  --macros "${memories[@]}" --delays "$delays" --root "$root" > "$out/coverage.log" 2>&1
grep '^check_sdf_coverage: ' "$out/coverage.log" | head -30
tail -1 "$out/coverage.log" | grep -q '^SDF COVERAGE PASS$' || fail "delay file coverage, see $out/coverage.log"

# Simulate
plusargs=("+seed=$seed")
[ -z "$switches" ] || plusargs+=("+switches=$switches")
log=$out/run.log
if [ $judge_only = 1 ]; then
  [ -s "$log" ] && [ -f "$out/timing_checks.tsv" ] || stop "no run.log and timing_checks.tsv in $out to judge"
  echo "check_switch_timed: judging the simulation of $corner in $log, not simulating"
else
  echo "check_switch_timed: simulating $corner, seed $seed, log $log"
  start=$(date +%s)
  timeout "$limit" tools/sim.sh timed "$list" afd_switch_tb "$scope" "$sdf" "$delays" "$out/timing_checks.tsv" "$seed" \
    "${plusargs[@]}" > "$log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  echo "check_switch_timed: $corner simulation took $seconds s"
  [ $status -ne 124 ] || stop "time-out after $limit s"
  [ $status -eq 0 ] || fail "simulator exit $status"
fi
grep -E "ERROR|BENCH" "$log" | head -20
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
[ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log" || fail "bench verdict '${verdict:-none}'"

# Read the phase figures
floor=$(sed -n 's/^[0-9.]* ns det_clk phases of at least \([0-9.]*\) ns required$/\1/p' "$log" | head -1)
[ -n "$floor" ] || stop "no phase floor in $log"
report_phases() {
  local label=$1 pattern=$2 line high low count
  line=$(grep -E "^[0-9.]+ ns ${pattern}[0-9]+ phases measured" "$log" | tail -1)
  if ! [[ $line =~ ([0-9]+)\ phases\ measured.*shortest\ high\ ([0-9.]+)\ ns,\ shortest\ low\ ([0-9.]+)\ ns$ ]]; then
    fail "no phase figures for $label"
    return
  fi
  count=${BASH_REMATCH[1]} high=${BASH_REMATCH[2]} low=${BASH_REMATCH[3]}
  echo "check_switch_timed: $corner $label: shortest high $high ns, shortest low $low ns ($count phases)"
  [ "$count" -gt 0 ] || fail "no phases measured for $label"
  awk -v high="$high" -v low="$low" -v floor="$floor" 'BEGIN { exit !(high >= floor && low >= floor) }' || \
    fail "$label has a phase under $floor ns"
}
report_phases "switching to the crystal" "switching to the crystal: "
report_phases "switching to the PLL" "switching to the PLL: "
report_phases "whole run" ""

# Judge the annotation
figures=$out/annotation.txt
tools/sim.sh annotation "$log" > "$figures" 2> "$out/annotation.err" || stop "$(cat "$out/annotation.err")"
figure() {
  local value
  value=$(awk -v name="$1" '$1 == name { print $2 }' "$figures")
  [ -n "$value" ] || value=missing
  echo "$value"
}
expect_equal() {
  [ "$(figure "$1")" = "$(figure "$2")" ] || fail "$1 $(figure "$1") against $2 $(figure "$2")"
}
expect_zero() {
  local name
  for name in "$@"; do
    [ "$(figure "$name")" = 0 ] || fail "$name $(figure "$name")"
  done
}
expect_equal cells_matched cells
expect_equal iopaths_applied iopaths
# A wire to an output port whose delay rounds to zero at the simulation's 1 ps precision has nothing to apply
zero_wires=$(sed -n 's/^check_sdf_coverage: port wire rows without delay \([0-9]*\)$/\1/p' "$out/coverage.log")
if [ -z "$zero_wires" ]; then
  fail "no count of port wires without delay in $out/coverage.log"
elif [ "$(figure interconnects_applied)" != "$(($(figure interconnects) - zero_wires))" ]; then
  fail "interconnects_applied $(figure interconnects_applied) against interconnects $(figure interconnects) less" \
    "$zero_wires port wires without delay"
fi
expect_equal checks_applied checks
expect_equal macros_matched macros
expect_zero cells_not_found cells_type_mismatch interconnects_unresolved constructs_skipped parse_errors
negative=$(sed -n 's/^check_sdf_coverage: negative delay values clamped \([0-9]*\)$/\1/p' "$out/coverage.log")
[ "$(figure negative_delays_clamped)" = "${negative:-unknown}" ] || \
  fail "$(figure negative_delays_clamped) negative delays clamped, ${negative:-unknown} in the delay file that round to a step"
sram_count=$(grep -cE '^ *sky130_sram_' "$netlist")
[ "$(figure macros)" = "$sram_count" ] || fail "$(figure macros) SRAMs timed at their pins, $sram_count in the netlist"
echo "check_switch_timed: $corner annotation: cells $(figure cells_matched) of $(figure cells), IOPATH $(figure iopaths_applied)" \
  "of $(figure iopaths), INTERCONNECT $(figure interconnects_applied) of $(figure interconnects)" \
  "(${zero_wires:-unknown} port wires without delay)," \
  "TIMINGCHECK $(figure checks_applied) of $(figure checks), SRAMs at their pins $(figure macros_matched) of $(figure macros)," \
  "parse errors $(figure parse_errors), skipped $(figure constructs_skipped)," \
  "negative delays clamped to zero $(figure negative_delays_clamped)"

# Every empty delay value must be the unused edge of an asynchronous set or reset arc
empty_rows=$(grep -c '()' "$sdf")
other_rows=$(grep '()' "$sdf" | grep -cvE '^ *\(IOPATH (RESET_B|SET_B) Q(_N)? \(\) \([0-9.:]+\)\)$')
[ "$empty_rows" = "$(figure empty_values)" ] || fail "$(figure empty_values) empty delay values read, $empty_rows in the file"
[ "$other_rows" = 0 ] || fail "$other_rows empty delay values outside set and reset arcs"
echo "check_switch_timed: $corner empty delay values: $(figure empty_values), each the unused edge of a set or reset arc"
echo "check_switch_timed: $corner negative timing-check limits: $(figure negative_check_delayed_nets) delayed nets on" \
  "$(figure negative_check_instances) instances, up to $(figure negative_check_shift_ticks) ps," \
  "$(figure negative_check_pairs_infeasible) limit pairs with no common solution"

# Timing-check violations are allowed only where a register takes an asynchronous input by design
# The checks only report, so a violation changes no value. Synchronizer first stages take asynchronous inputs. The
# scheduler registers the FIFO head words and marks in every cycle, and uses them only with a pop, which the
# synchronized write pointer allows once the word is stable, so a capture during a write is never used.
tools/sim.sh violations "$out/timing_checks.tsv" "$scope" > "$out/violations.tsv" 2> "$out/violations.err" || \
  stop "$(cat "$out/violations.err")"
first_stage='(^|[.])stage_q\[0\]\$_DFF_|^u_clocks[.]u_det_mux[.](pll|xtal)_en_q\[0\]\$_DFF_'
head_word='^u_engine[.]u_sched[.](lane_sample|lane_mark|mark_q)\['
counted=$(awk -F'\t' '{ sum += $4 } END { print sum + 0 }' "$out/violations.tsv")
[ "$counted" = "$(figure violations)" ] || fail "$(figure violations) timing-check violations reported, $counted in the report"
export FIRST_STAGE=$first_stage HEAD_WORD=$head_word
tally() {
  awk -F'\t' -v name="$1" '$1 ~ ENVIRON[name] { sum += $4; cells[$1] = 1 } END { print sum + 0 " on " length(cells) }' \
    "$out/violations.tsv"
}
awk -F'\t' '$1 !~ ENVIRON["FIRST_STAGE"] && $1 !~ ENVIRON["HEAD_WORD"]' "$out/violations.tsv" > "$out/violations_elsewhere.tsv"
echo "check_switch_timed: $corner timing-check violations: $(tally FIRST_STAGE) synchronizer first stages," \
  "$(tally HEAD_WORD) FIFO head registers, $(awk -F'\t' '{ sum += $4 } END { print sum + 0 }' \
  "$out/violations_elsewhere.tsv") elsewhere"
awk -F'\t' '$1 ~ ENVIRON["HEAD_WORD"]' "$out/violations.tsv" | sed 's/^/check_switch_timed:   head register /'
if [ -s "$out/violations_elsewhere.tsv" ]; then
  head -10 "$out/violations_elsewhere.tsv" | sed 's/^/check_switch_timed:   /'
  fail "timing-check violations outside synchronizer first stages and FIFO head registers, see $out/violations_elsewhere.tsv"
fi
[ "$(figure violations_change_values)" = 0 ] || echo "check_switch_timed: $corner timing-check violations set registers unknown"

if [ $failures -gt 0 ]; then
  echo "SWITCH TIMED FAIL $corner"
  exit 1
fi
echo "SWITCH TIMED PASS $corner"
