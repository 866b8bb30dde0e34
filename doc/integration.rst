Integration notes
=================

``afd`` is the format autodetector of the Sardine-AFD receiver, delivered as
one flat hard block (top module ``afd_top``) in sky130_fd_sc_hd. It runs the
engine at 81 MHz from the video PLL and at 27 MHz from the crystal, and it
holds eight SRAM macros, a glitch-free clock mux and full scan. Every figure
names the run that made it. Run s37 is a ``make signoff`` of commit 54e5a50
from a clean checkout, and its views are the hand-off set of release 1.6.

Release 1.1 gates every SRAM clock pin and some register groups, which
changes what the SRAMs do in scan (see Resets and Scan shift model below) and
the power per mode. Release 1.2 changes no port, mode or function, and takes
2,172 cells out of synthesis. Release 1.3 was built and not released, and
release 1.4 carries its changes: spare cells in the base layers (1,093 in
release 1.6, see Spare cells below), so that a later fix can be made in
metal alone, and a synthesis that builds paths 15% long, which gives
acquisition more than 1 ns of setup margin at ss. Release 1.4 changes no
port or mode, and mends two functions. A dwell is now decided on its line
class (and its burst, for HD), so broadcast video locks with the reset
settings, by the end of a channel's third dwell, and keeps its lock through
dwells that hold no vertical interval. An input that delivers no samples no
longer stops the rotation: its lane ends the dwell after ``DWELL_LINES *
1836`` slots without a sample, or 131,072 slots after its last one. The
Sardine-AFD interface description, sections Ports and Samples, gives
both. Release 1.5 changes no port or mode, and mends one function. A locked
HD channel keeps its lock and both enables through a dwell that starts in the
last cycle of a burst, or a short dwell over the broad pulses of the vertical
interval. The sync separator takes the blanking level again after a sync
tip far below the one that it was taken with, and an HD dwell whose best
burst score is below ``BURST_MIN`` after a broad pulse leaves the decision as
it stands. Release 1.6 changes no port or mode, and mends one function. A
locked HD channel with a dark picture keeps its lock and both enables through
a dwell that starts in the burst of the second-to-last line of a frame. The
sync separator ignores a pulse that holds a sample more than 64 codes below
the sync-tip level that its leading edge was sliced with, which with a dark
picture would otherwise join the rest of the line and the next sync tip into
one broad pulse. The Sardine-AFD specification, sections Sync separator and
Hypothesis arbiter, and the Sardine-AFD interface description, section
Ports, give the rules and the limits for dwells shorter than the reset's 16
lines. The ``det_clk`` tree
of release 1.6 reaches every clock pin, the spare flip-flops' included, at
3.102 to 3.501 ns at ss in both functional modes.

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
met5 straps: 51 horizontal straps for each net, 1.6 um wide at a pitch of
55.2 um, running from x = 5.06 um to 1,880.94 um. The first ``VGND`` strap
lies at y = 18.44 um and the first ``VPWR`` strap at y = 46.04 um, and the
two nets alternate. Join every strap on met5, either at its ends or with your
own met5 straps laid in line with it. The abstract leaves met5 open between
the straps and obstructs li1 to met4 over the whole block.

The static IR drop inside the block is at most 1.24 mV (0.069% of
1.8 V), in acquisition, on VPWR at a feed buffer of the ``det_clk`` tree
(1.12 mV on VGND at its root buffer). Each mode was measured on a workload of its own, with
5 mW for each SRAM and the grid fed at every met5 strap from ideal supplies.
Your drop up to the straps adds to the block's, and both together must stay
within the specification's 3% per rail.

============= ========== ================== ============================
Mode          Power (mW) Static IR drop     Workload
============= ========== ================== ============================
Acquisition   83.83      0.069% (1.24 mV)   test=workload, seed 2
Monitor       55.92      0.049% (0.878 mV)  test=monitor_power, seed 13
Scan shift    69.96      0.041% (0.732 mV)  test=shift_power, seed 14
============= ========== ================== ============================

