First clock tree and tree builder probes
========================================

Run b01 built the first clock trees on the p09 placement, with the tree
builder's own cluster sizes (24 sinks, 60 um) and a skew bound of 0.35 ns.
It was stopped before timing repair, and its log was lost when the run was
restarted, so the figures below are the ones read off the session before it
was stopped.

Cause
-----

det_clk arrived 5.33 to 6.12 ns after its source pins at ss, derated, through
a tree 19 to 23 cells deep with 1,087 buffers. The specification's window is
3.0 to 3.6 ns. The long wires of this die, with the SRAMs at the edges and
the clock muxes at the south edge, were repeated by buffers at every cluster.
Setup in acquisition was -2.30 ns and hold -0.23 ns at ss, and hold in shift
was -1.70 ns.

Probes
------

Each probe built the tree alone on the same placement and read det_clk's
insertion delay at ss with estimated wires.

======= ============================================================ ==============
Probe   Tree builder options                                         det_clk (ns)
======= ============================================================ ==============
b01     cluster 24, diameter 60 um, skew 0.35 ns                     5.33 to 6.12
d400    as b01, buffer distance 400 um                               5.7 to 6.1
d800    as b01, buffer distance 800 um                               5.7 to 6.1
A       cluster 48, diameter 120 um, slew 0.25 ns                    4.12 to 4.76
B       cluster 64, diameter 150 um, slew 0.30 ns, distance 1000 um  4.7 to 5.1
C       cluster 40, diameter 100 um, slew 0.20 ns, clkbuf_8/16 only  5.16 to 5.80
D       as C, distance 250 um                                        6.61 to 7.56
E       cluster 64, diameter 250 um, slew 0.22 ns                    5.08 to 5.76
======= ============================================================ ==============

Probe A was the shortest, but its leaf slew of 250 ps at ss is too slow for
the tree's typical figures. Later runs took cluster 48, diameter 120 um, and
a slew aim of 0.22 ns. None of the options tried reaches the window, so the
insertion delay needs a change of tree structure rather than of options.

Not checked
-----------

No route, extraction or sign-off check was run on b01 or on the probes.
