signoff-2: whole sign-off runs after the RTL freeze
===================================================

After the last RTL change (commit 4e85b8e) each level had whole runs with ``--record``, from the
project's root: the lane first (``signoff run signoff/wdec_lane.toml -j 6 --record --out
build/signoff/wdec_lane``), then the top on the lane's views (the same with
``signoff/wdec_top.toml`` and ``--out build/signoff/wdec_top``). Excerpts of the reports are in
``runs/signoff-2-excerpts.txt``.

=============  ===============  ===========================  ==========================================
Run            Commit           Layouts                      Verdict
=============  ===============  ===========================  ==========================================
lane-full-3    c597a75          lane-route-2                 SIGNOFF PASS
top-full-3     c597a75          top-route-10                 stopped by a restart of the machine after
                                                             sdc; drc and electrical had failed
top-full-4     c597a75          top-route-10                 stopped by the same restart, in lvs
lane-full-4    e129c94          lane-route-2, rebuilt        SIGNOFF PASS
top-full-5     e129c94          top-route-10, rebuilt        stopped after macros: its layout was
                                                             replaced by top-route-11
lane-full-5    4956ea6          lane-route-3 (ECO)           SIGNOFF PASS
top-full-6     4956ea6          top-route-11                 SIGNOFF FAIL on ir alone
top-full-7     672ae88          top-route-16                 SIGNOFF PASS
=============  ===============  ===========================  ==========================================

Lane before the ECO
-------------------

The lane's netlist and layout did not change with the RTL change, which touched only the top's
dispatcher and merge stage; the lane's run had to be made again because its testbench runs the
whole RTL. The lane's layout was rebuilt by make from the final scripts and came out with the same
DEF, views and GDS (sha256 586030fa... once the GDS is written without time stamps). lane-full-3
passed every check::

    PASS  lvs          7 of 7 items passed, 303 s
    PASS  slack        36 of 36 items passed, 1056 s
    PASS  drc          3 of 3 items passed, 1777 s
    PASS  mutants      2 of 2 items passed, 2062 s
    PASS  ir           2 of 2 items passed, 2118 s
    SIGNOFF PASS wdec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its 23 recorded figures equal those of lane-full-2 in ``runs/signoff.csv``: setup +49.2 ps at the
slow corner, hold +7.1 ps at the fast corner, 38.1 mW, IR drop 0.69%. A clean clone of commit
c597a75, with an empty build folder, built both levels from the RTL to their GDS and views with
``make views THREADS=6`` in 14 minutes, byte for byte the same as the layouts that lane-full-3 and
top-full-3 judged (compared by sha256). After the machine was restarted, the build folder was empty,
and ``make views THREADS=6`` on commit e129c94 built the same lane GDS and DEF again (sha256
586030fa... and 81241835...) in 6 minutes; lane-full-4 passed on it, as lane-full-3 had.

Rule V0.M1.AUX.3
----------------

top-full-3 failed drc on one rule, in 357 of the top's 1,782 windows of 10 um that the command
samples::

    FAIL  drc          2 of 3 items passed
            fail rule/V0.M1.AUX.3: 2 markers

One marker lay in the top's own cells, at (185.66, 145.67) um, and the other inside lane 3, at the
lane's (59.733, 41.985) um, in a window that the lane's own sampled run (36 windows) had not drawn.
To find every marker, that one rule of the flow's KLayout deck was run alone over each level's whole
GDS, by hand and outside the project (it is no project check, and it is not in the repository). It
found 1 marker in the lane and 7 in the top: the lane's, once in each of the six copies, and the
top's own.

Both sat on an OR2x2 in a flipped row, at pin B. That pin has a short horizontal M1 stub that ends
5 nm past the cell's V0, so the cell's M1 meets the V0 on its upper and lower edges, as the rule
asks. The router had taken a net through the pin: down a VIA12 onto the stub, 36 nm up the pin on
M1, and up a second VIA12 (net ``net866`` on ``_39945_`` in the lane). Its vertical M1 wire crossed
the stub over the V0, and the M1 then ran past the V0 on every side. The detailed router does not
know the rule, because the V0 is inside the cell.

Placement ECO
-------------

