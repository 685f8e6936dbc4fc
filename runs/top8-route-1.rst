top8-route-1: first routed eight-lane top and the first grid's IR
=================================================================

The eight-lane top was routed from the placement of top8-place-11, which holds only the APB
logic in a region (``make top8-gds`` at 8 threads, commit 450db9a). Its final DEF has sha256
``497fb753…``, and a second build of the same commit from the floorplan on gave the same DEF.

Routing
-------

The first global route left 15 gcell edges over the capacity held back for the detailed router,
all horizontal, about the input skid buffer and dispatcher near x = 200 um. The full global route
after the repair left 73, of which 60 are vertical at the upper edge of the APB region (x = 320 to
360 um, y = 130 to 140 um), where the placer packs the cells that it keeps out of the region. The
detailed router cleared them all::

    [INFO GRT-0096] Final congestion report:
    Total         10096445       2158781           21.38%             1 /  0 / 15

``route_drc.rpt`` holds no violation. The flow's own reports give setup +41.1 ps at the slow
corner and hold +6.1 ps at the fast corner on ``clk``, with hold buffers at 174.3 um2 of 7,760.2
um2 of cell area (2.2%).

The earlier placements that held the dispatcher at the spine's west end did not route. A region
for the dispatcher alone at 0.03 to 0.085 of the width (top8-place-8) left 1,067 edges over at the
region's east edge, where the stream's wires to the input skid buffer crossed it. The same region at
0.19 to 0.245 (top8-place-9) and at 0.11 to 0.17 (top8-place-10) left 14,345 and 13,778: the
router found 3,216 nets that had to cross the spine between the first and second columns, against
2,907 tracks. A region for the input skid buffer and dispatcher together (top8-place-6) had missed
setup by 42.7 ps at the clock tree, with a clock skew of 100.5 ps and a slew of 152.7 ps at a
register, because the clock leaves stand outside the region. The dispatcher is therefore placed
freely, and its flip-flops lie between x = 193 and 302 um (10th to 90th percentile), in the second
column's stretch of the spine.

==============  ===============================================  ===================================
Placement       Regions                                          Result
==============  ===============================================  ===================================
top8-place-5    skid and dispatcher 0.02 to 0.12, APB south      clock tree: setup -0.1 ps, 6,041
                half 0.46 to 0.54                                hold buffers
top8-place-6    skid and dispatcher 0.02 to 0.20, APB south      clock tree: setup -42.7 ps, skew
                                                                 100.5 ps
top8-place-7    APB south                                        clock tree: setup +8.3 ps, hold
                                                                 +6.2 ps
top8-place-8    dispatcher 0.03 to 0.085, APB south              global route: 1,067 edges over
top8-place-9    dispatcher 0.19 to 0.245, APB south              global route: 14,345 edges over
top8-place-10   dispatcher 0.11 to 0.17, APB south               global route: 13,778 edges over
top8-place-11   APB south (as top8-place-7)                      routed, 0 violations
==============  ===============================================  ===================================

The spine's register stages of this layout, by the median x of their flip-flops: broadcast
stages 1 to 3 at 287.5, 374.8 and 540.7 um and merge stages 0 to 3 at 90.9, 369.0, 472.4 and
572.3 um, against columns from 12.1, 179.6, 346.9 and 514.4 um, each 155.5 um wide. Every
broadcast stage and three of the four merge stages stand in their own column. The merge stage of
the second column stands just inside the third.

Static IR of the first grid
---------------------------

The grid of the six-lane top was kept as it is, with M8 and M9 at their widest and densest, and
the bump map was the lever. The power and IR checks alone were run on this layout with two maps
(``signoff run signoff/wdec_top8.toml --only power,ir``), both on the 50 um pitch with 14 columns
and rows centred on the die. Power at the workload is 335.18 mW in both.

============  ==================================  ====================  ====================
Run           First column (x)                    VDD                   VSS
============  ==================================  ====================  ====================
top8-ir-1     21.5 um, as many VDD straps as VSS  2.1023% at lane 6     1.9964% at lane 1
top8-ir-2     15.2 um, two VDD straps a pad       1.8541% at lane 6     1.8496% at lane 7
============  ==================================  ====================  ====================

The pitch of 50 um does not divide the 8.4 um pitch of the M9 straps of one net, so the number of
straps that lie wholly under a 16 um pad changes along the row. From 21.5 um the VDD pads over the
east lanes covered one strap each, and the worst VDD point lay in lane 6. From 15.2 um every VDD
pad covers two straps and the VSS pads with one lie over the centre lanes. The configuration's map
is the second, written by ``scripts/bump_sources.py``.

Not checked here
----------------

The project's flat timing, scan, reset and cell checks on this layout, and the whole sign-off,
are recorded separately.
