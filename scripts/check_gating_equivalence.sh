#!/usr/bin/env bash
# Register clock gate equivalence check
#   scripts/check_gating_equivalence.sh [--out DIR] [--jobs N] [--timeout SECONDS] [--gated UNIT=FILE]
#                                       [--gate-model FILE] [UNIT ...]
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

out=build/afd/checks/gating
jobs=4
limit=900
units=()
gate_model=$root/tests/equivalence/sky130_fd_sc_hd__sdlclkp_2.sv
declare -A gated_file
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --gated) gated_file[${2%%=*}]=$(realpath "${2#*=}"); shift 2 ;;
    --gate-model) gate_model=$(realpath "$2"); shift 2 ;;
    -*) echo "check_gating_equivalence: unknown option $1"; echo "GATING EQUIVALENCE FAIL"; exit 1 ;;
    *) units+=("$1"); shift ;;
  esac
done

# Units with register clock gates, each with the leaf modules that both sides share and the proof depth
all_units=(burst_corr csr chan_sched axi_slave smp_fifo hyp_arbiter vsync_match)
declare -A shared=(
  [csr]="rtl/afd_pkg.sv"
  [axi_slave]="rtl/sync_bit.sv"
  [burst_corr]="rtl/sincos_table.sv"
  [chan_sched]="rtl/afd_pkg.sv rtl/wide_counter.sv"
  [hyp_arbiter]="rtl/afd_pkg.sv"
  [vsync_match]=""
  [smp_fifo]="rtl/sync_bit.sv"
)
declare -A gated_extra=(
  [burst_corr]="rtl/mult_2stage.sv"
)
declare -A reference_extra=(
  [burst_corr]="tests/equivalence/ref/mult_2stage_ref.sv"
)
declare -A depth=(
  [csr]=8
  [axi_slave]=8
  [burst_corr]=2
  [chan_sched]=8
  [hyp_arbiter]=8
  [vsync_match]=8
  [smp_fifo]=8
)

