top-eco-2: why sign-off reads the top's hold thinner than the flow
==================================================================

After run top-eco-1, sign-off still found two scan hops into ``u_in_skid.head_data`` 0.3 ps short
of hold at the fast corner, where the flow read at least 9.1 ps. The same database was then timed
in the layout tool at the fast corner with the flow's final SPEF and with the SPEF that sign-off
extracted (``scripts/hold_ends.tcl``), and the two lists of hold ends were joined
(``scripts/hold_gap.py``). The timing of the path into ``u_in_skid.head_data[63]`` moved from
+10.2 ps to -0.4 ps with the parasitics alone, so the gap is in the extraction, not in the
libraries, constraints or timer.

The hop's data path changes by under 1 ps. The capture clock arrives 16.7 ps later and the launch
clock 6.9 ps later on sign-off's SPEF, and the difference sits in the long trunk wires of the clock
tree (for example 11.8 ps against 16.1 ps from ``clkbuf_3_0_0_clk`` to ``clkbuf_4_1_0_clk``). The
net ``clknet_4_1_0_clk`` has about the same resistance and capacitance in both files (1.29 and
1.30 kohm, 17.1 and 16.8 fF), but the flow's extraction splits the trunk into 29 resistors of up to
50 ohms with the coupling spread along it, while sign-off's gives one 896-ohm resistor with 7.8 fF
of coupling on its far node. The gap is therefore largest on the hops whose capture clock runs
down a long trunk, which are those into the input skid buffer, whose gates sit far from the root:

=======================================  ===================  ===================
Hold gap at the fast corner, func        top-eco-1 layout     top-eco-2 layout
(flow minus sign-off, ends < 30 ps)
=======================================  ===================  ===================
Ends in both lists                       5,131                5,084
Largest gap                              12.0 ps              11.9 ps
Mean gap                                 0.7 ps               0.7 ps
Ends with a gap over 10 ps               24                   25
Ends with a gap over 15 ps               0                    0
=======================================  ===================  ===================

Commit c08b181 raised the margin of the placement ECO stage's repair on the routed top from 9 to
15 ps, the largest gap and 3 ps more. Commit c6de350 left the eight-lane top without the repair
(below). The stage ran with that margin on the routed top of release-7 (a working build with the
same sha256), at 4 threads, and then the final stage::

    [INFO RCX-0910] Routed: setup slack 37.342, total 0.000, hold slack 6.165, pins at or over limits 17.
    [INFO RSZ-0032] Inserted 1040 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 17.964, total 0.000, hold slack 14.361, pins at or over limits 17.
    Final: hold buffers 412.7 um2 of 5532.4 um2 cell area (7.5%)

``signoff run signoff/wdec_top.toml --only slack,corners`` on that layout then passed::

    PASS  slack        42 of 42 items passed, 1855 s
    PASS  corners      11 of 11 items passed, 1858 s
    figures: period_ns=0.909 setup_slack_ns=0.018816 hold_slack_ns=0.004233

=======================================  ===================  ===================
Top, sign-off slack check                top-eco-1 (9 ps)     top-eco-2 (15 ps)
=======================================  ===================  ===================
Setup, worst                             +34.5 ps             +18.8 ps
Hold, fast corner, worst                 -0.3 ps              +4.2 ps
Flow hold, fast corner                   +9.1 ps              +14.4 ps
Hold buffers, share of cell area         6.1%                 7.5%
=======================================  ===================  ===================

The worst hold end is now ``u_in_skid.head_data[403]/SI``, which the flow reads at 15.8 ps and
sign-off at 4.2 ps. The setup loss is on the stream inputs into ``u_in_skid.head_data``, whose
input hold the repair padded further (``s_axis_tdata[95]`` at 18.0 ps in the flow).

The eight-lane top was left out: its sign-off in release-7 met hold by 2.2 ps on the same kind of
hop and setup by only 0.4 ps on a stream input into the same buffer, so a repair that costs the
stream inputs setup would risk a setup miss. The other sign-off checks were not run on this
layout. The released layout is built from a clean checkout in release-8.
