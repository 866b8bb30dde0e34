Placement with a synthesis margin
=================================

Run p06 is the placed design of record at ``CH_PAR`` = 2, from the RTL at
commit 6ea7235. It differs from p04 in one setting: synthesis builds paths
between registers 5% longer than the constraints' own derate asks for.

Cause and fix
-------------

Synthesis trades all spare time for area, so in p04 most det_clk paths ended
a few tenths of a nanosecond from the clock with ideal clocks. The worst was
the NCO phase accumulator, a 16-bit ripple of full adders from the increment
register:

.. code-block:: text

   Startpoint: u_engine.u_csr.nco_inc[1]$_DFF_PP0_
   Endpoint: u_engine.g_lane[1].u_lane.u_burst_corr.phase[0][15]$_DFFE_PP_
     1    0.007    0.134    0.769    2.034 v _40436_/COUT (sky130_fd_sc_hd__fa_2)
     ...  eleven more full adders in a row ...
                                     0.375   slack (MET)

The clock tree may take up to 0.6 ns of skew, which such paths cannot pay.
With the margin, the netlist has 336 more instances and the worst det_clk path
moved to a multiplier partial product:

.. code-block:: text

   Endpoint: u_engine.g_lane[0].u_lane.u_burst_corr.u_mult_q_b.high_partial[13]$_DFF_P_/D
                                     0.83   slack (MET)

============================== ========== ==========
Figure                         p04        p06
============================== ========== ==========
Instances                      41,317     41,653
Cell area (um2)                489,287    489,815
Setup, det_clk (ns)            +0.38      +0.83
Estimated wire length (m)      2.915      2.924
Densest routing area           117%       116%
============================== ========== ==========

Timing by mode
--------------

Timing is at ss, 1.60 V, 100 C with ideal clocks, 5% derate on cells and
nets and 10% on the SRAMs, whose views are typical only, so every figure
that rests on them is an estimate. Slack is the worst of each clock group.

============ ======== ======== ======== ========
Group        acq      mon      shift    Note
============ ======== ======== ======== ========
det_clk      +0.83    +14.76   --       flop to flop
pll_clk      -0.68    -1.35    --       scan_in[0] to pll_en_q[0]/SCD
xtal_clk     -1.42    0.00     --       scan_in[1] to xtal_en_q[0]/SCD; latch in mon
scan_clk     --       --       0.00     lockup latch; flops +12.62
axi_clk      +3.75    +3.75    --
smp_clk      +15.70   +15.70   --
asynchronous +6.31    +9.53    +4.98    reset recovery
Hold         +0.134   +0.134   +0.134   smp_data[68] to its input register
============ ======== ======== ======== ========

Both negative groups are one path each, from a chain input to the first flop
of chains 0 and 1. These flops are the clock mux enables, which take the
falling edge of their leg and so must open their chains. The constraints put
``scan_in`` on det_clk at 5.6 ns, and the leg's falling edge comes at
6.17 ns:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by det_clk)
   Endpoint: u_clocks.u_det_mux.pll_en_q[0]$_DFF_NN0_ (falling edge-triggered flip-flop clocked by pll_clk)
                            5.600    5.600 v input external delay
                           -0.866    4.936   library setup time
                                    -0.678   slack (VIOLATED)

``scan_en`` is held low in both modes, so this path carries no data there. It
is for the constraints to give it a delay against the leg's clock or an
exception with a written reason. Without it, the worst setup slack in
acquisition is that of det_clk, +0.83 ns, against a target of -0.62 ns.

Placement and congestion
------------------------

The starting utilization was 46.03%, measured on the database before global
placement, with scan flops, the scan_en tree, lockup latches and taps in.
Design repair then resized 158 cells and added 285 buffers, and the rows
ended at 46.9%. A global route that is not kept found no overflow on met1 to
met4, with 9.2% of the tracks used. Its densest area, 116% of what detailed
routing can fill, lies at the north-east corner of ``u_hist_level0``, and
0.7% of the die is above 100%.

Scan
----

The 9,584 flops form eight chains of 1,198 or 1,199 cells with four lockup
latches: pll leg to det_clk (chain 0), crystal leg to det_clk (chain 1),
det_clk to smp_clk (chain 6) and smp_clk to axi_clk (chain 7). The scan_en
tree has 418 buffers in two levels, none with more than 24 loads. The chain
order is written to ``build/afd/scan/chains.txt``.

Equivalence
-----------

The placed netlist, with scan_out taken off and scan_en held at 0, was proved
equal to the RTL in 12 s. The check was seen to fail on a bad input in p01: with the
data pin of ``dec_format[0]`` moved to the net before its inverter, it ended
not equivalent in 77 s. A second fault, a NOR made a NAND deep in the
arbiter, was still undecided when it was stopped after 600 s, so a fault far
from the outputs may take the check's whole time budget.

Not done
--------

No clock tree, routing, DRC or hold repair has been run. The SRAM figures
rest on typical views.
