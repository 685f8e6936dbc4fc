top-eco-1: one more hold repair on the routed top
=================================================

release-7's sign-off of ``wdec_top`` missed hold at the fast corner by 1.2 ps on three scan hops
from the first merge stage into the input skid buffer, where the flow's own extraction gave every
hold end of the top at least 6.2 ps. Commit 78ce398 lets the placement ECO stage repair hold once
more on the extracted wires of the routed database, to a margin given per level (9 ps for the top).
The stage first routes with the level's layers, because without that the repair's own routing put
2,246 um of wire below the lowest routing layer and the stage stopped.

The stage ran on a working build whose layouts have the same sha256 as release-7's, with
``make top-layout THREADS=6`` (the lane's stages after routing ran again and gave the same
views). The repair kept its first round, which inserted one buffer and resized one cell, and
undid three more rounds that gained nothing::

    [INFO RCX-0910] Routed: setup slack 37.342, total 0.000, hold slack 6.165, pins at or over limits 17.
    [INFO RCX-0911] Round 1 kept: setup slack 37.339, total 0.000, hold slack 9.120, pins at or over limits 17.

The new layout has no V0.M1.AUX.3 marker over its whole GDS. ``signoff run signoff/wdec_top.toml
--only slack,corners`` on it then gave:

======================================  ====================  ====================
Figure, sign-off                        release-7             top-eco-1
======================================  ====================  ====================
Setup, worst                            +34.8 ps              +34.5 ps
Hold, fast corner, worst                -1.2 ps               -0.3 ps
Hold ends that miss, of 18,089          3 (1.7 ps in all)     2 (0.5 ps in all)
======================================  ====================  ====================

::

    fail hold/func/FF: -0.000312 ns (at least 0), u_merge.g_column[0].u_stage.out_data[340]$_DFF_P_/QN to u_in_skid.head_data[63]$_DFF_P_/SI; 2 of 18089 endpoints miss, by 0.000526 ns in all

The hop into ``u_in_skid.head_data[342]`` now meets hold, but the flow reads the two that remain at
9.1 ps or more, so the sign-off's timing of these hops is at least 9.4 ps thinner than the flow's,
and a wider margin alone is not known to close them. The cause of the difference was not found.
The other sign-off checks were not run on this layout.
