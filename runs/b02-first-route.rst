First route, ECO and GDS
========================

Run b02 took the p09 placement through the clock tree (cluster 48, diameter
120 um, ``-max_skew 0.35 -max_slew 0.22``), routing, extraction, a timing ECO
and the GDS merge. It was the first run with a routed database.

Routing
-------

The first two tries stopped in the routing stage:

.. code-block:: text

   [ERROR DPL-0002] Could not fill gap of 5 sites (2.30x2.72 um) at (930.12, 5.44) um
   [WARNING DPL-0011] Padding check failed (87).
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The first is decap placed alone, which leaves gaps that no decap fits, so
plain fill now closes them. The second is fill beside the ``conb_1`` tie
cells, which breaks the padding that keeps them clear of the npc rule. Decap
found beside a tie cell is swapped for fill, and the padding is dropped
before the check. The third try routed with 0 violations after 5 iterations
and no antenna nets. Global routing was 76 tracks over the adjusted capacity
on 53 edges, and no edge was short of real tracks.

Timing
------

After the tree, acquisition failed setup by 2.03 ns on one path, from
``scan_in`` to the SCD pin of the PLL leg enable. The constraints now hold
``scan_in`` at 0 outside shift, and the path is gone.

=================================== =========== ===========
Figure                              finish      final
=================================== =========== ===========
Setup, acq ss (ns)                  -1.870      met
Hold, ss (ns)                       +0.433      +0.457
Hold, ff (ns)                       +0.085      +0.090
Hold buffers added by the ECO       --          64
det_clk insertion, acq ss (ns)      4.42-4.84   --
=================================== =========== ===========

Sign-off, slack, clocks and electrical only
-------------------------------------------

Slack passed 87 of 87 items and clocks 27 of 27. Electrical failed:

.. code-block:: text

   fail slew/acq/ss_100C_1v60: 66 pins over; worst u_axi_rst_sync.stage_q[1]$_DFF_PN0_/SCE 2.037 ns (at most 0.75)
   fail port_buffers: 72 ports meet logic with no buffer or pad between: clk_sel, s_axi_araddr[10], ...

Every mode holds ``scan_en`` constant, and a constant net is neither timed
nor repaired, so the scan enable tree was never repaired for slew. The flow
now reads a fourth mode (``electrical``) without case analysis for the
repairs, and buffers the ports. The clock tree check gave 4.42 to 4.84 ns in
acquisition at ss, outside the window, and 0.412 ns of skew.
