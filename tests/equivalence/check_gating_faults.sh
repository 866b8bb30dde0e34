#!/usr/bin/env bash
# Gating equivalence check on spoiled gates
#   tests/equivalence/check_gating_faults.sh [--out DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

out=build/afd/checks/gating-faults
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    *) echo "check_gating_faults: unknown option $1"; echo "GATING FAULTS FAIL"; exit 1 ;;
  esac
done
rm -rf "$out" && mkdir -p "$out" || { echo "check_gating_faults: cannot make $out"; echo "GATING FAULTS FAIL"; exit 1; }

passed=0
failed=0

# Run the check on one spoiled copy, which must end in a counterexample on the outputs
# $1 case name, $2 unit, $3 file to spoil, $4 sed expression, $5 option of the check that takes the copy
spoil_case() {
  local name=$1 unit=$2 source=$3 expression=$4 option=$5 dir=$out/$1 copy verdict
  mkdir -p "$dir"
  copy=$dir/$(basename "$source")
  sed -e "$expression" "$source" > "$copy"
  if [ "$(diff "$source" "$copy" | grep -c '^>')" != "1" ]; then
    echo "check_gating_faults: $name: the edit does not change exactly one line of $source"
    failed=$((failed + 1))
    return
  fi
  echo "check_gating_faults: $name: $(diff "$source" "$copy" | grep '^>' | sed 's/^> *//')"

  if [ "$option" = "--gated" ]; then
    scripts/check_gating_equivalence.sh --out "$dir/check" --jobs 1 --timeout 600 --gated "$unit=$copy" "$unit" > "$dir/check.log" 2>&1
  else
    scripts/check_gating_equivalence.sh --out "$dir/check" --jobs 1 --timeout 600 --gate-model "$copy" "$unit" > "$dir/check.log" 2>&1
  fi
  local status=$?
  verdict=$(cat "$dir/check/$unit/$unit.verdict" 2>/dev/null)
  echo "check_gating_faults: $name: check exit $status, $verdict"
  if [ $status -ne 0 ] && [[ $verdict == "$unit FAIL, counterexample from the start state: "*"${unit}_miter.outputs_match at step"* ]]; then
    passed=$((passed + 1))
  else
    echo "check_gating_faults: $name: the check did not find the spoiled gate, log $dir/check.log"
    failed=$((failed + 1))
  fi
}

# Open each FIFO entry on a valid sample again, as release 1.1 did, now that the entry has no load condition
spoil_case fifo-entry smp_fifo rtl/smp_fifo.sv \
  "s/\.enable      (write_now && wr_bin_q\[3:0\] == 4'(e)),/.enable      (valid_q \&\& wr_bin_q[3:0] == 4'(e)),/" --gated

# Leave the register request out of the answer gate
spoil_case csr-answer csr rtl/csr.sv \
  "s/\.enable      (mem_wait || req_q || !rst_n),/.enable      (mem_wait || !rst_n),/" --gated

# Take the latch out of the gate model, so that the enable passes while the clock is high
spoil_case gate-latch hyp_arbiter tests/equivalence/sky130_fd_sc_hd__sdlclkp_2.sv \
  "s/^  assign GCLK = CLK & enable_latched;/  assign GCLK = CLK \& (GATE | SCE);/" --gate-model

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "GATING FAULTS FAIL"
  exit 1
fi
echo "GATING FAULTS PASS"