# Prove every unit on z3. Yices did not finish the correlator's base case in 15 minutes, and the installed
# Yices can pass a false property over a 64-bit sum.
solver=z3
[ ${#units[@]} -eq 0 ] && units=("${all_units[@]}")

fail() {
  echo "check_gating_equivalence: $*"
  echo "GATING EQUIVALENCE FAIL"
  exit 1
}

for tool in yosys sby yosys-smtbmc z3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
case "$out" in
  "$root"/rtl|"$root"/rtl/*) fail "refusing to write into rtl/" ;;
esac
mkdir -p "$out" || fail "cannot make $out"

# Find every unit that instantiates a clock gate, so that a newly gated unit cannot go unproved
for file in rtl/*.sv; do
  unit=$(basename "$file" .sv)
  case " ${all_units[*]} sram_event sram_level sram_line clk_gate " in
    *" $unit "*) ;;
    *) grep -q "^\s*clk_gate\b" "$file" && fail "$file instantiates clk_gate and has no proof here" ;;
  esac
done

# Write the proof task of one unit
# $1 unit, $2 task file
write_task() {
  local unit=$1 task=$2 file
  local gated=${gated_file[$unit]:-$root/rtl/$unit.sv}
  local files=(
    "$root/tests/equivalence/formal_initstate.sv"
    "$gate_model"
    "$root/rtl/clk_gate.sv"
  )
  for file in ${shared[$unit]} ${gated_extra[$unit]:-} ${reference_extra[$unit]:-}; do
    files+=("$root/$file")
  done
  files+=("$gated" "$root/tests/equivalence/ref/${unit}_ref.sv" "$root/tests/equivalence/miter/${unit}_miter.sv")
  for file in "${files[@]}" "$root/tests/equivalence/formal_initstate.v"; do
    [ -f "$file" ] || { echo "check_gating_equivalence: $unit: missing input $file"; return 1; }
  done

  {
    echo "[options]"
    echo "mode prove"
    echo "depth ${depth[$unit]}"
    echo "multiclock on"
    echo "timeout $limit"
    echo
    echo "[engines]"
    echo "smtbmc $solver"
    echo
    echo "[script]"
    echo "read_slang --top ${unit}_miter --blackboxed-module formal_initstate $(for file in "${files[@]}"; do printf '%s ' "$(basename "$file")"; done)"
    echo "read_verilog -formal -overwrite formal_initstate.v"
    echo "chformal -remove c:reference.* c:gated.*"
    echo "prep -top ${unit}_miter"
    echo "memory_map"
    echo "opt_clean"
    echo
    echo "[files]"
    for file in "${files[@]}" "$root/tests/equivalence/formal_initstate.v"; do
      echo "$file"
    done
  } > "$task"
}

# Prove one unit and write its verdict line
# $1 unit. The verdict goes to OUT/UNIT.verdict, and the exit status is 0 only for a full proof.
prove_unit() {
  local unit=$1 dir=$out/$unit start log step verdict status
  rm -rf "$dir" && mkdir -p "$dir"
  write_task "$unit" "$dir/$unit.sby" || { echo "$unit FAIL, the proof task cannot be written" > "$dir/$unit.verdict"; return 1; }

  start=$(date +%s)
  # Run the base case and the induction one after the other, so that each unit takes one thread
  timeout $((limit + 120)) sby -f -j 1 -d "$dir/run" "$dir/$unit.sby" > "$dir/sby.log" 2>&1
  status=$?
  local seconds=$(( $(date +%s) - start ))
  log=$dir/run/logfile.txt
  checks=$(grep -o "^ *[0-9]* *[$]check$" "$dir/run/model/design.log" 2>/dev/null | tail -1 | grep -o "[0-9]*")

  if [ $status -eq 124 ]; then
    verdict="FAIL, undecided: killed after $seconds s"
  elif [ ! -s "$log" ]; then
    verdict="FAIL, no proof log (sby exit $status)"
  elif grep -q "DONE (PASS, rc=0)" "$log" \
      && grep -q "summary: engine_0 (smtbmc $solver) returned pass for basecase" "$log" \
      && grep -q "summary: engine_0 (smtbmc $solver) returned pass for induction" "$log" \
      && grep -q "summary: successful proof by k-induction" "$log" \
      && [ $status -eq 0 ]; then
    step=$(grep -o "Trying induction in step [0-9]*" "$dir/run/engine_0/logfile_induction.txt" | tail -1 | grep -o "[0-9]*$")
    if [ -z "$step" ] || ! grep -q "Temporal induction successful" "$dir/run/engine_0/logfile_induction.txt"; then
      verdict="FAIL, the induction log cannot be read"
    elif [ "$checks" != "4" ]; then
      verdict="FAIL, the model holds ${checks:-no} properties instead of the miter's four"
    else
      verdict="PASS, proved by k-induction with k = $(( ${depth[$unit]} - step )) (base case to depth ${depth[$unit]}), smtbmc $solver, $seconds s"
    fi
  elif grep -q "DONE (FAIL" "$log"; then
    step=$(awk '/counterexample trace \[basecase\]/ {base = 1; next} base && /failed assertion/ {sub(/.*failed assertion /, ""); sub(/ at .* step /, " at step "); print; next} {base = 0}' "$log" | tr '\n' ' ')
    verdict="FAIL, counterexample from the start state: ${step:-none listed }(smtbmc $solver, $seconds s, trace $dir/run/engine_0/trace.vcd)"
  elif grep -q "DONE (TIMEOUT" "$log"; then
    verdict="FAIL, undecided: time-out after $limit s (smtbmc $solver)"
  elif grep -q "DONE (ERROR" "$log"; then
    verdict="FAIL, the proof did not run: $(grep -m1 -i "error" "$dir/run/model/design.log" 2>/dev/null || grep -m1 "ERROR" "$log")"
  elif grep -q "DONE (UNKNOWN" "$log"; then
    verdict="FAIL, undecided: unknown (smtbmc $solver, $seconds s)"
  else
    verdict="FAIL, unrecognised result: $(grep "DONE\|ERROR" "$log" | tail -1)"
  fi
  echo "$unit $verdict" > "$dir/$unit.verdict"
  [[ $verdict == PASS* ]]
}

echo "check_gating_equivalence: units ${units[*]}, up to $jobs at once, $limit s each, results in $out"
echo "check_gating_equivalence: the SRAM wrappers (sram_event, sram_level, sram_line) are not proved here, because their gates drive SRAM clock pins, not registers with load enables; make check-sram-ports checks them"
for unit in "${units[@]}"; do
  [ -n "${depth[$unit]:-}" ] || fail "unknown unit $unit"
done

# Run the units, up to the job count at once
running=0
for unit in "${units[@]}"; do
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  echo "check_gating_equivalence: $unit: proving, log $out/$unit/sby.log"
  ( prove_unit "$unit"; echo "check_gating_equivalence: $(cat "$out/$unit/$unit.verdict")" ) &
  running=$((running + 1))
done
wait

passed=0
failed=0
for unit in "${units[@]}"; do
  if [ -s "$out/$unit/$unit.verdict" ] && grep -q "^$unit PASS," "$out/$unit/$unit.verdict"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "check_gating_equivalence: summary"
for unit in "${units[@]}"; do
  echo "  $(cat "$out/$unit/$unit.verdict" 2>/dev/null || echo "$unit FAIL, no verdict")"
done
echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "GATING EQUIVALENCE FAIL"
  exit 1
fi
echo "GATING EQUIVALENCE PASS"
