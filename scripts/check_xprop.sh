#!/usr/bin/env bash
# Four-state reset check
#   scripts/check_xprop.sh [--netlist FILE] [--seed N] [--out DIR] [--timeout SECONDS]
#   scripts/check_xprop.sh --self-test
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

netlist=""
seed=1
out=build/checks/xprop
limit=3600
self_test=0
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "check_xprop: unknown option $1"; echo "XPROP CHECK FAIL"; exit 1 ;;
  esac
done

fail() {
  echo "check_xprop: $*"
  echo "XPROP CHECK FAIL"
  exit 1
}

kit=${PDK_ROOT:-}/sky130A/libs.ref
memories=(sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8)

# Write the file list of one run
# $1 list file, $2 folder that holds rtl/ (empty for a netlist run)
write_list() {
  local list=$1 design=$2 file
  {
    echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
    echo "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
    for memory in "${memories[@]}"; do
      echo "$kit/sky130_sram_macros/verilog/$memory.v"
    done
    if [ -z "$design" ]; then
      realpath "$netlist"
    else
      echo "$design/rtl/afd_pkg.sv"
      for file in "$design"/rtl/*.sv; do
        [ "$(basename "$file")" = afd_pkg.sv ] || echo "$file"
      done
    fi
    echo "$root/tests/xprop/afd_xprop_tb.sv"
  } > "$list"
  while read -r file; do
    [ -f "$file" ] || fail "missing input $file"
  done < "$list"
}

# Run the bench once and judge its log
# Passes only on exit 0 with XPROP PASS as the last verdict and no XPROP FAIL.
run_bench() {
  local list=$1 log=$2 status verdict
  echo "check_xprop: simulating $(grep -c . "$list") files, seed $seed, log $log"
  timeout "$limit" tools/sim_checks.sh fourstate "$list" afd_xprop_tb "$seed" > "$log" 2>&1
  status=$?
  grep -E "^XPROP: " "$log" | head -40
  if [ $status -eq 124 ]; then
    echo "check_xprop: time-out after $limit s"
    return 1
  fi
  verdict=$(grep -E "^XPROP (PASS|FAIL)$" "$log" | tail -1)
  if [ $status -ne 0 ] || [ "$verdict" != "XPROP PASS" ] || grep -q "^XPROP FAIL$" "$log"; then
    echo "check_xprop: simulator exit $status, verdict '${verdict:-none}'"
    grep -A1 "^ERROR" "$log" | head -6
    [ -n "$verdict" ] || tail -15 "$log"
    return 1
  fi
  return 0
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
tools/sim_checks.sh version > /dev/null 2>&1 || fail "the simulator does not start"
mkdir -p "$out" || fail "cannot make $out"

# Show the check failing on a copy with a reset dropped
if [ $self_test -eq 1 ]; then
  faulty=$out/faulty
  rm -rf "$faulty" && mkdir -p "$faulty"
  cp -r rtl "$faulty/rtl"
  echo "check_xprop: applying tests/xprop/drop_output_reset.patch to a copy of the RTL"
  patch -d "$faulty" -p1 --quiet < tests/xprop/drop_output_reset.patch || fail "the patch does not apply"
  write_list "$faulty/list.f" "$(realpath "$faulty")"
  if run_bench "$faulty/list.f" "$faulty/sim.log"; then
    fail "self-test: the copy without the dec_locked reset passed"
  fi
  grep -q "dec_\* unknown" "$faulty/sim.log" || fail "self-test: the copy failed, but not on an unknown dec_* output"
  echo "check_xprop: self-test: the faulty copy fails as it should"
  echo "XPROP SELF-TEST PASS"
  exit 0
fi

# Check the design or the netlist
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  echo "check_xprop: netlist $netlist"
  write_list "$out/netlist.f" ""
  run_bench "$out/netlist.f" "$out/netlist.log" || fail "unknown outputs, failed reads or failed assertions on the netlist"
else
  echo "check_xprop: RTL in rtl/"
  write_list "$out/rtl.f" "$root"
  run_bench "$out/rtl.f" "$out/rtl.log" || fail "unknown outputs, failed reads or failed assertions on the RTL"
fi
echo "XPROP CHECK PASS"
