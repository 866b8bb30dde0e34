#!/usr/bin/env bash
# Top-level testbench runs
set -euo pipefail
cd "$(dirname "$0")/.."

build=${AFD_BUILD:-build/verif/tb}
netlist=""
fourstate=0
tests=()
listed=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --fourstate) fourstate=1; shift ;;
    *) tests+=("$1"); shift ;;
  esac
done
# take the runs and their seeds from design.json, so they match the sign-off runs
declare -A seeds
while read -r test seed; do
  seeds[$test]=$seed
  listed+=("$test")
done < <(python3 -c '
import json, re
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    test = re.search(r"\+test=(\S+)", entry).group(1)
    seed = re.search(r"\+seed=(\d+)", entry)
    print(test, seed.group(1) if seed else 1)
')
if [ ${#tests[@]} -eq 0 ]; then
  tests=("${listed[@]}")
fi
# a test that shares a run with others takes that run's seed
for test in "${tests[@]}"; do
  if [ -z "${seeds[$test]:-}" ]; then
    for entry in "${listed[@]}"; do
      case ",$entry," in
        *",$test,"*) seeds[$test]=${seeds[$entry]} ;;
      esac
    done
  fi
  [ -n "${seeds[$test]:-}" ] || { echo "run_bench.sh: no run $test in design.json" >&2; exit 2; }
done
mkdir -p "$build"

# list the design, kit models and bench
list=$build/afd_tb.f
kit=$PDK_ROOT/sky130A/libs.ref
{
  echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  echo "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  ls tb/models/*.v
  if [ -n "$netlist" ]; then
    cat "$netlist"
  else
    echo rtl/afd_pkg.sv
    ls rtl/*.sv | grep -v afd_pkg.sv
  fi
  echo "+incdir+tb"
  echo tb/afd_model.sv
  echo tb/afd_tb.sv
} > "$list"

# run each test once in the four-state simulator when asked
if [ $fourstate -eq 1 ]; then
  failed=0
  for test in "${tests[@]}"; do
    echo "== $test (four-state)"
    # keep the simulator's own messages apart, since they follow the verdict
    tools/sim.sh fourstate "$list" afd_tb "${seeds[$test]}" "+test=$test" "+seed=${seeds[$test]}" +period_ns=12.345 \
      > "$build/$test.fourstate.log" 2> "$build/$test.fourstate.err" || true
    verdict=$(grep "^BENCH" "$build/$test.fourstate.log" | tail -1 || true)
    echo "$test: ${verdict:-no verdict}"
    if [ "$(tail -1 "$build/$test.fourstate.log")" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/$test.fourstate.log"; then
      failed=$((failed + 1))
    fi
  done
  echo "$((${#tests[@]} - failed)) passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

echo "== building the bench"
tools/sim.sh build "$build/obj" afd_tb "$list" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

failed=0
total=0
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  tools/sim.sh run "$build/obj" afd_tb "+test=$test" "+seed=${seeds[$test]}" +period_ns=12.345 > "$build/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep "^BENCH" "$build/$test.log" | tail -1 || true)
  printf '%-14s seed %-3s %6.2f s  %s\n' "$test" "${seeds[$test]}" "$seconds" "$verdict"
  if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/$test.log"; then
    failed=$((failed + 1))
  fi
done
printf 'total %.2f s\n' "$total"
echo "$((${#tests[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