A stage after routing (``flow/eco.tcl``, database 9_eco) now moves each cell that
``flow/eco_cells.tcl`` names for the level by the nearest free site along its row, takes the wires
off its nets, routes them again, fills, extracts and saves; the final stage reads it. The stage's
closing checks are those of the routed stage. For the lane (lane-route-3), ``_39945_`` moved by one
site and its three nets were routed again with no router violation::

    _39945_ OR2x2_ASAP7_75t_R moved by 1 sites from (59.67, 41.85); nets routed again: net1672 net866 _18874_

The rule's whole-GDS run then found no marker in the lane. The changed lane views made the top
synthesize and lay out again (top-route-11), and the rule's whole-GDS run found no marker there
either, so the top's list stays empty. The lane's flow figures after the stage are setup +38.8 ps
at the slow corner and hold +7.1 ps at the fast one (as in lane-route-2), with 2.7% of the cell
area in hold buffers; the top's are in the next section.

Lane after the ECO
------------------

lane-full-5 passed every check on lane-route-3::

    PASS  lvs          7 of 7 items passed, 100 s
    PASS  slack        36 of 36 items passed, 199 s
    PASS  ir           2 of 2 items passed, 710 s
    PASS  drc          3 of 3 items passed, 719 s
    PASS  mutants      2 of 2 items passed, 807 s
    SIGNOFF PASS wdec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its record changed four figures in ``runs/signoff.csv``: setup +49.3 ps (was +49.2), hold +7.1 ps
(0.007135 ns, was 0.007148), power 38.0727 mW, wire length 276,981 um.

Top
---

top-full-6 ran every check on top-route-11, the top laid out again on lane-route-3's views (flow:
setup +26.5 ps at the slow corner, hold +3.2 ps at the fast one, hold buffers 3.9% of the cell
area, no router violation). It passed 28 checks and failed one::

    PASS  drc          3 of 3 items passed, 1971 s
    PASS  slack        42 of 42 items passed, 1989 s
    FAIL  ir           0 of 2 items passed, 2162 s
            fail drop/VDD: 8.3791 % (at most 2), 58.7 mV at u_lane[3] (327.456, 54.183)
            fail drop/VSS: 6.4589 % (at most 2), 45.2 mV at u_lane[1] (161.136, 54.567)
    PASS  clocks       16 of 16 items passed, 2884 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL wdec_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

It recorded setup +47.5 ps and hold +2.1 ps, 245.6 mW and a die of 171,170 um2. No earlier top run
had reached its IR check. The solver's currents (``ir/VDD.current.csv``, read by hand) showed
where the drop lay. Up to 22.5 mA ran along a single 1.6 um M9 strap from a bump's feed points to
the nearest M8 strap, 4 to 17 um away: M9 and M8 have 0.4 ohm a square there, so about 0.25 ohm
a micron, and some 20 mV fell in the first 4 um. Inside the lanes the check draws each lane's
current from the middle of each of its M6 supply pins (0.288 um, 1.3 ohm a micron), up to 5.7 um
from the nearest M7 strap, which carried 2.6 mA of it.

The grid was changed in steps, each judged by ``signoff run signoff/wdec_top.toml --only power,ir
-j 8`` (runs top-ir-1 to top-ir-4) on a top built by ``make top-views`` from the changed scripts;
the solver's currents were read after top-full-6, top-ir-1 and top-ir-3:

.. list-table::
   :header-rows: 1
   :widths: 52 16 14 9 9

   * - Grid of the top
     - Layout
     - Run
     - VDD
     - VSS
   * - 1.6 um M8 and M9 straps of each net every 25 um, M7 every 10.8 um
     - top-route-11
     - top-full-6
     - 8.38%
     - 6.46%
   * - bundles of three 2 um M8 and M9 straps on a 4.1 um pitch, one of each net every 25 um
     - top-route-12
     - top-ir-1
     - 3.00%
     - 2.86%
   * - and M7 every 5.4 um, alternating
     - top-route-13
     - top-ir-2
     - 2.61%
     - 2.06%
   * - 2 um M8 and M9 straps alternating, each net every 8.4 um; M7 as before
     - top-route-14
     - top-ir-3
     - 2.17%
     - 2.09%
   * - lanes on a 167.4 um pitch (31 x 5.4 um), M7 in VSS and VDD pairs 0.82 um apart, VDD on each lane's centre line
     - top-route-15
     - top-ir-4
     - 1.68%
     - 2.02%
   * - the same pairs straddling the centre line, VSS 0.35 um west and VDD 0.47 um east
     - top-route-16
     - top-full-7
     - 1.83%
     - 1.85%

