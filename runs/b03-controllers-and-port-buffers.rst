Controllers at their macros, port buffers and the electrical mode
=================================================================

Run b03 started from the placement with each histogram controller placed at
its SRAM, and added port buffers and the electrical repair mode of b02. Every
stage through the GDS was run.

Results
-------

Routing gave 0 violations and no antenna nets, and 81 decap cells beside tie
cells were swapped for fill. The ECO added 77 hold buffers and resized 10
cells.

=================================== =========== ===========
Figure                              b02         b03
=================================== =========== ===========
Setup, det_clk acq ss (ns)          met         +0.101
Hold, ss (ns)                       +0.457      +0.471
Hold, ff (ns)                       +0.090      +0.104
Electrical items passed             18 of 28    28 of 28
Clocks items passed                 27 of 27    26 of 27
det_clk insertion, acq ss (ns)      4.42-4.84   5.10-5.60
Skew, ss (ns)                       0.412       0.499
=================================== =========== ===========

Cause of the clocks miss
------------------------

.. code-block:: text

   fail port_skew/shift/ss_100C_1v60/scan_clk: 1.8048 ns (at most 1.5),
     u_clocks.u_det_mux.pll_en_q[0]$_DFF_NN0_/CLK_N at 5.135, mean 6.939; 90 of 252 port registers over

In shift, scan_clk enters every tree at its test mux. scan_clk had a tree of
its own, balanced against the test mux inputs alone, which put up to 2.4 ns on
some of them. The leg flops and the smp_clk and axi_clk registers then
arrived 1.6 to 2.4 ns before the det_clk tree.
