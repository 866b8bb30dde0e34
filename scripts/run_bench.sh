#!/usr/bin/env bash
# Top-level testbench runs
set -euo pipefail
cd "$(dirname "$0")/.."

build=${AFD_BUILD:-build/verif/tb}
netlist=""
fourstate=0
long=0
tests=()
listed=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --fourstate) fourstate=1; shift ;;
    --long) long=1; shift ;;
    *) tests+=("$1"); shift ;;
  esac
done

# Runs outside the sign-off set, each a few minutes long. A run with +ch_par=3 takes a bench built with
# CH_PAR 3, and every run gets its other plusargs. The bench overrides no parameter of the design, so that
# build takes a copy of the top level whose default is 3.
long_runs=(
  "+test=broadcast_pal +seed=21 +timeout_us=90000"
  "+test=broadcast_ntsc +seed=22 +timeout_us=90000"
  "+test=broadcast_ahd720 +seed=23 +timeout_us=90000"
  "+test=broadcast_ahd1080 +seed=24 +timeout_us=90000"
  "+test=broadcast_tvi720 +seed=25 +timeout_us=90000"
  "+test=broadcast_tvi1080 +seed=26 +timeout_us=90000"
  "+test=broadcast_cvi720 +seed=27 +timeout_us=90000"
  "+test=broadcast_cvi1080 +seed=28 +timeout_us=90000"
  "+test=broadcast_ntsc +seed=29 +ch_par=3 +timeout_us=90000"
  "+test=long_dwell_pal +seed=30"
  "+test=long_dwell_hd +seed=31"
  "+test=idle_input +seed=32 +ch_par=3"
  "+test=stopped_input +seed=35 +ch_par=3"
  "+test=burst_end_sweep +seed=36 +timeout_us=90000"
  "+test=burst_end_sweep +seed=37 +ch_par=3 +timeout_us=90000"
  "+test=short_vertical_sweep +seed=38"
  "+test=broadcast_ahd1080 +seed=33 +dark +timeout_us=90000"
  "+test=broadcast_tvi720 +seed=34 +dark +timeout_us=90000"
  "+test=dark_burst +seed=39 +ch_par=3"
  "+test=dark_burst_sweep +seed=40 +format=1 +amplitude=64 +timeout_us=200000"
  "+test=dark_burst_sweep +seed=41 +format=1 +amplitude=120 +timeout_us=200000"
  "+test=dark_burst_sweep +seed=42 +format=2 +amplitude=64 +timeout_us=200000"
  "+test=dark_burst_sweep +seed=43 +format=2 +amplitude=120 +timeout_us=200000"
  "+test=dark_short +seed=44"
)
if [ $long -eq 1 ]; then
  [ $fourstate -eq 0 ] && [ -z "$netlist" ] || { echo "run_bench.sh: --long runs on the RTL in Verilator only" >&2; exit 2; }
fi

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
if [ ${#tests[@]} -eq 0 ] && [ $long -eq 0 ]; then
  tests=("${listed[@]}")
fi
# a test that shares a run with others takes that run's seed
[ $long -eq 1 ] || for test in "${tests[@]}"; do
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

if [ $long -eq 1 ]; then
  # build once for each lane count that the chosen runs need
  selected=()
  for entry in "${long_runs[@]}"; do
    test=$(sed -E 's/.*\+test=([^ ]+).*/\1/' <<< "$entry")
    if [ ${#tests[@]} -eq 0 ] || printf '%s\n' "${tests[@]}" | grep -qx "$test"; then
      selected+=("$entry")
    fi
  done
  [ ${#selected[@]} -gt 0 ] || { echo "run_bench.sh: no long run named ${tests[*]}" >&2; exit 2; }
  for lanes in $(for entry in "${selected[@]}"; do
                   lanes=$(sed -nE 's/.*\+ch_par=([0-9]).*/\1/p' <<< "$entry")
                   echo "${lanes:-2}"
                 done | sort -u); do
    echo "== building the bench with CH_PAR $lanes"
    lanes_list=$list
    defines=()
    if [ "$lanes" != 2 ]; then
      mkdir -p "$build/ch$lanes"
      sed -E "s/(parameter int CH_PAR = )2\b/\1$lanes/" rtl/afd_top.sv > "$build/ch$lanes/afd_top.sv"
      grep -q "parameter int CH_PAR = $lanes\b" "$build/ch$lanes/afd_top.sv" \
        || { echo "run_bench.sh: no CH_PAR default of 2 in rtl/afd_top.sv" >&2; exit 1; }
      lanes_list=$build/afd_tb-ch$lanes.f
      sed "s|^rtl/afd_top.sv\$|$build/ch$lanes/afd_top.sv|" "$list" > "$lanes_list"
      defines=("AFD_CH_PAR=$lanes")
    fi
    tools/sim.sh build "$build/obj-ch$lanes" afd_tb "$lanes_list" "${defines[@]}" > "$build/build-ch$lanes.log" 2>&1 \
      || { tail -30 "$build/build-ch$lanes.log"; exit 1; }
  done

  failed=0
  total=0
  for entry in "${selected[@]}"; do
    test=$(sed -E 's/.*\+test=([^ ]+).*/\1/' <<< "$entry")
    lanes=$(sed -nE 's/.*\+ch_par=([0-9]).*/\1/p' <<< "$entry")
    lanes=${lanes:-2}
    seed=$(sed -nE 's/.*\+seed=([0-9]+).*/\1/p' <<< "$entry")
    name=$test-seed$seed-ch$lanes
    start=$(date +%s.%N)
    tools/sim.sh run "$build/obj-ch$lanes" afd_tb $entry +period_ns=12.345 > "$build/$name.log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    verdict=$(grep "^BENCH" "$build/$name.log" | tail -1 || true)
    printf '%-22s %-40s %7.2f s  %s\n' "$name" "$entry" "$seconds" "$verdict"
    if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/$name.log"; then
      failed=$((failed + 1))
    fi
  done
  printf 'total %.2f s\n' "$total"
  echo "$((${#selected[@]} - failed)) passed, $failed failed"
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
