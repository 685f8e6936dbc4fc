top8-checks-1: project checks on the first routed eight-lane top
================================================================

``make checks-top8`` ran the project's checks on the layout of top8-route-1 (final DEF sha256
``497fb753…``, final netlist ``5a65dcdb…``) with the released lane, from the makefiles and
scripts of commit 129c380. The harnesses came from the derivative's copy of the testbench in
``build/wdec_top8/src``, which instantiates ``wdec_top8``. The checks wrote to a build folder of
their own, which linked to the level folders of the flow's build, and ran at 2 threads in 2 min
44 s. Eight of the nine checks passed. The IR split could not run, because the derivative had no
sign-off report yet::

    PASS scan-top8: 45 of 45 chains of wdec_top8 shift through their length (678 to 2009 flip-flops)
    PASS reset-x: 6 of 6 control outputs known in all 472 samples after reset
    PASS flat-timing: 8 lanes, WNS/TNS ps: func slow setup 4.6/0.0 hold 20.6/0.0, func fast setup
         181.2/0.0 hold 6.1/0.0, ... clk at 71490 pins: insertion 565.7 ps (at most 595), skew
         75.7 ps (at most 100)
    PASS outline-top8: utilization 17.9% (no limit), widest channel 11.95 um (at most 12), outline
         680.83 x 267.84 um, 2.542:1 (planned 2.5:1 within 5%)
    PASS cells-top8-final: 0 banned instances, SLVT 10.78% of instances (at most 35%), hold-fix
         cells 2.30% of cell area (under 10%; 2208 instances named hold[0-9]*)
    FAIL ir-split: could not run: no sign-off report .../signoff/wdec_top8/report.json, so that
         level's run has not been made
    checks: 8 passed, 1 failed

The scan check traced 45 chains, the eight lanes' five each and the top's own five, and held the
scan ports to that width. Every session of the flat timing check found eight lane instances.

Figures
-------

The six-lane figures are from ``make checks`` on the released layouts in the same build folder on
the same day, whose summary equals release-4's.

=========================  =========================  =========================
Figure                     ``wdec_top``               ``wdec_top8``
=========================  =========================  =========================
Scan chains                35, 677 to 1,682 flops     45, 678 to 2,009 flops
Setup WNS, func slow       +25.0 ps                   +4.6 ps
Hold WNS, func fast        +6.1 ps                    +6.1 ps
Setup WNS, shift slow      +505.0 ps                  +154.2 ps
``clk`` pins               54,320                     71,490
``clk`` insertion          493.3 ps                   565.7 ps
``clk`` skew               83.0 ps                    75.7 ps
Widest channel             11.95 um                   11.95 um
Outline                    654.91 x 261.36 um,        680.83 x 267.84 um,
                           2.506:1                    2.542:1
SLVT, final netlist        2.67%                      10.78%
Hold-fix area, final       6.40%                      2.30%
SDC view, func input       +55.0 ps                   +56.2 ps
IR drop, top               1.871%                     not run
=========================  =========================  =========================

The thinnest functional setup path ends at a scan output port, whose functional budget is the
optional entry of 410 ps::

    info  func setup at slow (worst): 4.6 ps, u_in_skid.head_data[409]$_DFF_P_/QN to scan_out[40]

The insertion delay grew by 72 ps with the 17,170 added clock pins and stays 29 ps under the
limit. The die area of this layout, 182,354 um2, is held to its goal of 185,000 um2 by the sign-off
run and not by these checks.

Not checked
-----------

The IR split waits for the derivative's sign-off report. An earlier run on the placed layout,
before the route, passed the scan, reset X, outline and synthesis and placement cell checks. It
failed the flat timing, final cell, IR split and SDC view checks as unable to run, each naming its
missing file.