The deck allows M8 and M9 straps of 2 um at most, and the grid generator leaves out a strap nearer
than about 2 um to another of its net (seen with straps 1.0 and 1.7 um apart), so the densest
mesh is 2 um straps alternating VDD and VSS, each net every 8.4 um (the generator refused a pitch
under 8.334 um). A bump's 16 um pad lies over one or two straps of its own net, and the sign-off
configuration now feeds each of them at five points under the pad, where it fed one 1.6 um strap
at three. ``scripts/bump_sources.py`` writes those points; ``--check`` compares the configuration
with the bump map and ``--def`` checks each point against the M9 stripes of a DEF. On
top-route-16's grid stage every point lies on a strap of its net; the points of the old
configuration fail there (180 points on no strap of their net), and the unit tests see both checks
fail on changed inputs.

In top-ir-3 the currents showed that, with the mesh dense, the largest single share of a lane's
drop lay along its M6 pins: the check sinks each pin's current at the pin's middle, and up to
1.9 mA ran 1.9 um along a 0.288 um pin from the nearest M7 strap (about 4.7 mV). The lanes stood
at 166.32 um, which is no multiple of the M7 pitch, so no one M7 offset served all three columns.
With channels of 11.88 um the lanes stand 167.4 um apart, and one offset puts a pair of M7 straps
across every lane's centre line; the die stays 654.91 x 261.36 um. A VDD strap on the centre line
took VDD to 1.68% and left VSS, 0.82 um away, at 2.02% (top-ir-4); straddling the line balances
the two.

The first try of top-ir-1 had no lane report in its build folder, so the lanes drew no power
(17.0 mW in all) and the drop read 0.51%: that figure is not used. Each new top layout was also
run through the deck's rule V0.M1.AUX.3 alone over the whole GDS, as above: top-route-14 had two
markers (an OR2x2 and an AOI21x1), the others none; top-route-16, the final layout, has none, so
the top's ECO list stays empty.

Top after the grid change
-------------------------

top-full-7 (``signoff run signoff/wdec_top.toml -j 8 --record --out build/signoff/wdec_top``, on
top-route-16 built from commit 672ae88 and the lane of lane-full-5) passed every check::

    PASS  lvs          7 of 7 items passed, 639 s
    PASS  mutants      2 of 2 items passed, 801 s
    PASS  drc          3 of 3 items passed, 2009 s
    PASS  slack        42 of 42 items passed, 2542 s
    PASS  ir           2 of 2 items passed, 3193 s
    PASS  clocks       16 of 16 items passed, 3558 s
    PASS  routing      6 of 6 items passed, 3920 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS wdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its IR logs give 12.8 mV (1.83%) on VDD and 13.0 mV (1.85%) on VSS. It recorded setup +68.6 ps at
the slow corner and hold +1.7 ps at the fast one, 245.1 mW, clock skew 30.8 ps and latency
480.7 ps, a die of 171,168 um2 with 61.0% utilization as the command counts it (lanes as macros),
and 34,434 placed cells. The layout flow gave top-route-16 setup +49.1 ps and hold +3.1 ps, 4.9%
of the cell area in hold buffers and no router violation.

The project's own checks (``make checks`` on lane-route-3 and top-route-16, then ``make
check-ir-split`` once top-full-7's report existed) all passed::

    PASS flat-timing: 6 lanes, WNS/TNS ps: slow setup 36.3/0.0 hold 21.9/0.0, fast setup 250.6/0.0 hold 3.1/0.0, clk at 54320 pins: insertion 488.7 ps (at most 595), skew 78.1 ps (at most 100)
    PASS outline-top: utilization 8.2% (no limit), widest channel 11.95 um (at most 12), outline 654.91 x 261.36 um, 2.506:1 (planned 2.5:1 within 5%)
    PASS cells-top-final: 0 banned instances, SLVT 2.57% of instances (at most 35%), hold-fix cells 5.12% of cell area (under 10%; 3127 instances named hold[0-9]*)
    PASS ir-split: lane 0.692% (at most 1), top 1.850% (at most 2), worst rail sum 2.532% on VSS (at most 3)
    checks: 13 passed, 0 failed

Not done: ``make signoff`` from a clean checkout of commit 672ae88 (rebuild of both levels, both
sign-off runs and the own checks in one command) was not run in this round; the lane's part of it
passed at commit c597a75.