Each figure is the sign-off command's power and ir checks on the final
netlist with its extracted parasitics at tt_025C_1v80, in run s37. The
acquisition figure comes from ``signoff/afd.toml``, and the other two from
``make power-modes``, which runs ``signoff/afd-power-mon.toml`` and
``signoff/afd-power-shift.toml`` with the same settings and another
workload. Activity comes from the testbench run on that netlist without cell
delays, so glitch power is not counted.

* Acquisition: every dwell of the run in acquisition, with ``det_clk`` at
  81 MHz from ``pll_clk``, and one round trip to the crystal with no dwell
  running (the whole run, 2,315 us).
* Monitor: one acquisition dwell decides and locks channel 1, and the
  engine then runs from the crystal (``det_clk`` at 27 MHz) and follows
  channel 1. Only four whole monitor dwells are counted (1,872 us).
  ``pll_clk`` keeps running at 81 MHz, and the AXI master reads a status
  register every 10 us.
* Scan shift: ``test_mode`` and ``scan_en`` high and random bits on all
  eight ``scan_in`` pins at the 50 ns ``scan_clk`` period, with the
  functional clocks running behind the test muxes. Only the 1,400 cycles
  after every chain is full are counted (70 us).

============= ========= ========= ======= ===== ========== ============= =====
Mode          Internal  Switching Leakage Clock Sequential Combinational SRAM
============= ========= ========= ======= ===== ========== ============= =====
Acquisition   29.2      12.8      0.1     19.8  18.4       1.6           42.3
Monitor       10.8      4.5       0.1     7.2   6.5        0.4           41.2
Scan shift    17.1      12.6      0.1     8.5   12.8       8.3           40.1
============= ========= ========= ======= ===== ========== ============= =====

All figures are in mW. The last four columns add up to the mode's power. The
SRAM column holds the specification's 5 mW for each SRAM (40 mW in all),
which the checks add in every mode whatever the SRAMs do, and what their
Liberty gives for the simulated activity. The internal, switching and leakage
columns leave the 40 mW out. The SRAMs have typical views only, so every
figure here is an estimate.

Pins
----

Signal pins are on met2 on the north and south edges and on met3 on the west
and east edges. Spans are the centres of the first and last pin on the edge.

======= ===== ==================== =================================================
Side    Layer Span (um)            Ports
======= ===== ==================== =================================================
West    met3  y 1,380.7 to 1,723.5 ``smp_data[79:0]``, ``smp_valid[7:0]``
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
spread over the registers, the SRAM clock pins and the spare flip-flops, and
the clock-gate inputs (97, 40 of them spare gates), which stand ahead of
their registers, are listed apart. The figures come from ``make views`` on
the final layout of run s37, with every spare gate timed as enabled. The
SRAM clock pins rest on a typical view at every corner, so the ss and ff
figures are estimates there.

===== ============== ==================== ========= ==================== ====================
Mode  Corner         Registers and SRAMs  Skew (ns) Clock-gate inputs    Every sink (ns)
                     (ns)                           (ns)
===== ============== ==================== ========= ==================== ====================
acq   ss_100C_1v60   3.107 to 3.501       0.395     1.899 to 3.061       1.899 to 3.501
acq   tt_025C_1v80   1.687 to 1.923       0.236     1.053 to 1.721       1.053 to 1.923
acq   ff_n40C_1v95   1.114 to 1.312       0.197     0.709 to 1.177       0.709 to 1.312
mon   ss_100C_1v60   3.102 to 3.497       0.395     1.895 to 3.056       1.895 to 3.497
mon   tt_025C_1v80   1.687 to 1.923       0.236     1.054 to 1.721       1.054 to 1.923
mon   ff_n40C_1v95   1.116 to 1.313       0.197     0.711 to 1.179       0.711 to 1.313
===== ============== ==================== ========= ==================== ====================

