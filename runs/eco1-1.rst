eco1-1: the top's first functional ECO
======================================

The RTL fix in ``eco/rtl.patch`` went into the released, routed top (top-route-21, as signed off in
release-1) as an ECO. The lane and ``rtl/`` are untouched. ``make eco1-route THREADS=6`` patched a
copy of ``rtl/`` and ``tb/`` under ``build/wdec_top_eco1/src/``, synthesized it with the released
top's script, lane views and settings, computed the patch against the released final netlist
(``scripts/eco_patch.py``), and applied it to the released final database (``flow/eco1.tcl``). All
figures below are from the second layout of this run record, on commit ad42bb8. No test patch was
applied.

Patch
-----

Synthesis of the patched top gave 20,189 cells (7,443 registers), against 20,089 for the released
RTL. Every register and clock gate of the released netlist kept its name, once the suffix that
synthesis gives a register's kind (``$_DFF_P_``, ``$_DFFE_PP_``) is set aside. The patch script
simulated both netlists from the same random values of registers, ports and block outputs, and
found 610 sinks whose function changed:

=========================================================  =====  ==========================
Sinks                                                      Count  Cause
=========================================================  =====  ==========================
Staging bytes, D (``u_stage.g_word[*].g_byte[*]``)         512    write data reset later
Staging byte clock gates, ENA                              64     byte enable reset later
TABLE_INDEX and the clear mask, D                          11     reset later
``u_control.load_index``, ``u_errors.mask``, D             11     command start gated
``active`` of ``u_load``, ``u_snapshot``, ``u_clear``, D   3      command start gated
New registers, D                                           8      quiet count, data reset
=========================================================  =====  ==========================

The patch adds 189 cells (181 gates and 8 flip-flops), removes 206 that the rewired sinks leave
without loads, and rewires 602 pins. The new registers (``u_control.quiet_count[6:0]`` on clk and
``u_control.u_apb.data_rst_n`` on pclk) are plain DFFHQN flip-flops outside the scan chains, so the
chains and their length are as released. The script then simulated the patched released netlist
against the new one from fresh values, and all 8,118 sinks agreed. The same check
(``--check``) on a copy of the edit list without the rewire of ``u_control.u_load.active`` failed
with status 1::

    Check: 8117 of 8118 sinks of the new netlist equal in the patched old netlist (seed 2)
    Check: differs at u_control.u_load.active/D

Cause and fix of the first layout
---------------------------------

The first patch (171 cells added, 202 removed) passed the script's own check, but the sign-off
equivalence check failed it::

    FAIL  equiv        5 of 6 items passed, 162 s
            fail registers: 448 of 7443 registers' next states differ from the synthesised netlist

The 448 flip-flops were the staging bytes of every word but 5 and 13. Their byte enables decode
the APB address, which is almost never matched under random values, so the decode's nets of the
new netlist were constant in the simulation and were taken for unrelated constant nets of the
released one. The script now reuses a released net only where both values occur at least 64 times
in the patterns, and simulates 12,288 patterns in place of 3,072. The decodes are then rebuilt
from the new netlist, which cost 18 more gates, and the equivalence check passed.

Layout
------

Unchanged cells were locked while the new ones were placed, and each new register was clocked from
the nearest leaf net of its own tree (1.9 um and 0.3 to 1.7 um from the nearest sink). Two new nets
over the fanout limit of 24 were split over 3 and 2 buffers (67 and 32 loads). The 313 nets that
the patch touched were routed again incrementally, with no violation from the detailed router.
Setup and hold were met at both corners after routing, so no repair ran and no hold buffer was
added.

==========================  ==================  ==================
Figure                      top-route-21        eco1-1
==========================  ==================  ==================
Cells added / removed       (none)              194 / 206
Cells moved                 (none)              0
Router violations           0                   0
Setup, SS, clk / pclk       +25.0 / +3464.7     +24.7 / +3460.1
Hold, SS, clk / pclk        +24.2 / +48.3       +24.1 / +48.3
Setup, FF, clk / pclk       +213.0 / +4224.8    +213.0 / +4222.5
Hold, FF, clk / pclk        +6.1 / +14.7        +6.1 / +15.0
Hold buffers, cell area     6.2%                6.2%
==========================  ==================  ==================

Slacks are in ps, from the flow's final reports (``reports/final_slack_*.rpt``).

Sign-off
--------

The sign-off command ran the checks that judge the netlist, the frozen comparison and the timing
(``signoff run signoff/wdec_top_eco1.toml --only frozen,equiv,rtl,structure,crossings,placement,
routing,slack,clocks,electrical -j 6``, 45 minutes)::

    PASS  structure    7 of 7 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 60 s
    PASS  rtl          6 of 6 items passed, 153 s
    PASS  placement    4 of 4 items passed, 204 s
    PASS  crossings    9 of 9 items passed, 225 s
    PASS  frozen       7 of 7 items passed, 231 s
            note: placement: frozen.except allows 206 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  electrical   13 of 13 items passed, 1186 s
    PASS  slack        42 of 42 items passed, 1186 s
    PASS  clocks       16 of 16 items passed, 2069 s
    PASS  routing      6 of 6 items passed, 2458 s
    SIGNOFF PARTIAL wdec_top_eco1 (not signed off): 10 passed; not run: lock, design, bench, ...

Sign-off timing equals release-1's: setup +32.5 ps at the slow corner and hold +3.4 ps at the fast
one. Its change figures are 194 cells added, 206 removed, none moved or resized, and 3,706 nets
rerouted.

The 3,706 nets break the bound of 770 that the configuration set before the layout run. Only 519 of
them are nets of the patch (119 with changed pins, 194 new, 206 gone). The other 3,189 kept their
pins and were redrawn by the detailed router, which makes way for new wires by moving sound ones.
They lie in the spine between x = 100 and 300 um, around the patch, and include 63 clock nets. A
trial that held every untouched net with ``dont_touch`` before detailed routing redrew the same
3,189 nets, so that setting was dropped. The goals check did not run in this partial run, and
would fail on this figure.

Not run
-------

The sign-off checks drc, lvs, power, ir, bench and mutants, and the others that the partial run
lists, were not run.

Rule V0.M1.AUX.3 was run alone over the whole ECO GDS in KLayout, by hand and outside the project, as
for release-1 (a first try in deep mode on one thread was stopped after 30 minutes, and a tiled run
on 6 threads took 12). It found 2 markers, both on cells of the patch: at (204.012, 127.296) um on
``eco1__27204_`` (OR2x2) and at (167.904, 122.436) um on ``eco1__25043_`` (AO21x1). The ECO layout
must be mended for them, for example by the placement ECO's move of the named cells, before its GDS
can pass the sign-off DRC. The test patch (``eco/test.patch``) does not exist yet, so neither the
assertion module nor its bench run was built. ``make eco1-gds eco1-views eco1-image`` wrote the GDS,
the views and the picture, which were not judged further.
