Integration notes
=================

``afd`` is the format autodetector of the Sardine-AFD receiver, delivered as
one flat hard block (top module ``afd_top``) in sky130_fd_sc_hd. It runs the
engine at 81 MHz from the video PLL and at 27 MHz from the crystal, and it
holds eight SRAM macros, a glitch-free clock mux and full scan. Every figure
names the run that made it. Run s03 is a ``make signoff`` of commit c86a0f9
from a clean checkout, and its views are the hand-off set of release 1.0.

Block and power
---------------

The outline is 1,886.29 um by 2,829.435 um with its origin at the lower left
corner. Inside are the eight SRAMs of the floorplan:

=================================== ===== ============================
Macro                               Count Use
=================================== ===== ============================
sky130_sram_2kbyte_1rw1r_32x512_8   4     line-period histograms
sky130_sram_1kbyte_1rw1r_32x256_8   2     level histograms
sky130_sram_1kbyte_1rw1r_8x1024_8   2     slicer events
=================================== ===== ============================

There is one power domain, ``VPWR`` and ``VGND`` at 1.8 V nominal, with the
SRAM supplies joined to it inside the block. The supply pins are the block's
met5 straps: 52 horizontal straps for each net, 1.6 um wide at a pitch of
55.2 um, running from x = 5.06 um to 1,880.94 um. The first ``VGND`` strap
lies at y = 18.44 um and the first ``VPWR`` strap at y = 46.04 um, and the
two nets alternate. Join every strap on met5, either at its ends or with your
own met5 straps laid in line with it. The abstract leaves met5 open between
the straps and obstructs li1 to met4 over the whole block.

The static IR drop inside the block is 1.37 mV (0.076% of 1.8 V) on the worst
rail, with 5 mW for each SRAM and the grid fed at every met5 strap from ideal
supplies (run s03, estimate). Your drop up to the straps adds to it, and both
together must stay within the specification's 3% per rail.

============= ================ ==============================================
Mode          Power (mW)       Source
============= ================ ==============================================
Acquisition   111.1            the workload run (test=workload, seed 2) at
                               tt, run s03, estimate
Monitor       not measured     no workload run stays in monitor
Scan shift    not measured     no shift activity was simulated
============= ================ ==============================================

The workload run spends all its dwells in acquisition and makes one round
trip to the crystal with no dwell running, so its figure stands for
acquisition. The SRAMs take 70.3 mW of it and the clock network 17.8 mW
(run s03).

Pins
----

Signal pins are on met2 on the north and south edges and on met3 on the west
and east edges. Spans are the centres of the first and last pin on the edge.

======= ===== ==================== =================================================
Side    Layer Span (um)            Ports
======= ===== ==================== =================================================
West    met3  y 1,353.5 to 1,688.1 ``smp_data[79:0]``, ``smp_valid[7:0]``
East    met3  y 1,446.0 to 1,520.8 ``dec_format[31:0]``, ``dec_locked[7:0]``,
                                   ``dec_line_lock_en[7:0]``,
                                   ``dec_burst_lock_en[7:0]``
North   met2  x 733.5 to 1,153.0   ``s_axi_*`` (AXI4-Lite slave, 114 pins)
South   met2  x 793.3 to 1,092.3   ``pll_clk``, ``xtal_clk``, ``smp_clk``,
                                   ``axi_clk``, ``scan_clk``, ``clk_sel``,
                                   ``det_rst_n``, ``smp_rst_n``, ``axi_rst_n``,
                                   ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
                                   ``scan_out[7:0]``
======= ===== ==================== =================================================

``pll_clk`` (x = 941.85 um) and ``xtal_clk`` (x = 944.61 um) sit side by side
next to the clock mux, so route both clocks to them with the same care. The
pin shapes are in the GDS on both the pin and the drawing datatype of their
layer. The ports and their functions are given in the Sardine-AFD interface
description, section Ports.

Clocks
------

======== ========= =========== ===========================================
Clock    Period    Modes       Use
======== ========= =========== ===========================================
pll_clk  12.345 ns acq, mon    acquisition leg of the clock mux
xtal_clk 37.037 ns acq, mon    monitor leg of the clock mux
smp_clk  37.037 ns acq, mon    sample inputs, asynchronous to the others
axi_clk  24.691 ns acq, mon    AXI4-Lite slave, asynchronous to the others
scan_clk 50.0 ns   shift       scan shift
======== ========= =========== ===========================================

