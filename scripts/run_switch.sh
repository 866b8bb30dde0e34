#!/usr/bin/env bash
# Clock source switching simulation
set -euo pipefail
cd "$(dirname "$0")/.."

build=${AFD_BUILD:-build/verif/switch}
netlist=""
probe=""
seed=1
fourstate=0
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --probe) probe=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --fourstate) fourstate=1; shift ;;
    *) echo "run_switch.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
if [ -n "$netlist" ] && [ -z "$probe" ]; then
  echo "run_switch.sh: a netlist run needs --probe with the det_clk root net" >&2
  exit 2
fi
mkdir -p "$build"

# list the design, kit models and bench
list=$build/afd_switch_tb.f
kit=$PDK_ROOT/sky130A/libs.ref
{
  echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  echo "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  for memory in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    echo "$kit/sky130_sram_macros/verilog/$memory.v"
  done
  if [ -n "$netlist" ]; then
    cat "$netlist"
  else
    echo rtl/afd_pkg.sv
    ls rtl/*.sv | grep -v afd_pkg.sv
  fi
  echo "+incdir+tb"
  if [ -n "$probe" ]; then
    echo "+define+AFD_DET_CLK_ROOT=$probe"
  fi
  echo tb/afd_model.sv
  echo tb/afd_switch_tb.sv
} > "$list"

if [ $fourstate -eq 1 ]; then
  echo "== switching bench, four-state, seed $seed"
  tools/sim.sh fourstate "$list" afd_switch_tb "$seed" "+seed=$seed" | tee "$build/run.fourstate.log" | tail -5
  exit 0
fi

echo "== building the switching bench"
tools/sim.sh build "$build/obj" afd_switch_tb "$list" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
echo "== running, seed $seed"
start=$(date +%s.%N)
tools/sim.sh run "$build/obj" afd_switch_tb "+seed=$seed" > "$build/run.log" 2>&1 || true
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -E "phases measured|ERROR|BENCH" "$build/run.log" | tail -25
printf 'wall time %.1f s\n' "$seconds"
[ "$(tail -1 "$build/run.log")" = "BENCH PASS" ] || grep -q "^BENCH PASS" "$build/run.log" && ! grep -q "BENCH FAIL" "$build/run.log"
