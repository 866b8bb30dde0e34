#!/usr/bin/env bash
# Simulator command lines of the check scripts
#   tools/sim_checks.sh fourstate LIST TOP SEED [PLUSARG...]   Poppy, four states, from X
#   tools/sim_checks.sh fourstate-gates LIST TOP SEED [PLUSARG...]   the same, with 1 ns clock-to-output in the cells
#   tools/sim_checks.sh twostate DIR LIST TOP [PLUSARG...]     Verilator, random start state
#   tools/sim_checks.sh version
set -euo pipefail

command=${1:-}
shift || true
case "$command" in
  fourstate)
    list=$1 top=$2 seed=$3
    shift 3
    exec poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify \
      -DFUNCTIONAL -DUNIT_DELAY= -f "$list" --top "$top" --seed "$seed" "$@"
    ;;
  fourstate-gates)
    list=$1 top=$2 seed=$3
    shift 3
    exec poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify \
      -DFUNCTIONAL -DUNIT_DELAY=#1 -f "$list" --top "$top" --seed "$seed" "$@"
    ;;
  twostate)
    dir=$1 list=$2 top=$3
    shift 3
    verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-INITIALDLY -Wno-COMBDLY \
      --x-initial unique --x-assign unique --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
      -Mdir "$dir" -o "$top" --top-module "$top" -f "$list" > "$dir.build.log" 2>&1 \
      || { tail -20 "$dir.build.log" >&2; exit 1; }
    exec "$dir/$top" +verilator+rand+reset+2 "$@"
    ;;
  version)
    poppy --version 2>&1 | head -1
    ;;
  *)
    echo "tools/sim_checks.sh: unknown command '$command'" >&2
    exit 2
    ;;
esac
