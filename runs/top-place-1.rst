top-place-1 to top-place-3: scan enable and port paths at the top
===================================================================

The first placement of the top (``make top-place``) missed setup by 721 ps, with a TNS of
-3.5 us. Every failing path started at ``scan_en``::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_lane[0] (rising edge-triggered flip-flop clocked by clk)
                          410.0  410.0 v input external delay
                                1247.1   data arrival time
                         -356.0  526.0   library setup time
                                -721.0   slack (VIOLATED)

Cause
-----

The flow leaves ``scan_en`` free, so that shift paths are timed and repaired with the functional
ones, and the sign-off modes hold it at 0 or 1. Freed, it was timed at the 909 ps period: 410 ps of
input budget, the wire to the farthest lane, and the 356 ps that the lane's own ``scan_en`` tree
asks for at its pin. ``scan_en`` only changes between shifts, where the clocks run at 10 ns.

Fix
---

After reading the constraints, the flow now times paths from ``scan_en`` over 11 functional
cycles (10 ns) for setup and at the functional edge for hold. This is a setting of the flow, not of
the sign-off constraints. The lane's views are written the same way. (A later RTL needed a 10 ns
maximum delay in place of the multicycle, see ``runs/place-2.rst``.)

The second run then missed by 160 ps on the outputs ``scan_out`` of the lanes' chains, which in
functional mode keep the 410 ps budget of the other ports. Placement repaired slews and loads only,
so the long M7 wires over the lower row of lanes were driven by BUFx2 cells. Setup repair
(``repair_timing -setup``) on ideal clocks was added to the placement stage.

========  ==================================  ===========  ============
Run       Change                              WNS (ps)     TNS (ps)
========  ==================================  ===========  ============
1         first placement                     -721.0       -3,538,620
2         ``scan_en`` over the shift period   -160.0       -771
3         setup repair at placement           -57.2        -125
========  ==================================  ===========  ============

Open after run 3
----------------

Five ``scan_out`` ports of upper-row lanes still missed by up to 57 ps, on M7 wires over the lower
row. The next run (``runs/place-2.rst``) met them, on new RTL and a new placement, so the margin
there is thin and must be watched after the clock tree.
