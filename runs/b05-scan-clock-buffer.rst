One buffer on scan_clk in place of a tree
=========================================

Run b05 used the b03 placement. scan_clk was left out of the tree builder
(``set_cts_config -skip_nets``) and given one ``clkbuf_16`` at its pin.

Results
-------

scan_clk now reaches the five test muxes in 183 to 201 ps, where its tree had
taken 0.32 to 2.74 ns. The ECO added 47 hold buffers and resized 3 cells.

=================================== =========== ===========
Figure                              b03         b05
=================================== =========== ===========
Setup, det_clk acq ss (ns)          +0.101      +0.142
Hold, ss (ns)                       +0.471      +0.462
Hold, ff (ns)                       +0.104      +0.101
Shift port skew, ss (ns)            1.8048      1.5056
det_clk insertion, acq ss (ns)      5.10-5.60   5.08-5.58
Skew, ss (ns)                       0.499       0.507
=================================== =========== ===========

Remaining miss
--------------

.. code-block:: text

   fail port_skew/shift/ss_100C_1v60/scan_clk: 1.5056 ns (at most 1.5),
     u_axi.wr_ready_q$_DFF_PP0_/CLK at 3.297, mean 4.802; 48 of 252 port registers over

The smp_clk and axi_clk trees are shallower than the det_clk tree behind its
test mux, so their port registers still arrive early in shift.
