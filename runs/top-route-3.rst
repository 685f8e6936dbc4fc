top-route-3: the top's global route after the repair
====================================================

The top is routed globally, repaired for setup and hold on the global routes, and the changed
nets are routed again before detailed routing. The router holds back 10% of M2, M4 and M6 and 25%
of the other layers for the detailed router. In top-route-16 (commit 672ae88) the global route
after the repair left gcell edges over that capacity. These runs found the cause and removed it.
All were built by make on 6 threads from copies of the build, each restarting at the stage that its
change touched. The lane was rebuilt with them and came out bit for bit as in lane-route-3 (same
DEF checksum).

How the figure is read
----------------------

The router writes its congestion report only where some edge is over capacity, and it keeps the
report's file name for later calls. The routed repair's incremental routes after detailed routing
therefore rewrote ``congestion_repair.rpt``, and the four edges of top-route-16 given before were
read from such a rewrite. The route log gives the figure at the global route itself::

    [WARNING GRT-9014] 3 gcell edges have more wires than free tracks. Detailed routing has to find their way.

The route stage now copies the report of the global route to ``congestion_global.rpt`` before
detailed routing, and deletes old reports at its start.

Cause and changes
-----------------

In top-route-16 the three edges lay just south of the upper lanes' pin edge, on the lanes' centre
lines (x = 159.6, 327.2 and 494.8 um, y = 152.8 um), with a capacity of 5 to 7 tracks and one
more in use. The lane's pins are densest about its centre line, where ``clk`` sits on M5, and the
M7 supply pair of the grid stands over that line (VSS from 159.43 to 159.98 um and VDD from 160.25
to 160.80 um above lane 0). The lower lanes, mirrored, met the gcell grid at another offset and
kept a track to spare.

==============  =====================================================  ================================
Run             Change                                                 Global route after repair
==============  =====================================================  ================================
top-route-16    none (672ae88)                                         3 edges short of free tracks
top-route-17    M7 straps kept out of a band along each lane's pin     2 edges over the held-back
                edge, by an M7 blockage while the grid is built        capacity, in the spine
top-route-18    as 17, and a full global route after the repair        1 edge over, on M4 in column 2's
                                                                       merge stage (488, 126.8 um)
top-route-19    as 18, with the router's rounds run to their limit     1 edge over, the same routes
top-route-20    as 18, with a free site beside each cell of eight or   not reached: the stage after the
                nine pins (AO332, OA332, AO222, OA222)                 tree missed setup by 2.2 ps
top-route-21    as 18, with the hold margin at 6 ps in place of 3      none
==============  =====================================================  ================================

The band runs from 1.5 um outside each lane to 1.0 um inside it, across the lane's width. The grid
generator trims each cut strap to its last via, so VDD over lane 0 now starts at the lane's
lowest VDD pin (y = 156.27 um) and ends below at 151.79 um, within the M8 VDD strap. Every shape of
both nets stayed connected (PSM-0040). The three edges at the pin edge were gone in top-route-17.

The edges left in the spine came from the repair's buffers: the incremental route reroutes only
the nets that changed, and the router warned that the overflow already in memory would mostly
remain (GRT-1276). A full route after the repair took them from two to one. Running the rounds
to their limit changed no route. Padding the many-pin cells moved the placement enough that the
clock tree stage missed setup (-2.2 ps on estimates) with 1,344 hold buffers inserted there against
582, and it was dropped.

top-route-19, whose routes equal those of top-route-18, passed the sign-off slack check
(``signoff run signoff/wdec_top.toml --only slack,electrical,clocks``), but hold at the fast
corner was +0.6 ps, on a scan hop into ``u_in_skid.spare_data[27]``. flat-2 had found the sign-off
extraction reading such hops 0.7 to 2.4 ps thinner than the flow's, which repaired hold to 3 ps.
top-route-21 repairs to 6 ps, like the lane. Its global routes, before and after the repair, left
no edge over capacity::

    [INFO GRT-9011] Tightest area (194.9, 139.1) (197.2, 141.4) um: 114% of what detailed routing can fill; 1.3% of the die is above 100%.

The detailed router left no violation in any of these runs.

==================================  ============  ============  ============
Figure (flow's final reports)       top-route-16  top-route-19  top-route-21
==================================  ============  ============  ============
Setup, slow corner (ps)             +49.1         +8.9          +25.0
Hold, fast corner (ps)              +3.1          +3.1          +6.1
Hold buffers, share of cell area    4.9%          5.2%          6.2%
Global route after repair (edges)   3             1             0
==================================  ============  ============  ============

The routed repair's incremental routes after detailed routing still leave a few edges over the
held-back capacity (four in top-route-21), which the detailed router then clears. The margin that
took the last edge away is small: top-route-18 and top-route-21 differ only in the hold repair,
and the last edge went with it.
