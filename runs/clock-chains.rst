Top clock: leaves, register files and delay chains
==================================================

The first sign-off pass of the top failed three clock items on its routed layout: the port registers of core_clk spread up to 67.9 ps from their mean at SS (limit 44.4 ps), 132 register clock pins were over the 60 ps clock slew limit at TT (worst 123.1 ps on ``u_ingress.message[49]``, a link_clk register), and the far hub region arrived up to 576 ps against the 515 to 560 ps window. This run found the three causes in ``flow/clock_top.tcl`` and fixed them. Each fix was tried on the tree stage of the top's current placement (commit c062fd4, 25 um and 20 um strips), in a folder of its own.

Causes
------

The tree builder adds dummy loads to some leaf nets (an inverter or buffer whose output drives nothing). The trunk script counted those as buffers, took such leaves for upper levels of the tree, and hung their registers on the few leaves left. On this placement 633 registers were moved, and one leaf drove 172 registers up to 68.5 um away. That leaf's slew and delay gave most of the slew failures and the late far region.

The link-side register files' clock pins (about 25 fF each) hung directly on link_clk leaves, one of which drives ``u_ingress.message[49]``.

Each delay chain was spread evenly from the root to its region, so a far chain had stages of up to 76 ps that were almost all wire. On the first pass's routed top, measured with its extracted parasitics, the chains came out 47 ps earlier (hub_0) to 62 ps later (hub_9) than the tree stage's estimate, and the port registers, which sit in hub_0 and hub_1, spread from 472.6 to 570.4 ps.

Fix
---

* Cells that drive no net are not counted when leaf nets are told apart from upper nets.
* Each link-side register file's clock pin has a BUFx8 of its own beside the nearest link_clk leaf's driver, on that leaf's input net.
* A delay chain runs in repeated hops of at most 60 um (BUFx12f), with its delay buffers grouped 3 um apart at the end of each hop and joined by signal nets, which stay on the lower layers. The number of hops follows the distance only.

Results
-------

Arrivals at SS and slew without derate, from the tree-stage databases, with placement estimates ("est.") or after a global route with the flow's settings ("grt"):

========================================================= ======================= =======================
figure                                                    before                  after
========================================================= ======================= =======================
hub registers, SS, est.                                   517.0 to 576.3 ps       520.7 to 556.4 ps
far region hub_8, SS, grt                                 507.4 to 567.5 ps       516.5 to 520.7 ps
core sinks outside 515 to 560 ps, est. / grt              177 / 456 of 4,337      0 / 424 of 4,337
registers moved onto another leaf                         633                     1
port registers, SS, grt: largest distance from the mean   58.1 ps (4 over 44.4)   26.2 ps
clock slew at TT, grt: worst, pins over 60 ps             272.7 ps, 418           41.3 ps, 0
clock slew at SS, grt: worst, pins over 60 ps             291.3 ps, 648           52.3 ps, 0
link_clk, est.                                            117.9 to 173.7 ps       118.0 to 142.5 ps
tree stage WNS / TNS at SS                                -72.4 / -3,104 ps       -76.6 / -3,801 ps
tree stage hold at FF                                     -3.7 ps                 -0.4 ps
========================================================= ======================= =======================

The worst setup path is the same in both runs, from the device snoop staging into ``lsnp_addr`` (see run route-congestion), and is not a clock effect.

Open
----

* After global route, buffer banks 0 and 3 arrive at 603.1 and 585.3 ps, against 564.2 and 556.9 ps before. The first hop from the gate cluster takes 54.7 ps there against 23.3 ps estimated, which points at M6 and M7 crowding at the notch corner, where the eight double-width branches leave. Not yet fixed.
* Regions arrive about 11 ps later after global route than estimated, and the trim uses the estimate. The last trim round is not measured again.
* The top was then routed in detail with this trunk. The router stalled at 119 violations after 12 iterations, 21 of them M6 Rect Only: the branches' rule of double width (64 nm) is not in the width table of M6 and M7 (32, 160, 288, 416 and 544 nm). The rule must take an allowed width, or double spacing alone. Extraction and sign-off of the top have not been run on this trunk.
