top-route-1: clock tree and routing of the top
==============================================

These runs took the six-lane top from placement to a routed database on the lane's routed views
(``make top-gds``). They decided the trunk of the clock tree, the share of routing capacity held
back on the spine's layers, and a repair on extracted wires.

Clock trunk
-----------

The tree builder balances the lanes' clock pins against the spine registers by the lane's
``max_clock_tree_path`` (about 200 ps at the slow corner), so the lane pins are reached about 200 ps
before the spine registers. The trunk leaves the root buffer at the south-west corner and runs as a
chain of five buffers north and then east along the spine before it branches. The first trial took
three levels from the port as the trunk, which stopped inside that chain. The clock tree stage now
follows the chain from the port to its first branch and takes one level of branches after it. Those
nets carry a rule of double width and spacing and are routed on M6 and M7::

    Clock tree: trunk nets clk
    ...
    Clock tree: trunk nets clknet_4_0_0_clk
    Clock tree: trunk nets clknet_5_0__f_clk clknet_5_1__f_clk

The clock arrives at the lanes' clock pins between 247 and 298 ps at the slow corner (early and
late, derates included), within the 350 ps that the top may spend. The latest lane pins differ by
16 ps. The spine registers are clocked at a mean of 453 ps, and the lanes' own registers at about
279 + 170 = 449 ps (the lane's mean arrival from its sign-off run), so the two sides of every lane
port lie about 4 ps apart against the 30 ps allowed.

==========================================  ==============  ==============
Clock figure, slow corner                   Measured        Limit
==========================================  ==============  ==============
Insertion at the lane clock pins (ps)       247 to 298      350
Spread of the latest lane pins (ps)         16              30
Spine registers against lane registers      about 4         30
Skew among the spine registers (ps)         21 (444 to 465)
pclk tree insertion and skew (ps)           193 to 198, 5
==========================================  ==============  ==============

Congestion in the spine
-----------------------

The global router held back a quarter of every layer, as the platform does. That left 213 gcell
edges one or two tracks over, nearly all horizontal, in the spine between y = 115 and 140 um and
under the column stages, where the lanes' 512-bit buses turn into the spine::

    M2             2059422        350014           17.00%             1 /  0 / 38
    M4             1943986        447571           23.02%             2 /  0 / 158
    M6             1181449        280501           23.74%             1 /  0 / 17

Every over-full edge still had free tracks, and the detailed router cleared the trial without a
violation. Over the lanes the top can only use M7, so its horizontal wiring is confined to the spine
and its ends on M2, M4 and M6. Holding back 15% on those three layers left 74 edges, and 10% left one
edge after the first global route and two after the incremental route of the repaired nets, each by
one or two tracks on M2 next to the column stages. Those two remain (see below).

Hold on extracted wires
-----------------------

With repair on global-route estimates only, the first final database missed hold at the fast corner
on the stream inputs::

    Startpoint: s_axis_tdata[359] (input port clocked by clk)
    Endpoint: u_in_skid.spare_data[359]$_DFF_P_
     268.4  268.4   clock network delay (propagated)
     312.7  312.7   clock network delay (propagated)
                    -15.9   slack (VIOLATED)

A port's delay counts from the mean clock arrival, so the launch and the capture share no clock path
and get no reconvergence credit. The 5% derates then cost about 30 ps, which is why the
specification plans about 40 ps of delay on each stream input. The global-route estimate had these
paths at +5.4 ps. The routing stage now ends with a repair on extracted wires, which routes the
changed nets again (the layout tool's repair hook, described in ``tools/``).

=====================================  ================  ================  ================
Figure                                 top-route-1       top-route-2       top-route-3
=====================================  ================  ================  ================
Horizontal layers held back            25%               15%               10%
Global route overflow (edges)          213               74                2
Setup WNS, slow corner (ps)            +41.5 (grt)       not routed        +53.5
Hold, slow corner (ps)                 +16.3 (grt)       not routed        +27.9
Setup WNS, fast corner (ps)            +203.2 (grt)      not routed        +257.3
Hold, fast corner (ps)                 +6.9 (grt)        not routed        +3.3
Detailed route violations              0                 not routed        0
Hold buffers, share of cell area       not measured      not measured      7.6%
=====================================  ================  ================  ================

top-route-2 was stopped after its global route. The run between top-route-2 and top-route-3 that
routed without the repair on extracted wires ended at -15.9 ps of hold at the fast corner.

A trial (top-route-4) from the same placement with a hold margin of -1 ps, which pads no endpoint
that already meets hold, still left two over-full edges after the first global route. The overflow
therefore comes from the placement of the column stages and not from the hold buffers. The trial cut
the hold buffers from 7.6% to 2.5% of the cell area, with +66.4 ps of setup and +0.6 ps of hold at
the fast corner. It was not adopted, because the sign-off runs had started on top-route-3.