The specification asks for 3.0 to 3.6 ns at ss_100C_1v60 in both modes, to
match the 3.3 ns at which the chip balances ``pll_clk`` to the channel
decoders, and for at most 0.6 ns of skew. Both are met at the registers and
SRAM clock pins, so the ``dec_*`` outputs arrive as their budget assumes. A
clock gate's input is reached about 0.7 to 1.5 ns ahead of its registers,
because the gate and the buffers behind it stand between them. The midpoint
of the registers at ss is about 3.30 ns in both modes. The ECO
pads every ``det_clk`` leaf whose routed sinks reach below 3.10 ns, so the
early end of the window is set by design and not by where the placement puts
the smallest leaves.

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
   rotation with the group that was aborted. If none was aborted, it
   continues with the group after the last one that reported, or with group 0
   if none has reported since ``det_rst_n``.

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

Samples are dropped while the logic behind the sample FIFO is in reset, and
the AXI ready outputs stay low in every reset but one case. The slave sees
``det_rst_n`` through a synchronizer, so a request can still be accepted in
the first 3 ``axi_clk`` cycles after ``det_rst_n`` asserts (4 if the
synchronizer resolves late), and it is answered with SLVERR. A request whose
response had already reached the bus side is answered normally, with OKAY and
its data, up to 3 ``axi_clk`` cycles after the assertion. This misses the
requirement that no port accepts a transfer while the logic behind it is in
reset, and it is listed as open in the README. After ``det_rst_n`` the
engine clears every SRAM in 1,024 ``det_clk`` cycles and starts its first
dwell. Hold ``test_mode`` low in functional use. In scan test it bypasses the
reset synchronizers, so each reset then acts straight from its pin.

After scan test, hold ``det_rst_n`` low for at least its minimum length once
``test_mode`` is back at 0, and before the first dwell. Test leaves the
controllers, the SRAM contents and the macros' own port registers arbitrary,
and a capture cycle can write a macro, so only the power-up clear that follows
``det_rst_n`` makes the histograms valid again.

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
(``make views`` on the final layout of run s37):

===== ================= ================
Mode  Worst setup (ns)  Worst hold (ns)
===== ================= ================
acq   1.166             0.402
mon   2.698             0.402
shift 4.239             0.475
===== ================= ================

The sign-off command's own timing of run s37 gives a worst setup slack at
ss_100C_1v60 of +1.360 ns in acq, +2.788 ns in mon and +4.952 ns in shift, and no scan lockup
latch borrows time in any mode. Hold at ff_n40C_1v95 is the tighter figure,
0.099 ns in run s37. Every timing
figure rests in part on the typical-only SRAM views, which the constraints
derate by 10%, so the SRAM paths are estimates.

Each timing model holds one mode at one corner, as written with that corner
alone, so that the fast models keep the fast clock-to-output. In the acq
models the ``det_clk`` arcs are related to ``pll_clk``, in the mon models to
``xtal_clk``, and in the shift models every arc is related to ``scan_clk``.
The models have no port driving cell, and they leave out the bounds on the
internal clock crossings, which lie wholly inside the block.

Read each model with the mode's 5% derates in force on its instance, as the
stand-alone constraints set them (``set_timing_derate -early 0.95`` and
``-late 1.05``). The setup and hold values of a model already contain the
derates and are not changed by a cell-delay derate. Its clock-to-output arcs
are written without them and are meant to be derated like any cell. With the
model left out of the derate, the late clock-to-output comes out 0.21 to
0.32 ns short at ss_100C_1v60.

The models give ``clk_sel`` and the three resets setup arcs against their
clock port, with the insertion delay inside the block counted in, and no hold
arcs. The stand-alone constraints bound these inputs with ``set_max_delay
-ignore_clock_latency``, which a Liberty model can't hold. Applied to the
model pin, that bound leaves out the insertion delay (in acq at
ss_100C_1v60, ``det_rst_n`` shows 12.66 ns of slack on the model against
9.55 ns in flat timing, run s06), so time these inputs against the model's setup arcs,
or bound them in flat timing.

Scan shift model
----------------

The shift models are written from the scan shift constraints, with
``test_mode`` and ``scan_en`` at 1, so ``scan_clk`` clocks every register
through the test muxes. Figures count from the ideal ``scan_clk`` edge with
the ``buf_4`` driver and 20 fF load of the constraints, so they include the
insertion delay inside the block, which is why setup figures are negative and
hold figures positive.

