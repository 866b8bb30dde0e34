#!/usr/bin/env bash
# Simulator command lines
set -euo pipefail

command=$1
shift
case "$command" in
  build)
    dir=$1 top=$2 list=$3
    shift 3
    defines=()
    for define in "$@"; do
      defines+=("+define+$define")
    done
    verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-INITIALDLY -Wno-COMBDLY \
      --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
      -Mdir "$dir" -o "$top" --top-module "$top" -f "$list"
    ;;
  run)
    dir=$1 top=$2
    shift 2
    "$dir/$top" "$@"
    ;;
  fourstate)
    list=$1 top=$2 seed=$3
    shift 3
    poppy sim --threads 4 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -f "$list" --top "$top" --seed "$seed" "$@"
    ;;
  timed)
    list=$1 top=$2 scope=$3 sdf=$4 delays=$5 report=$6 seed=$7
    shift 7
    poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -sdf_mtm "$delays" -sdf_port_wires \
      -sdf "$scope=$sdf" -tchk_report "$report" -f "$list" --top "$top" --seed "$seed" "$@"
    ;;
  annotation)
    # Give the annotation and timing-check summaries of a timed run as one figure a line
    log=$1
    summary=$(grep -m1 '^\[sdf\] ' "$log") || { echo "tools/sim.sh: no annotation summary in $log" >&2; exit 1; }
    checks=$(grep -m1 '^\[tchk\] timing checks' "$log") || { echo "tools/sim.sh: no timing-check summary in $log" >&2; exit 1; }
    pattern='cells ([0-9]+)/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\); '
    pattern+='IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\); '
    pattern+='TIMINGCHECK ([0-9]+) \(([0-9]+) applied\); empty selected delval components ([0-9]+); '
    pattern+='negative delays clamped ([0-9]+); skipped constructs ([0-9]+); parse errors ([0-9]+); '
    pattern+='NTC \(31\.9\) ([0-9]+) delayed nets shifted on ([0-9]+) instances \(max ([0-9]+) ticks\), '
    pattern+='([0-9]+) check offsets \(([0-9]+) looser than their own limit from sharing\), ([0-9]+) infeasible; '
    pattern+='macro shells: ([0-9]+)/([0-9]+) matched'
    [[ $summary =~ $pattern ]] || { echo "tools/sim.sh: unparsed annotation summary: $summary" >&2; exit 1; }
    names=(cells_matched cells cells_not_found cells_type_mismatch iopaths iopaths_applied interconnects
      interconnects_applied interconnects_unresolved checks checks_applied empty_values negative_delays_clamped
      constructs_skipped parse_errors negative_check_delayed_nets negative_check_instances negative_check_shift_ticks
      negative_check_offsets negative_check_offsets_loosened negative_check_pairs_infeasible macros_matched macros)
    for index in "${!names[@]}"; do
      echo "${names[$index]} ${BASH_REMATCH[$((index + 1))]}"
    done
    [[ $checks =~ unit\ 1ps\):\ ([0-9]+)\ violation\(s\)\ on\ ([0-9]+)\ instance ]] || \
      { echo "tools/sim.sh: unparsed timing-check summary: $checks" >&2; exit 1; }
    echo "violations ${BASH_REMATCH[1]}"
    echo "violation_instances ${BASH_REMATCH[2]}"
    [[ $checks == *report-only* ]] && echo "violations_change_values 0" || echo "violations_change_values 1"
    ;;
  violations)
    # Count the timing-check violations of a timed run by instance and check, scope taken off
    report=$1 scope=$2
    [ -f "$report" ] || { echo "tools/sim.sh: no timing-check report $report" >&2; exit 1; }
    head -1 "$report" | grep -q $'^t\tinstance\tcell\tcheck\t' || { echo "tools/sim.sh: unknown timing-check report header" >&2; exit 1; }
    awk -F'\t' -v scope="$scope." 'NR > 1 {
        if (NF < 8 || index($2, scope) != 1) { print "tools/sim.sh: unparsed timing-check row " NR > "/dev/stderr"; bad = 1; exit 1 }
        key = substr($2, length(scope) + 1) "\t" $3 "\t" $4
        count[key]++
      }
      END { if (bad) exit 1; for (key in count) print key "\t" count[key] }' "$report" | sort
    ;;
  *)
    echo "tools/sim.sh: unknown command $command" >&2
    exit 2
    ;;
esac