``det_clk`` is made inside the block. It comes from ``pll_clk`` in
acquisition and from ``xtal_clk`` in monitor through the glitch-free mux, and
from ``scan_clk`` when ``test_mode`` is 1. Every crossing between ``det_clk``,
``smp_clk`` and ``axi_clk`` goes through a synchronizer or a Gray-coded FIFO
inside the block, and the constraints bound each one, so you need no exception
of your own between these clocks.

The insertion delay below runs from the source pin through the mux to every
``det_clk`` sink, taken midway between early and late arrival. Skew is the
spread over the registers and SRAM clock pins, and the 23 clock-gate inputs,
which stand ahead of their registers, are listed apart. The figures come from
``make views`` on the final layout of run s03. The SRAM clock pins rest on a
typical view at every corner, so the ss and ff figures are estimates there.

===== ============== ==================== ========= ==================== ====================
Mode  Corner         Registers and SRAMs  Skew (ns) Clock-gate inputs    Every sink (ns)
                     (ns)                           (ns)
===== ============== ==================== ========= ==================== ====================
acq   ss_100C_1v60   3.048 to 3.544       0.497     1.860 to 2.881       1.860 to 3.544
acq   tt_025C_1v80   1.689 to 1.994       0.306     1.019 to 1.584       1.019 to 1.994
acq   ff_n40C_1v95   1.136 to 1.358       0.222     0.684 to 1.068       0.684 to 1.358
mon   ss_100C_1v60   3.037 to 3.534       0.497     1.849 to 2.870       1.849 to 3.534
mon   tt_025C_1v80   1.686 to 1.991       0.306     1.017 to 1.581       1.017 to 1.991
mon   ff_n40C_1v95   1.137 to 1.359       0.222     0.684 to 1.068       0.684 to 1.359
===== ============== ==================== ========= ==================== ====================

The specification asks for 3.0 to 3.6 ns at ss_100C_1v60 in both modes, to
match the 3.3 ns at which the chip balances ``pll_clk`` to the channel
decoders, and for at most 0.6 ns of skew. Both are met at the registers and
SRAM clock pins, so the ``dec_*`` outputs arrive as their budget assumes. A
clock gate's input is reached about 0.7 to 1.5 ns ahead of its registers,
because the gate and the buffers behind it stand between them. The midpoint
of the registers at ss is about 3.29 ns in both modes.

Changing the clock source
-------------------------

``clk_sel`` = 1 selects ``pll_clk`` and 0 selects ``xtal_clk``. Before you
reprogram the PLL for another format family:

1. Drive ``clk_sel`` low, with both clocks running.
2. Wait until ``MODE`` bit 0 (monitor) reads 1. ``det_clk`` is held low for
   about 150 ns during the switch and then runs from the crystal, and the
   engine enters monitor on its own and follows the channel in
   ``CTRL.MON_CH``.
3. Reprogram the PLL and wait for it to lock.
4. Drive ``clk_sel`` high. The engine leaves monitor and restarts the dwell
   rotation with the group that was aborted.

``xtal_clk`` must run whenever ``clk_sel`` is low, and ``pll_clk`` must run
until the switch away from it has completed. A stop of ``pll_clk`` for 2 us
while it is selected overflows every sample FIFO, which the engine then
counts as one ``LOST`` entry per channel. After ``det_rst_n``, ``det_clk``
starts from whichever leg ``clk_sel`` selects, even if the other leg has no
clock.

Resets
------

Every reset is active low, asserted asynchronously and released through a
synchronizer in its own domain.

=========== ====================== ==========================================================
Reset       Minimum length         Effect of this reset alone
=========== ====================== ==========================================================
det_rst_n   2 cycles of 37.037 ns  Engine, clock-mux enables, registers, histogram
                                   controllers and both sides of every sample FIFO. An AXI
                                   request in progress is answered with SLVERR.
smp_rst_n   2 cycles of 37.037 ns  FIFO write sides at once. The read sides clear themselves
                                   in ``det_clk``, and samples are dropped until then. The
                                   engine keeps its decisions.
axi_rst_n   2 cycles of 24.691 ns  AXI slave and its side of the request crossing. The engine
                                   keeps its decisions, and a write accepted just before may
                                   or may not take effect.
=========== ====================== ==========================================================

No port accepts a transfer while the logic behind it is in reset. The AXI
ready outputs stay low, and samples are dropped. After ``det_rst_n`` the
engine clears every SRAM in 1,024 ``det_clk`` cycles and starts its first
dwell. Hold ``test_mode`` low in functional use. In scan test it bypasses the
reset synchronizers, so each reset then acts straight from its pin.

Port budgets, drivers and loads
-------------------------------

