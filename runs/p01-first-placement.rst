First placement of the full RTL
===============================

Run p01 took the RTL through synthesis, floorplan, power grid, scan and
placement at ``CH_PAR`` = 2 while the engine was still being written, to see
the flow end to end on the real netlist. It placed 40,219 instances (macros
included, physical-only cells left out) in a die of 1,883 by 2,825 um at 46.0%
starting utilization.

Worst paths
-----------

The acquisition report put the worst setup slack at 0.000 ns, on a lockup
latch that borrows time, not on a flop:

.. code-block:: text

   Startpoint: u_clocks.u_det_mux.pll_en_q[1]$_DFF_NN0_ (falling edge-triggered flip-flop clocked by pll_clk)
   Endpoint: scan_lockup_0_2 (negative level-sensitive latch clocked by pll_clk)
                               1.078    6.880   time borrowed from endpoint
                                        0.000   slack (MET)

The worst flop-to-flop path was a burst correlator sum at +0.491 ns. A latch
that borrows always shows zero slack, so the records since then give the
worst slack of each clock group as well.

Constraint gaps
---------------

The structure check failed in acquisition and monitor on 16 unconstrained
endpoints: the eight ``scan_out`` ports and the ``SCD`` pins of the eight
chain heads, fed from ``scan_in``. This is the check's own failure on a bad
input. The constraints then gave the chain ports delays on ``det_clk``, and
the check passed from p02a on.

It also listed six clock pins held constant, the tied ``clk1`` pins of the
four line-histogram and two event macros. Their registers would show as
unconstrained endpoints too, so the check reports them without failing.

==================== ==========
Figure               p01
==================== ==========
Instances            40,219
Cell area (um2)      484,636
Setup, det_clk (ns)  +0.491
Hold (ns)            +0.135
Routing overflow     0
==================== ==========

Nothing was routed, so no DRC figure exists for this run.
