Delay cells at the smp_clk and axi_clk roots
============================================

Run b06 used the b03 placement with the scan_clk buffer of b05, and puts one
``clkdlybuf4s50_2`` in front of the loads of the smp_clk root and one in front
of the axi_clk root, so that both trees match the det_clk tree behind its test
mux (4.47 ns). A first try stopped, because a buffer after the driver of the
root net is refused on the kept test mux:

.. code-block:: text

   [ERROR RSZ-3003] insertBufferAfterDriver: Failed to insert buffer after driver for net _00441_:
     u_clocks.u_smp_tmux.u_nand_out is under dont_touch

The delay cells now go in front of the root net's loads instead:

.. code-block:: text

   cts: smp_clk insertion 4.629 to 5.165 ns at ss, midpoint 4.897 ns against 4.172 ns, 1 delay cells
   cts: axi_clk insertion 3.911 to 4.457 ns at ss, midpoint 4.184 ns against 4.172 ns, 1 delay cells

Results
-------

Global routing was 70 tracks over the adjusted capacity on 54 edges, none
short of real tracks. Detailed routing gave 0 violations and no antenna nets.
The ECO added 90 hold buffers and resized 24 cells.

=================================== =========== ===========
Figure                              b05         b06
=================================== =========== ===========
Setup, det_clk acq ss (ns)          +0.142      +0.088
Setup, smp_clk / axi_clk (ns)       --          +1.948 / +2.674
Hold, ss (ns)                       +0.462      +0.534
Hold, ff acq and mon (ns)           +0.101      +0.112
Hold, ff shift (ns)                 +0.136      +0.132
Shift port skew, ss (ns)            1.5056      passed
Clocks items passed                 26 of 27    27 of 27
det_clk insertion, acq ss (ns)      5.08-5.58   5.10-5.61
det_clk insertion, mon ss (ns)      5.08-5.59   5.08-5.58
Skew, ss / tt / ff (ns)             0.507       0.506 / 0.249 / 0.166
=================================== =========== ===========

The sign-off command, run on slack, electrical and clocks alone, passed all
three with a worst hold slack of 0.10265 ns. The insertion delay of det_clk is
still 1.5 ns over the specification's window of 3.0 to 3.6 ns at ss, so the
clock tree check fails. At tt it is 2.78 to 3.03 ns and at ff 1.85 to 2.01 ns.
DRC, LVS, power, IR drop and the other checks of the sign-off command were not
run on b06.