Budgets count from the mean clock arrival at the port registers. Each
constraints file names, as the reference pin of each budget, the register
clock pin nearest that mean at ss_100C_1v60.

============================== ========= ============== ==============
Ports                          Clock     Input (ns)     Output (ns)
                                         max / min      max / min
============================== ========= ============== ==============
``smp_data``, ``smp_valid``    smp_clk   17.0 / 0.0     --
``dec_*``                      det_clk   --             5.6 / 0.0
``s_axi_*``                    axi_clk   11.0 / 0.0     11.0 / 0.0
``scan_in``, ``scan_out``      det_clk   5.6 / 0.0      5.6 / 0.0
============================== ========= ============== ==============

In scan shift every clocked port, the chain ports and the functional ports
alike, is timed on ``scan_clk`` with 10.0 ns (max) and 0.0 ns (min) on each
side. ``clk_sel`` and the three resets reach their synchronizers within
12.345 ns and have no hold check. ``test_mode`` is static and set by case
analysis.

The constraints assume that a ``sky130_fd_sc_hd__buf_4`` drives every input,
clocks included, and that every output sees 20 fF. Every pin is held to a
slew of 0.75 ns.

Timing with the views
---------------------

The three constraints files each stand alone. They hold the clocks, budgets,
case analysis, derates, drivers, loads and exceptions of their mode, each with
its reason as a comment, and they source nothing. They name pins of the
hand-off netlist, so they apply to ``afd.v`` and to no other netlist of the
block. Read on ``afd.v`` alone with ``afd_ss.spef``, each gives the same worst
slack at ss_100C_1v60 as the project's own constraints on the final database
(``make views`` on the final layout of run s03):

===== ================= ================
Mode  Worst setup (ns)  Worst hold (ns)
===== ================= ================
acq   0.000             0.429
mon   0.000             0.429
shift 0.000             0.521
===== ================= ================

The worst setup slack is zero in each mode because a scan lockup latch
borrows time from the next phase (4.15 ns of the 5.83 ns it may borrow in
acq). The worst path between registers has +0.937 ns in acq, +2.390 ns in
mon and +1.867 ns in shift at ss in the sign-off run. Hold at ff_n40C_1v95 is
the tighter figure, 0.091 ns in acq and mon in run s03. Every timing figure rests in part on the typical-only SRAM views, which
the constraints derate by 10%, so the SRAM paths are estimates.

Each timing model holds one mode at one corner, as written with that corner
alone, so that the fast models keep the fast clock-to-output. In the acq
models the ``det_clk`` arcs are related to ``pll_clk``, and in the mon models
to ``xtal_clk``. The models have no port driving cell, and they leave out the
bounds on the internal clock crossings, which lie wholly inside the block.

Figures that are estimates
--------------------------

The SRAMs have a typical (tt_025C_1v80) view only. Every figure that passes
through an SRAM or its clock pin is therefore an estimate at ss and ff. This
covers the SRAM paths in the timing models and the slacks, the insertion delay
at the SRAM clock pins, the power, and the static IR drop, which takes the
specification's 5 mW for each SRAM.

Views
-----

``make views`` builds the hand-off set from the final routed database into
``build/afd/views/handoff``. It also checks the abstract against the layout
and each constraints file on the netlist alone, and it stops if either check
fails.

=================================== =========================================================
View                                Content
=================================== =========================================================
``afd_top.gds``                     layout with the SRAM and standard-cell layouts merged in
``afd_top.lef``                     abstract: signal pins on met2 and met3, supply pins on
                                    met5, obstructions on li1 to met4 over the whole block
``afd_top_acq_ss.lib`` (tt, ff)     timing model of acquisition at each corner
``afd_top_mon_ss.lib`` (tt, ff)     timing model of monitor at each corner
``afd.v``                           routed netlist with the scan chains stitched
``afd_ss.spef`` (tt, ff)            extracted parasitics at each corner
``afd_acq.sdc`` (mon, shift)        stand-alone constraints of each mode
``det_clk_insertion.rpt``           measured ``det_clk`` insertion delay and skew by mode
                                    and corner, with the clock tree check's verdict
=================================== =========================================================

The abstract check compares the pins, their sides and layers, the supply
pins and the obstructions with the final DEF. The constraints check reads each
file on ``afd.v`` alone, matches every name in it, and compares the loaded
constraints and the worst slack with those of the project's own files.
``make views-self-test`` shows that both checks, and the insertion report,
fail on faulty copies. The timing models were not compared with a flat timing
run of the netlist.
