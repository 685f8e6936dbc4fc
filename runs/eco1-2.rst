eco1-2: the ECO with the other nets held
========================================

eco1-1 put the patch into the released top, but its detailed routing redrew 3,189 nets that the
patch did not touch, so 3,706 nets changed against the bound of 770 that the configuration had set
before the run. Holding those nets with ``dont_touch`` changed nothing. eco1-2 is the same patch,
from ``eco/rtl.patch`` in its reviewed version (the request data resets once the load and clear
requests have fallen) and with ``eco/test.patch`` applied, laid out with every other net held.
``make eco1-gds eco1-views eco1-aux3 THREADS=8`` ran it on commit f70d6a1 from the released top's
final database, and again with a smaller release margin on commit 40fc103.

Cause and fix
-------------

The detailed router makes room for new wires by moving sound ones, and it moves any regular wire.
It keeps special wires as they are. The route step (``flow/eco1.tcl``, step ``droute``) now turns
the wires of every net that the patch did not touch into special wires, routes the patch's nets
among them, and writes only the patch's nets with wires. ``scripts/def_splice.py`` then puts those
nets into the edited layout, whose other wires are as released, and the ``join`` step reads the
result back.

Held wires leave the router less room. The first round left 188 violations that would not close,
some between two patch nets, so each round releases the held nets that are in a violation or have
a wire within 0.4 um of one, and the next round starts again from the edited layout. Here the
first round released 730 nets and the second ended with no violation and released none, so the
rounds stopped. A margin of 1.0 um in a trial released 843 nets and changed 368 of them, against
187 at 0.4 um. The final margin is 0.2 um (see Sign-off), with which the first round released 448
nets and the second again closed with no violation.

The held route lengthened the patch's branches of the ``clk`` reset tree. A first trial missed
setup at the slow corner by 25.1 ps on ``u_control.u_clk_reset.rst_n_sync`` to
``u_control.quiet_count[1]``, and by 13.7 ps on released paths into ``u_merge.u_out`` that share the
tree's inverter ``remap12663``. The edit step now puts a buffer next to the driver of each released
net whose new loads lie more than 10 um from it (73 such nets), so the released loads see one short
branch more. Setup at the slow corner then came back to +23.0 ps.

Results
-------

==================================  ================  ================  ================
Figure                              top-route-21      eco1-1            eco1-2
==================================  ================  ================  ================
Cells added / removed / moved       (none)            194 / 206 / 0     269 / 206 / 0
Nets routed by the ECO              (none)            313               387 and 730 released
Router violations                   0                 0                 0
Flow setup, SS, clk / pclk (ps)     +25.0 / +3464.7   +24.7 / +3460.1   +23.0 / +3441.4
Flow hold, SS, clk / pclk (ps)      +24.2 / +48.3     +24.1 / +48.3     +25.1 / +47.3
Flow setup, FF, clk (ps)            +213.0            +213.0            +212.3
Flow hold, FF, clk / pclk (ps)      +6.1 / +14.7      +6.1 / +15.0      +6.1 / +14.6
V0.M1.AUX.3 over the whole GDS      0 (signoff-3)     2 markers         0 markers
==================================  ================  ================  ================

The 269 cells added are the patch's 191 (183 gates and 8 flip-flops), 5 buffers that split two new
nets over the fanout limit, and the 73 buffers at released drivers. No repair ran. The rule check
(``make eco1-aux3``) took the rule alone from the kit's deck and read it over the whole GDS::

    PASS V0.M1.AUX.3: 0 markers over the whole of build/wdec_top_eco1/final/wdec_top.gds

The same count failed on eco1-1's report (``FAIL V0.M1.AUX.3: 2 markers``), and on a report in
which the rule did not run. The change bounds were set again from the patch before this layout
run, with the buffers that the edit step can add (``signoff/wdec_top_eco1.toml``): 329 cells added,
206 removed, none moved, 920 nets rerouted.

Sign-off
--------

A whole sign-off of the layout with the 0.4 um margin (``signoff run signoff/wdec_top_eco1.toml -j
8 --record``, 57 minutes) passed 29 checks and failed the goals on one figure::

    PASS  frozen       7 of 7 items passed, 342 s
    PASS  slack        42 of 42 items passed, 1502 s
    PASS  drc          3 of 3 items passed, 2216 s
    PASS  routing      6 of 6 items passed, 3391 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 928 (at most 920)
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL wdec_top_eco1 (not signed off): 29 passed; failed: goals; ...

The patch sets its own nets. The rest are held nets that the rounds released next to a violation
and the router then changed, and the release margin sets how many. The bound was kept, and the release margin was
lowered to 0.2 um on commit 40fc103, which released 448 nets in place of 730. The layout's
frozen comparison then gave::

    PASS  frozen       7 of 7 items passed, 206 s
    cells_added 269, cells_removed 206, cells_resized 0, cells_moved 0, nets_rerouted 832

with setup +22.9 ps and hold +24.6 ps at the slow corner and hold +6.1 ps at the fast one in the
flow's own report, and no V0.M1.AUX.3 marker. The figures in ``runs/signoff.csv`` come from the
whole run on the 0.4 um layout. The release run release-2 signed off the 0.2 um layout whole
(``runs/release-2.rst``).

Not checked
-----------

Each route round ends with the layout tool's own end-of-run checks failing, since the held nets are
written bare, so make reports ``eco1-route-round Error 1`` for each round and goes on. Only the
last round's violation count decides, and the splice checks that it takes exactly the nets that
the round routed. The new registers are outside the scan chains, so the gating of command starts
by the quiet count is not covered by a scan test.
