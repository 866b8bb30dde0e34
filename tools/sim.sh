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
  *)
    echo "tools/sim.sh: unknown command $command" >&2
    exit 2
    ;;
esac
