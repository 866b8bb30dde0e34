Scan chain ends, chain inputs and controller regions
====================================================

Run p09 is the placed design of record at ``CH_PAR`` = 2. It starts from the
RTL of commit feddef9 with two changes to the SRAM wrappers, and it changes
the constraints, the floorplan and the scan stitching. Every stage from
synthesis on was rebuilt.

Chain ends
----------

In p06 chains 6 and 7 ended on an smp_clk flop (``u_smp_rst_sync.stage_q[1]``)
and on an axi_clk flop (``u_axi.addr_q[14]``). ``scan_out`` is a det_clk port
in acquisition and monitor, so the crossings check reads both as unqualified
crossings. Chain 5 ended on ``u_mult_q_b.low_partial[6]``, which has no reset,
so ``scan_out[5]`` was unknown after reset and the four-state check failed on
it.

The scan stage now picks the eight end flops before it splits the chains. A
flop may end a chain when it is on the det_clk tree, takes the rising edge,
has an asynchronous reset or set, is no synchronizer stage or clock mux
enable, drives no port, and is not reached from any flop without a reset or
from an SRAM output (the scan data input aside). 54 flops qualify, and each
chain takes the one nearest its ``scan_out`` pin. The chains are then filled
in tree order: the falling-edge mux enables open chains 0 and 1, smp_clk and
axi_clk follow, and det_clk closes every chain.

.. code-block:: text

   scan: 54 flops may end a chain
   scan: chain 0 ends on u_engine.g_event[1].u_ctrl.csr_data[25]$_DFF_PP0_, 1792 um from its scan_out pin
   scan: chain 7 ends on u_engine.g_event[1].u_ctrl.csr_data[24]$_DFF_PP0_, 1867 um from its scan_out pin
   scan: 5 lockup latches

The latches stand where chain 0 passes from the PLL leg to smp_clk and on to
det_clk, and where chain 1 passes from the crystal leg to smp_clk, axi_clk and
det_clk. Repair had resized two latches to ``dlxtn_2`` in a first try, which
the floorplan check no longer recognised as lockups, so the latches are now
kept at their size.

Chain inputs in the functional modes
------------------------------------

The only negative setup slack of p06 ran from ``scan_in[0]`` and
``scan_in[1]`` to the clock mux enables, which take the falling edge of their
leg while the input was timed on det_clk at 5.6 ns (-0.68 ns in acquisition,
-1.35 ns in monitor, -1.42 ns on the crystal leg in acquisition). With
``scan_en`` at 0 no chain input reaches a register, so the functional
constraints now hold ``scan_in`` at 0 by case analysis, with the reason above
the line. The port delays stay as the limits ask.

Controller regions
------------------

The controllers of ``u_hist_line2`` and ``u_hist_line3`` sat about 600 um from
their macros, and those of ``u_hist_line0`` and ``u_event1`` about 300 to
400 um. The floorplan now gives each controller an inclusive region, an L
along the data and control edges of port 0, outside the halo, sized for 45%
of the controller's area with flops counted as scan flops. The data arm of the
level macros is capped at 40 um deep, so a 27 um channel stays between them.

The first placement with the regions showed the controllers unmoved. Replacing
a flop by its scan twin had emptied the groups (and taken the six flops out of
the clock mux region), so the scan stage now records the members by name and
puts them back after the swap:

.. code-block:: text

   scan: group clock_muxes holds 29 of 29 cells
   scan: group hist_ctrl_line2 holds 401 of 401 cells

============ ================================ ============================
Controller   p06: centroid to macro edge (um)  p09: mean / worst cell (um)
============ ================================ ============================
line0        389                              31 / 81
line1        259                              32 / 79
line2        604                              31 / 77
line3        624                              32 / 85
level0       13                               37 / 103
level1       33                               37 / 104
event0       89                               26 / 62
event1       318                              25 / 61
============ ================================ ============================

Every path into and out of the controllers keeps at least 1.5 ns of setup
slack in acquisition. The line2 and line3 controllers are now about 1 mm from
the lanes that feed them, because the logic still gathers in the north and
middle of the die.

SRAM port 1 clocks
------------------

The six line and event macros had ``clk1`` tied low, and the timing reports
counted six unclocked clock pins in every mode. The wrappers now drive
``clk1`` from their clock with ``csb1`` held high. Port 1 has constant
address and select and an unread output, so no path is added, and the reports
have no unclocked pin left. The clock tree will now reach these pins on the
edges that face the die edge.

Results
-------

Timing is at ss, 1.60 V, 100 C with ideal clocks, 5% derate on cells and nets
and 10% on the SRAMs, whose views are typical only, so every figure that rests
on them is an estimate.

============================== ========== ==========
Figure                         p06        p09
============================== ========== ==========
Setup WNS, acq (ns)            -1.423     0.000
Setup WNS, mon (ns)            -1.348     0.000
Setup WNS, shift (ns)          0.000      0.000
det_clk, acq (ns)              +0.83      +0.30
det_clk, mon (ns)              +14.76     +15.15
Hold WNS, every mode (ns)      +0.134     +0.134
scan_out, acq (ns)             --         +3.29
Instances                      41,653     42,663
Cell area (um2)                489,815    498,474
Starting utilization           46.03%     46.03%
Estimated wire length (m)      2.924      3.375
Global route overflow          0          0
Densest routing area           116%       115%
Unclocked clock pins           6          0
============================== ========== ==========

The zero WNS in each mode comes from the lockup latches, which borrow time.
The worst det_clk path in acquisition is the accumulator of lane 1, whose
wires are short:

.. code-block:: text

   Endpoint: u_engine.g_lane[1].u_lane.u_burst_corr.accumulator_q[1][22]$_DFFE_PP_
     1    0.003    0.148    0.996   10.759 v _44077_/SUM (sky130_fd_sc_hd__fa_1)
                                     0.301   slack (MET)

It is above the first-placement floor of -0.62 ns but leaves less than the
0.6 ns of skew that the tree may take. Part of the drop from +0.83 ns comes
from the RTL of commit 5332fcf, which came in with this run, so the two
figures do not isolate the regions.

Checks run
----------

============================================= ==========================================
Check                                         Result
============================================= ==========================================
Scan shift, placed netlist                    SCAN CHECK PASS, 9,584 flops probed
Scan shift self-test                          SCAN SELF-TEST PASS
Four-state reset check, placed netlist        XPROP CHECK PASS, 1,800 samples, 0 unknown
Early sign-off on the placed DEF              lock, placement, constrained, sdc and
                                              exceptions pass, SIGNOFF PARTIAL
Structure, floorplan and scan targets         pass (43 of 43)
Equivalence of the placed netlist             EQUIVALENT
Bench (lock, design, bench)                   see below
============================================= ==========================================

The bench step of ``make ci`` failed twice (test ``resets``, and once also
``crystal_start``) while the testbench files in the work tree were changing
between runs. A later run passed 19 of 19 on this RTL, and 19 of 19 on a copy
with the two wrappers as committed, so the port 1 change does not show in the
bench.

Not done
--------

The crossings check runs only on a final netlist and was not run, so the new
chain ends are not yet confirmed there. No clock tree, routing or hold repair
has been run. The end flops are constant bits of the event controller's read
register, which hold 0 in functional mode, and all eight are about 1.8 mm from
their pins.
