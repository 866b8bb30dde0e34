Shift balance by delay cells at the test muxes, stopped
=======================================================

Run b04 tried to close the shift port skew of b03 in the clock tree stage by
putting delay cells on the scan_clk input of each test mux. The stage stopped:

.. code-block:: text

   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin
     'u_clocks.u_smp_tmux.u_nand_test/A': u_clocks.u_smp_tmux.u_nand_test is under dont_touch

The test muxes are kit cells kept by ``set_dont_touch`` from synthesis on.
The session also read the shift arrivals by ``get_property`` in the
multi-mode session (smp_clk 12.18 ns, det_clk 13.65 ns), which did not match
the extracted single-mode figures (5.67 and 7.49 ns), so that reading could
not have steered the delay cells either. The step was taken out and b04 was
not run further. No route or sign-off check was run.
