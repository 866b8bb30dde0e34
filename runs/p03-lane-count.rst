Lane count
==========

The architecture leaves ``CH_PAR`` between 1 and 3 and asks for the value
whose placed instance count comes nearest 37,000. Each value was synthesized
once and taken through placement in a folder of its own with
``make cell-counts``. Counts leave out physical-only cells (taps) and include
the eight macros, the scan flops, the scan_en tree, the lockup latches and the
buffers of design repair.

Runs p03 to p05 used the RTL at commit 6ea7235 and the flow before the
synthesis margin of p06. Runs p07, p06 and p08 repeat them with that margin.

======== ============ ============== ============== ================ ==============
CH_PAR   Synthesized  Placed (no     Placed (with   Die (um)         Setup, det_clk
         instances    margin)        margin)                         (ns)
======== ============ ============== ============== ================ ==============
1        25,604       31,081 (p03)   30,996 (p07)   1,845 x 2,767    +0.43
2        34,844       41,317 (p04)   41,653 (p06)   1,886 x 2,830    +0.83
3        44,154       52,214 (p05)   52,295 (p08)   1,927 x 2,891    +0.43
======== ============ ============== ============== ================ ==============

The synthesized count, the die and the slack are those of the runs with the margin. ``CH_PAR`` = 2 is
nearest 37,000, at 4,653 over it, against 6,004 under it for 1. The engine's
count is 13% over the architecture's estimate of 37,000.

Each count took under a minute and a half to place, so the figures can be
made again whenever the RTL changes.
