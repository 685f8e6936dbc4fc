signoff-1: first sign-off runs of the routed levels
===================================================

The lane had one whole run (lane-full-1, ``signoff run signoff/wdec_lane.toml -j 4``) on lane-route-2,
and a second run of drc and lvs alone (lane-gds-1) on a GDS streamed again. The top had a run of the
layout checks (top-only-1, stopped after timing) and one whole run (top-full-1, with ``--record``) on
top-route-3. Excerpts of the reports are in ``runs/signoff-1-excerpts.txt``.

Lane
----

lane-full-1 failed four checks::

    FAIL  lvs          5 of 7 items passed, 542 s
            fail gds/wires: 881105 wires, vias or pins of the database are missing from the GDS
    FAIL  drc          2 of 18 items passed, 2448 s
    FAIL  mutants      1 of 2 items passed, 2701 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL wdec_lane (not signed off): 24 passed; failed: mutants, drc, lvs, record

The GDS held no signal vias. Another engineer's make include, read at the end of the Makefile,
defines a variable of the same name as the one that listed the LEFs for the GDS merge, without the
technology LEF. The reader then knew none of the LEF's vias (VIA12 to VIA56) and dropped every
route segment that used one, with warnings alone. The Makefile's merge variables now have names of
their own, and the merge script stops when a via of the routes is defined by no LEF. It was seen to
stop on the broken list::

    Merge: the routes use vias that no LEF defines: ['VIA12', 'VIA23', 'VIA34', 'VIA45', 'VIA56']

The DRC markers beyond the stock rules (M2 and M3 areas, widths and spacings) were the stubs of the
missing vias. On the GDS streamed again, lane-gds-1 passes both::

    PASS  lvs          7 of 7 items passed, 186 s
    PASS  drc          3 of 3 items passed, 1764 s

The lane's database, netlist and views were rebuilt by make from the final scripts and came out
byte for byte the same as those that lane-full-1 judged, so its other verdicts stand. The mutant
score belongs to the testbench. No whole run with ``--record`` has been made on the lane, so record
stays open.

=========================================  ==================
Lane figure (sign-off)                     Value
=========================================  ==================
Setup slack, func, SS / TT / FF (ps)       +49.2 / +297.8 / +397.1
Hold slack, func, SS / TT / FF (ps)        +31.3 / +18.3 / +7.1
Mean clock arrival, SS (ps)                170
Skew at registers (ps)                     18.8
Port register skew (ps)                    9.7
Clock slew at registers (ps)               31.7
Power, workload (mW)                       38.1, of which SRAMs 30.5
Static IR drop                             0.69% (limit 1.0%)
Utilization (cells, taps, macros / core)   51.7%
Placed cells                               35,026
DRC beyond the stock rules                 0
Throughput, workload                       101.5%
Line and branch coverage                   99.7%, 99.6%
=========================================  ==================

Top
---

top-only-1 was stopped after its timing sessions, when the whole run had started. Its timing reports
show positive setup and hold in every mode and corner, the least hold being +3.0 ps at the fast
corner, and no slew or capacitance violation. top-full-1 failed structure::

    FAIL  structure    5 of 6 items passed, 126 s
            fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input":
            apb_paddr[0], apb_paddr[1], apb_pprot[0], apb_pprot[1], apb_pprot[2]

The specification ignores those inputs, so the top's configuration now lists them with that reason.
When this record was written, the whole run had also passed lock, size, design, equiv, coverage,
bench, gatesim, rtl, placement, mutants, lvs (with the lanes' GDS), grid, macros, power and
crossings (with the new ``[[crossing]]`` entries). Its DRC runs on a fifth of the die's 10 um
windows (about 340) and had not finished, nor had ir, slack, clocks, electrical and the other
timing checks.

A trial from the placed top with a hold margin of -1 ps, which pads no endpoint that already meets
hold, cut the hold buffers from 7.6% to 2.5% of the cell area and left the fast-corner hold at
+0.6 ps. It did not change the two over-full edges of the global route, which are there after the
first global route already. The flow keeps a margin of 0 ps, on which the sign-off runs were made.

Not checked
-----------

The lane's SRAM paths rest on the macro's typical-only view and are estimates. Flat timing of the
top with the lanes' own parasitics is left to the project's own script. The top has no result for
drc, lvs, ir, power, mutants or levels yet.

Lane signed off
---------------

A second whole run of the lane (lane-full-2, ``signoff run signoff/wdec_lane.toml -j 6 --record``) on
the same layout and the testbench of commit 0dcb7d9 passed every check, DRC, LVS and mutants
included, and wrote the lane's figures to ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 1567 s
    PASS  mutants      2 of 2 items passed, 1828 s
    SIGNOFF PASS wdec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal those of lane-full-1 (setup +49.2 ps, hold +7.1 ps, 38.1 mW). The top still needs a
whole run to the end.

Top checks on the routed top
----------------------------

A run of the top's layout and timing checks (top-only-2, ``--only
structure,slack,electrical,clocks,ir,routing,parasitics,corners,sdc,constrained,exceptions``) on
top-route-3 passed structure (with the ignored APB inputs allowed), slack in every mode and corner,
clocks, parasitics, corners, sdc, constrained, exceptions and routing (no router marker, open or short), and failed one electrical item. Its IR check had not finished when work stopped::

    FAIL  electrical   12 of 13 items passed, 3289 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: apb_pwdata[16], apb_pwdata[18], apb_pwdata[23]
    PASS  slack        42 of 42 items passed, 3290 s
    PASS  clocks       16 of 16 items passed, 5147 s
    PASS  routing      6 of 6 items passed, 6318 s

The three inputs already drive logic directly in the placed netlist of top-place-8, so the port
buffers that placement inserts were lost there for these bits. The cause is not diagnosed yet, and
the item stands in ``signoff/pending``. A second whole run of the top (top-full-2, with
``--record``) was started and had passed lock to macros, mutants, power and grid when this record
was written.
