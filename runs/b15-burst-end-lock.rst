Lock through a dwell that starts at the end of a burst
======================================================

The tree past release 1.4 mends a fault of the function: a locked HD channel
lost its lock and both enables after one dwell that started in the last cycle
of a burst, or one short dwell over the broad pulses of a frame. This record
gives the bench results and the layout trials of the change. None of the
trials was a clean checkout, and no ``make signoff`` of the change has run.

The function
------------

On the RTL of release 1.4, with the bench of commit 63ce9d3, the run
``reset_sweep,det_reset_axi,burst_end,short_vertical`` (seed 11) failed with
22 errors. burst_end reported ``ch0 lost its lock`` and ``STATUS0 0x05780101,
expected 0x05781471`` (F 1, C 0, N 1 after the dwell from sample 247 of line
732), and short_vertical ``STATUS0 0x00780101, expected 0x00781371``. On the
new RTL the same run passed in 15.3 s, and all twelve sign-off runs passed
(``scripts/run_bench.sh``). The long runs passed too, the broadcast, long-dwell
and idle runs as before and burst_end_sweep at ``CH_PAR`` 2 and 3 and
short_vertical_sweep as new ones.

A sweep of the model alone (not committed) ran dwells from every sample of
one line in the middle of a field and from every third sample around the
vertical interval, at ``DWELL_LINES`` 1 to 16 with the reset ``BURST_MIN``,
on the bench's broadcast sources and on the bright-picture source. With the
new rules no dwell of 16 lines lost the lock. The shortest dwells that held it
from every start, and the fewest gates a dwell without a vertical interval
closed, are what the specification's Lock time paragraph states. The
gating proofs of the arbiter and the matcher passed on the new references.

Layout trials
-------------

Each trial ran in the working tree's build. The first layout of the new RTL
(d01) placed the arbiter's decision registers apart, and the clock tree
check failed:

.. code-block:: text

    check_clock_tree: acq   ss_100C_1v60   7766 sinks (16 SRAM) insertion 3.109 to 3.968 ns skew 0.859 ns
    check_clock_tree: FAIL acq ss_100C_1v60: insertion 3.109 to 3.968 ns outside 3.06 to 3.54 ns

Commit 2330ddc changes the tree's rules (the specification, section det_clk
tree, gives them). The trials, at the tree stage unless routed:

===== =========================================================== ====================
Trial Change                                                      det_clk acq ss
===== =========================================================== ====================
d01   none (routed)                                               3.109 to 3.968 ns
d02   one-level gates up to 1,500 um on the shared trunk          3.077 to 3.668 ns
d03   small one-level gates on the late root buffer instead       3.065 to 3.619 ns
d04   no feed beside any trunk root buffer                        latest tap 3.545 ns
d05   d04, split parts split again at gaps over 150 um            3.076 to 3.533 ns
d06   d05, feeds kept for the shared trunk                        3.076 to 3.572 ns
d07   one-level gates of 50 registers get a trunk                 3.072 to 3.503 ns
d08   those trunks on the late root buffer instead                3.068 to 3.529 ns
d09   d07, routed                                                 3.109 to 3.583 ns
d10   d07, correlator split from 1,000 um                         3.072 to 3.454 ns
===== =========================================================== ====================

d02 and d08 were set aside. d10 is commit 2330ddc. Its routed window is not
measured.

Not run
-------

The layout of 2330ddc was not routed, and ``make signoff`` with the
sign-off command, the mutants, coverage and the gate-level runs did not run
on the new RTL. The placed-instance count, the power and the overflow of the
new layout are not measured.