======================================= ================ =====================================
Ports                                   Arcs             Against ``scan_clk``
======================================= ================ =====================================
``scan_in[7:2]``                        setup, hold      rising edge
``scan_in[1:0]``                        setup, hold      falling edge (the chains start at the
                                                         clock mux enables)
``scan_out[7:0]``                       clock-to-output  rising edge
``smp_data``, ``smp_valid``,            setup, hold      rising edge
``s_axi_*`` inputs
``dec_*``, ``s_axi_*`` outputs          clock-to-output  rising edge
``clk_sel``, ``det_rst_n``,             setup only       rising or falling edge
``smp_rst_n``, ``axi_rst_n``
``pll_clk``, ``xtal_clk``, ``smp_clk``, none             held off by ``test_mode``, or constant
``axi_clk``, ``test_mode``, ``scan_en``
======================================= ================ =====================================

``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` reach no register and have no
arc in any mode.

The SRAMs take no clock in shift. ``scan_en`` holds every SRAM select high
and closes every SRAM clock gate, so the macros keep their contents and draw
no clock power while the chains shift, and the shift models have no SRAM arc.
In capture (``scan_en`` low, ``test_mode`` high) the SRAM gates follow the
selects that the loaded pattern gives, as in function, so a macro may be read
or written at the capture edge. Its read data reaches only a controller's
read-data register at the next edge, which is a shift edge, so your patterns
should treat the SRAM outputs as unknown.

Timing models against flat timing
---------------------------------

``make views-compare`` compares every model with flat timing of the hand-off
netlist. For each mode and corner, one session reads ``afd.v`` with that
corner's SPEF and the mode's stand-alone constraints. A second session reads
the model as the only cell of a top with the same ports, and the same
constraints less the commands on pins and cells inside the block, which the
model already holds. There ``det_clk`` is created on its master's port, and
the port budgets count from the clock port. Both sessions keep the ``buf_4``
driver on every input and 20 fF on every output, and give ``clk_sel`` and the
resets a budget of 0 against no clock, so that their bound times them as the
model does. Each writes every port's setup, hold and early and late
clock-to-output for each clock, edge and transition that checks it. The
comparison fails on a figure beyond its tolerance, on a figure or port that
only one side has, and on a file that it can't read, and ``make
views-self-test`` shows it failing on faulty copies of a model.

The two sides time the same netlist, parasitics, driver, load and derates, so
they differ only where the model stands in for the block. Each term below was
measured by moving both sides onto the tables' index points (an input slew of
0 ns in place of the ``buf_4`` driver, no load beyond the output pin, or
both) in acq and shift at each corner, and is the largest change of any one
figure, which came at ss_100C_1v60. Each sum is rounded up to the next 5 ps.

==================================== ================== ====================
Term                                 Setup and hold     Clock-to-output
==================================== ================== ====================
at the tables' index points          0.1 ps             10.9 ps late, 5.1 ps
                                                        early
interpolation at the ``buf_4`` slews 1.8 ps             5.0 ps
interpolation at 20 fF               does not apply     4.4 ps
sum                                  1.9 ps             20.3 ps
tolerance                            5 ps               25 ps
==================================== ================== ====================

Even at its own index points a late output table stands up to 10.9 ps later,
and an early one up to 5.1 ps earlier, than flat timing, which keeps the model
on the safe side there. The worst difference, model less flat, in run s37:

===== ============== ======== ======== ======== ========
Mode  Corner         Setup    Hold     Out late Out early
===== ============== ======== ======== ======== ========
acq   ss_100C_1v60   +0.0018  -0.0015  +0.0095  -0.0046
acq   tt_025C_1v80   +0.0005  +0.0004  +0.0049  -0.0022
acq   ff_n40C_1v95   +0.0009  +0.0003  +0.0029  -0.0013
mon   ss_100C_1v60   +0.0018  -0.0015  +0.0095  -0.0045
mon   tt_025C_1v80   +0.0005  +0.0004  +0.0049  -0.0022
mon   ff_n40C_1v95   +0.0009  +0.0003  +0.0029  -0.0013
shift ss_100C_1v60   -0.0013  +0.0015  +0.0103  -0.0043
shift tt_025C_1v80   -0.0006  +0.0007  +0.0041  -0.0015
shift ff_n40C_1v95   +0.0006  +0.0005  +0.0026  -0.0012
===== ============== ======== ======== ======== ========

The comparison runs in the timer that wrote the models. Both sides were also
run once by hand in a second static timer, of the kind that the sign-off
command runs, on the layout of run s03. It read the models alike, within
0.1 ps, but its flat timing of the same netlist and parasitics put the outputs
up to 15 ps later, and against it the models were up to 17 ps optimistic on
setup and hold (shift at ss_100C_1v60) and up to 13 ps early on the late
clock-to-output. That lies beyond the 5 ps tolerance and is not checked by
``make views-compare``. Where you sign off the chip in such a timer, allow
20 ps at the block's ports.

Spare cells
-----------

The block keeps spare cells in its base layers, so that a late fix can be made
in metal alone. Every spare instance name begins with ``spare_``:

=================================== ===========================================
Instances                           Content
=================================== ===========================================
``spare_logicN_0`` to ``_11``       a logic group: ``inv_2``, ``buf_8``,
                                    ``nand2_2``, ``and2_2``, ``nor2_2``,
                                    ``or2_2``, ``a21o_2``, ``o21a_2``,
                                    ``xor2_2``, ``mux2_2`` and two
                                    ``dlygate4sd3_1``, in that order
``spare_logicN_tie``                the group's ``conb_1``
``spare_CLOCKN_gate``               an ``sdlclkp_2`` whose clock pin is a sink of
                                    the tree of CLOCK (``det_clk``, ``smp_clk``
                                    or ``axi_clk``)
``spare_CLOCKN_flop0``, ``_flop1``  ``sdfrtp_1`` flip-flops clocked by that gate
``spare_CLOCKN_tie``                the pair's ``conb_1``
=================================== ===========================================

Every spare input is tied to its group's ``conb_1``: the resets high, all
other inputs low. Every spare output is open. Each spare gate's ``GATE`` and
``SCE`` are tied low, so its pair draws no clock power. Every register of
the block has a whole logic group within 150 um and two spare flip-flops of
its own clock within 200 um (Manhattan), which ``make ci-floorplan`` measures
on the placed design. The spare flip-flops are not on the scan chains.

A change reaches the spares as follows:

1. Pick the nearest group, or pair, from the final DEF.
2. Disconnect the used inputs from the tie net and connect them, and the
   outputs, to the changed nets. To use a pair, move its gate's ``GATE`` to
   the tie cell's ``HI`` net, and connect the flip-flops' ``D``, ``Q`` and,
   where needed, ``RESET_B``.
3. Leave the clock pins as they stand. The clock tree check and the timing
   of the layout sessions already treat every spare gate as enabled (the
   constraints file ``spare_gates.sdc``), so a used pair clocks inside the
   ``det_clk`` window of the release. The sign-off constraints and the
   hand-off views see the gates tied off, and they see a used pair clocked
   once its ``GATE`` is on the ``HI`` net.
4. Reroute the changed nets on the routed database, and run the sign-off
   command with a ``[frozen]`` table that keeps ``base_layers``.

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
``afd_top_shift_ss.lib`` (tt, ff)   timing model of scan shift at each corner
``afd.v``                           routed netlist with the scan chains stitched
``afd_ss.spef`` (tt, ff)            extracted parasitics at each corner
``afd_acq.sdc`` (mon, shift)        stand-alone constraints of each mode
``det_clk_insertion.rpt``           measured ``det_clk`` insertion delay and skew by mode
                                    and corner, each SRAM clock gate with the arrival at its
                                    input and at its SRAM pin, and the clock tree check's
                                    verdict
=================================== =========================================================

The abstract check compares the pins, their sides and layers, the supply
pins and the obstructions with the final DEF. The constraints check reads each
file on ``afd.v`` alone, matches every name in it, and compares the loaded
constraints and the worst slack with those of the project's own files.
``make views-self-test`` shows that both checks, the insertion report and
the model comparison fail on faulty copies.
