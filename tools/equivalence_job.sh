#!/bin/sh
# Equivalence job for the placed netlist
#
# Usage: tools/equivalence_job.sh SLOW_LIB MACRO_LIB...
# The job runs in the build's equivalence folder, with the reference, the
# placed netlist and the synthesis stages in in/ below it.

set -eu
libraries=""
for lib in "$@"; do
  libraries="$libraries'$(realpath "$lib")', "
done

cat <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/reference.v.boxes']
verilog_design1_top: 'afd_top'
verilog_design2_top: 'afd_top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [pll_clk, xtal_clk, smp_clk, axi_clk, scan_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
ignored_cells: [sky130_fd_sc_hd__tapvpwrvgnd_1]
threads: 4
budget_wall_s: 1800
JOB
