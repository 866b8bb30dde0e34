Placement density
=================

The picture of p02a showed the logic in a compact area in the north half of
the middle band, at the placer's target density of 0.60, with the south half
nearly empty apart from the controllers beside the two south line-histogram
macros. The pull comes from the AXI pins in the north, the sample pins on the
upper west edge and the two north line-histogram macros. Run p02b asked
whether a lower target density of 0.45 would spread the logic and relieve the
densest routing area, which lies at the north-east corner of
``u_hist_level0`` where its port 1 pins are.

The RTL changed slightly between the two runs, so small differences are
within noise.

===================================== ========== ==========
Figure                                p02a 0.60  p02b 0.45
===================================== ========== ==========
Setup, det_clk (ns)                   +0.42      +0.40
Estimated wire length (m)             2.854      3.139
Densest routing area, demand/capacity 115%       116%
Die area above 100% demand            0.5%       0.6%
Routing overflow                      0          0
===================================== ========== ==========

The lower density added 10% of wire and spread the logic little, since the
placer still kept the cells near their pins and macros, and it did not ease
the densest area. The density went back to 0.60.

The risk that stays is that the clock tree, hold buffers and repair will add
several points of local density in that area. The densest area should be
watched again at global routing after the clock tree.
