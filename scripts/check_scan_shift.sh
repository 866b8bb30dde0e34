#!/usr/bin/env bash
# Scan shift check
#   scripts/check_scan_shift.sh [--netlist FILE] [--chains FILE] [--seed N] [--out DIR] [--timeout SECONDS]
#   scripts/check_scan_shift.sh --self-test [--netlist FILE] [--chains FILE]
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

netlist=build/afd/place/afd.v
chains=build/afd/scan/chains.txt
seed=1
out=build/checks/scan
limit=3600
self_test=0
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "check_scan_shift: unknown option $1"; echo "SCAN CHECK FAIL"; exit 1 ;;
  esac
done

fail() {
  echo "check_scan_shift: $*"
  echo "SCAN CHECK FAIL"
  exit 1
}

kit=${PDK_ROOT:-}/sky130A/libs.ref
memories=(sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8)

# Shift through one netlist and chain file
# $1 netlist, $2 chain file, $3 run folder. Returns 0 only on a clean SCAN PASS.
shift_run() {
  local design=$1 order=$2 dir=$3 status verdict file
  rm -rf "$dir" && mkdir -p "$dir"
  [ -s "$design" ] || { echo "check_scan_shift: no netlist $design"; return 2; }
  [ -s "$order" ] || { echo "check_scan_shift: no chain file $order"; return 2; }

  echo "check_scan_shift: reading $order against $design"
  gawk -v probes="$dir/probes.svh" -v latencies="$dir/latencies.txt" -v srams="$dir/srams.svh" \
    -f scripts/scan_probes.awk "$design" "$order" \
    || { echo "check_scan_shift: the netlist or the chain file cannot be read"; return 2; }
  echo "check_scan_shift: sram: $(grep -c 'sram_clock_level(' "$dir/srams.svh") clock pins and" \
    "$(grep -c 'sram_select_level(' "$dir/srams.svh") select pins of 8 macros to hold in shift"
  plusargs=()
  while read -r chain latency flops latches; do
    echo "check_scan_shift: chain $chain: $flops flops, $latches lockup latches, $latency shift cycles"
    plusargs+=("+latency$chain=$latency")
  done < "$dir/latencies.txt"
  [ ${#plusargs[@]} -eq 8 ] || { echo "check_scan_shift: expected 8 chains"; return 2; }

  {
    echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
    echo "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
    for memory in "${memories[@]}"; do
      echo "$kit/sky130_sram_macros/verilog/$memory.v"
    done
    realpath "$design"
    echo "+incdir+$(realpath "$dir")"
    echo "$root/tests/scan/afd_scan_tb.sv"
  } > "$dir/list.f"
  while read -r file; do
    case "$file" in +*) continue ;; esac
    [ -f "$file" ] || { echo "check_scan_shift: missing input $file"; return 2; }
  done < "$dir/list.f"

  echo "check_scan_shift: simulating, seed $seed, log $dir/sim.log"
  timeout "$limit" tools/sim_checks.sh fourstate-gates "$dir/list.f" afd_scan_tb "$seed" "${plusargs[@]}" \
    > "$dir/sim.log" 2>&1
  status=$?
  grep -E "^SCAN: " "$dir/sim.log" | grep -v "^SCAN: cycle" | head -60
  if [ $status -eq 124 ]; then
    echo "check_scan_shift: time-out after $limit s"
    return 2
  fi
  verdict=$(grep -E "^SCAN (PASS|FAIL)$" "$dir/sim.log" | tail -1)
  if [ -z "$verdict" ]; then
    tail -15 "$dir/sim.log"
    echo "check_scan_shift: simulator exit $status and no verdict"
    return 2
  fi
  if [ $status -ne 0 ] || [ "$verdict" != "SCAN PASS" ] || grep -q "^SCAN FAIL$" "$dir/sim.log"; then
    echo "check_scan_shift: simulator exit $status, verdict $verdict"
    return 1
  fi
  if ! grep -q "^SCAN: sram: 8 macros, 16 clock pins and 16 select pins held in shift$" "$dir/sim.log"; then
    echo "check_scan_shift: the run passed without a report on the SRAM pins"
    return 2
  fi
  return 0
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v gawk > /dev/null || fail "gawk is not installed"
tools/sim_checks.sh version > /dev/null 2>&1 || fail "the simulator does not start"
mkdir -p "$out" || fail "cannot make $out"

# Show the check failing on a chain file out of order, and on an open SRAM clock gate
# Positions 10 to 41 of chain 3 are reversed, so the lengths stay as they were and only the probes can tell. A
# single swapped pair would pass by chance whenever its two bits happen to be equal.
if [ $self_test -eq 1 ]; then
  [ -s "$chains" ] || fail "no chain file $chains"
  swapped=$out/reversed_chains.txt
  gawk '$1 == 3 && $2 >= 10 && $2 <= 41 { if ($4 != "flop") bad = 1; name[$2] = $3 }
        { line[NR] = $0 }
        END {
          if (bad || length(name) != 32) exit 1
          for (i = 1; i <= NR; i++) {
            $0 = line[i]
            if ($1 == 3 && $2 >= 10 && $2 <= 41) $3 = name[51 - $2]
            print
          }
        }' "$chains" > "$swapped" || fail "chain 3 has no run of 32 flops at positions 10 to 41"
  echo "check_scan_shift: self-test with positions 10 to 41 of chain 3 reversed in $swapped"
  shift_run "$netlist" "$swapped" "$out/self_test"
  status=$?
  [ $status -eq 2 ] && fail "self-test: the run could not be judged"
  [ $status -eq 0 ] && fail "self-test: the reordered chain file passed"
  grep -Eq "^SCAN: chain 3 position (1[0-9]|2[0-9]|3[0-9]|4[01]) holds" "$out/self_test/sim.log" \
    || fail "self-test: the run failed, but not at the reordered flops"
  echo "check_scan_shift: self-test: the reordered chain file fails at the reordered flops"

  # Show the check failing on an SRAM clock gate held open
  # Tying SCE high passes det_clk, which runs on scan_clk in shift, through to clk0 of line memory 0.
  gate='u_engine.u_hist_line0.u_clk0_gate.u_cg'
  open_gate=$out/open_gate.v
  gawk -v gate="$gate " '
    index($0, gate) { inside = 1 }
    inside && sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b1)") { tied++ }
    inside && /\) *; *$/ { inside = 0 }
    { print }
    END { exit tied != 1 }' "$netlist" > "$open_gate" || fail "self-test: cannot tie SCE of $gate high"
  echo "check_scan_shift: self-test with SCE of $gate tied high in $open_gate"
  shift_run "$open_gate" "$chains" "$out/open_gate"
  status=$?
  [ $status -eq 2 ] && fail "self-test: the run with the open gate could not be judged"
  [ $status -eq 0 ] && fail "self-test: the netlist with the open gate passed"
  grep -Eq "^SCAN: sram u_engine\.u_hist_line0\.u_sram clk0: [1-9][0-9]* faults in shift$" "$out/open_gate/sim.log" \
    || fail "self-test: the run with the open gate failed, but not at clk0 of u_engine.u_hist_line0.u_sram"
  echo "check_scan_shift: self-test: the open gate fails at clk0 of u_engine.u_hist_line0.u_sram"
  echo "SCAN SELF-TEST PASS"
  exit 0
fi

# Shift through every chain
shift_run "$netlist" "$chains" "$out/run"
status=$?
[ $status -eq 0 ] || fail "scan shift failed on $netlist"
echo "SCAN CHECK PASS"
