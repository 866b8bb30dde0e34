#!/usr/bin/env bash
# SRAM wrapper port check
#   scripts/check_sram_ports.sh [--seed N] [--cycles N] [--out DIR] [--timeout SECONDS]
#   scripts/check_sram_ports.sh --self-test [--seed N] [--cycles N] [--out DIR] [--timeout SECONDS]
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

seed=1
cycles=4000
out=build/checks/sram-ports
limit=300
self_test=0
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "check_sram_ports: unknown option $1"; echo "SRAM PORT CHECK FAIL"; exit 1 ;;
  esac
done

fail() {
  echo "check_sram_ports: $*"
  if [ $self_test -eq 1 ]; then
    echo "SRAM PORT SELF-TEST FAIL"
  else
    echo "SRAM PORT CHECK FAIL"
  fi
  exit 1
}

cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Build and run the testbench on one set of wrappers
# $1 run folder, $2 level wrapper, $3 line wrapper, $4 event wrapper. Returns 0 on a clean pass, 1 on a failed
# run and 2 when the run cannot be judged.
port_run() {
  local dir=$1 level=$2 line=$3 event=$4 status verdict file
  rm -rf "$dir" && mkdir -p "$dir"
  {
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    echo "$root/rtl/clk_gate.sv"
    realpath "$level" "$line" "$event"
    echo "$root/tests/sram/sram_row_models.sv"
    echo "$root/tests/sram/sram_port_tb.sv"
  } > "$dir/list.f"
  while read -r file; do
    [ -f "$file" ] || { echo "check_sram_ports: missing input $file"; return 2; }
  done < "$dir/list.f"

  echo "check_sram_ports: building $dir with $(basename "$level"), $(basename "$line"), $(basename "$event")"
  if ! timeout "$limit" tools/sim.sh build "$dir/obj" sram_port_tb "$dir/list.f" > "$dir/build.log" 2>&1; then
    tail -15 "$dir/build.log"
    echo "check_sram_ports: the testbench does not build, log $dir/build.log"
    return 2
  fi

  echo "check_sram_ports: simulating, seed $seed, $cycles cycles, log $dir/sim.log"
  timeout "$limit" tools/sim.sh run "$dir/obj" sram_port_tb "+seed=$seed" "+cycles=$cycles" > "$dir/sim.log" 2>&1
  status=$?
  grep "^SRAM: " "$dir/sim.log"
  grep "^SRAM ERROR: " "$dir/sim.log" | head -12
  if [ $status -eq 124 ]; then
    echo "check_sram_ports: time-out after $limit s"
    return 2
  fi
  verdict=$(grep -E "^SRAM TB (PASS|FAIL)$" "$dir/sim.log" | tail -1)
  if [ -z "$verdict" ]; then
    tail -15 "$dir/sim.log"
    echo "check_sram_ports: simulator exit $status and no verdict"
    return 2
  fi
  echo "check_sram_ports: $(grep -c "^SRAM ERROR: " "$dir/sim.log") errors, simulator exit $status, verdict $verdict"
  if [ $status -ne 0 ] || [ "$verdict" != "SRAM TB PASS" ] || grep -q "^SRAM ERROR: " "$dir/sim.log"; then
    return 1
  fi
  return 0
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v verilator > /dev/null || fail "verilator is not installed"
mkdir -p "$out" || fail "cannot make $out"
out=$(realpath "$out")

# Check the wrappers as they are
port_run "$out/run" rtl/sram_level.sv rtl/sram_line.sv rtl/sram_event.sv
status=$?
if [ $self_test -eq 0 ]; then
  [ $status -eq 0 ] || fail "the SRAM wrappers failed the port check"
  echo "SRAM PORT CHECK PASS"
  exit 0
fi
[ $status -eq 0 ] || fail "self-test: the wrappers as they are failed the port check"

# Make the two faulty wrappers
# In the level wrapper each port clock follows its own select, so port 1 keeps the row of its last read open
# through later writes. In the line wrapper port 1 is never clocked, so its select flop is never loaded.
faults=$out/faults
mkdir -p "$faults" || fail "cannot make $faults"
sed -e '/u_clk0_gate (/,/);/ s/\.enable *(selected)/.enable      (!csb0)/' \
    -e '/u_clk1_gate (/,/);/ s/\.enable *(selected)/.enable      (!csb1)/' \
    rtl/sram_level.sv > "$faults/sram_level.sv"
[ "$(diff rtl/sram_level.sv "$faults/sram_level.sv" | grep -c '^>')" -eq 2 ] \
  || fail "self-test: the level wrapper does not have two gates enabled by selected"
sed -e 's/\.clk1 *(clk1)/.clk1   (1'"'"'b0)/' rtl/sram_line.sv > "$faults/sram_line.sv"
[ "$(diff rtl/sram_line.sv "$faults/sram_line.sv" | grep -c '^>')" -eq 1 ] \
  || fail "self-test: the line wrapper does not connect clk1 to its macro"
diff rtl/sram_level.sv "$faults/sram_level.sv"
diff rtl/sram_line.sv "$faults/sram_line.sv"

# Expect each fault to fail on the open-row rule of its own macro
# $1 run name, $2 macro that must report the open row, then the three wrappers.
fault_run() {
  local name=$1 macro=$2 log=$out/$1/sim.log
  shift 2
  echo "check_sram_ports: self-test $name"
  port_run "$out/$name" "$@"
  case $? in
    0) fail "self-test: $name passed" ;;
    2) fail "self-test: $name could not be judged" ;;
  esac
  grep -q "^SRAM ERROR: open row: $macro " "$log" || fail "self-test: $name failed, but not on an open row of $macro"
  if grep "^SRAM ERROR: " "$log" | grep -vq "^SRAM ERROR: open row: $macro "; then
    fail "self-test: $name also failed for another reason"
  fi
  echo "check_sram_ports: self-test $name: $(grep -c "^SRAM ERROR: open row: $macro " "$log") open-row errors on $macro"
}

fault_run level-own-select sky130_sram_1kbyte_1rw1r_32x256_8 "$faults/sram_level.sv" rtl/sram_line.sv rtl/sram_event.sv
fault_run line-clk1-low sky130_sram_2kbyte_1rw1r_32x512_8 rtl/sram_level.sv "$faults/sram_line.sv" rtl/sram_event.sv
echo "check_sram_ports: self-test: the wrappers pass and both faulty wrappers fail on the open-row rule"
echo "SRAM PORT SELF-TEST PASS"
