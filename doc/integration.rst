Integration notes
=================

This page is for the chip team that places ``afd`` as a hard block. The block
is flat, with eight SRAM macros inside, and has one power domain.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into ``build/afd/views/handoff``:

================================ ==============================================
View                             Content
================================ ==============================================
``afd_top.gds``                  layout, SRAM and standard-cell GDS merged in
``afd_top.lef``                  abstract with pins on met2 and met3, supply pins on met5
``afd_top_ss.lib`` (tt, ff)      timing model of acq at each corner
``afd.v``                        routed netlist with the scan chains stitched
``afd_ss.spef`` (tt, ff)         extracted parasitics at each corner
``afd_acq.sdc`` (mon, shift)     constraints by mode, with the files they source
``latency-acq.rpt`` (mon)        measured det_clk insertion delay by mode
================================ ==============================================

The timing models cover acquisition only. The insertion delay measured at
sign-off misses the window that the chip's 3.3 ns balance assumes, so the
``dec_*`` outputs arrive about 2 ns later than the budget plans at the slow
corner, and you should time the block with its own models until that is
closed.

Clocks
------

``det_clk`` is made inside the block from ``pll_clk`` (acquisition) or
``xtal_clk`` (monitor) by a glitch-free mux, and from ``scan_clk`` in scan
shift. You balance ``pll_clk`` to the channel decoders at 3.3 ns, and the
block's insertion delay from each source pin through the mux to every
``det_clk`` sink is built to lie between 3.0 and 3.6 ns at the slow corner in
both functional modes, so the ``dec_*`` outputs arrive as their budget
assumes. The measured figures per mode and corner are in the README.

``smp_clk`` and ``axi_clk`` are asynchronous to every other clock. Every
crossing goes through a synchronizer or a Gray-coded FIFO inside the block, so
the chip needs no exception between these clocks beyond the block's own
constraints.

Mode changes
------------

Before the PLL is reprogrammed for another format family, drive ``clk_sel``
low. ``det_clk`` stops low for about 150 ns and then runs from the crystal.
The engine enters monitor on its own and follows the channel in
``CTRL.MON_CH``. Drive ``clk_sel`` high once the PLL has locked again. Never
stop ``xtal_clk`` while ``clk_sel`` is low.

Resets
------

Every reset is asynchronous and active low, with the minimum lengths of the
specification. You can reset ``smp_clk`` or ``axi_clk`` logic alone without
losing the engine's decisions. Hold ``test_mode`` low in functional use.

Port budgets
------------

=================== ========== ============ ==============
Ports               Clock      Input (ns)   Output (ns)
=================== ========== ============ ==============
smp_data, smp_valid smp_clk    17.0         --
dec_*               det_clk    --           5.6
s_axi_*             axi_clk    11.0         11.0
=================== ========== ============ ==============

Budgets count from the mean clock arrival at the port registers.
