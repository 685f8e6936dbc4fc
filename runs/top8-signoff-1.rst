top8-signoff-1: first whole sign-off of the eight-lane top
==========================================================

The sign-off command ran every check on the layout of top8-route-1 (final DEF ``497fb753…``) with
the eight-lane bench of ``top8/test.patch``, as ``signoff run signoff/wdec_top8.toml -j 7``
(run top8-full-2, from the checkout at commit 38a5a82, 16:16 to 17:04). The project's checks
followed as ``make checks-top8`` (run top8-checks-2, commit 35be8c9). The excerpts are in
``runs/top8-signoff-1-excerpts.txt``.

Every check passed but the record check, which needs the derivative's row in
``runs/signoff.csv`` from a run with ``--record``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for wdec_top8: run once with --record, and commit it
    SIGNOFF FAIL wdec_top8 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The next whole run, top8-full-3 (``--record``, 17:07 to 17:56, out folder
``build/signoff/wdec_top8_record``), wrote the derivative's 31 figures to ``runs/signoff.csv``
and passed::

    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdec_top8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal top8-full-2's. A third whole run, top8-full-4 (17:56 to 18:55, from commit
92a4f6f, which holds the row), compared the record and passed every
check::

    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS wdec_top8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

An earlier whole run, top8-full-1 on the same layout, used the bench before its eight-lane patch
and was stopped after its layout checks had passed.

==============================================  ==============================  =================
Figure                                          top8-full-2, top8-checks-2      Limit
==============================================  ==============================  =================
Setup, func, slow corner (sign-off)             +51.6 ps                        0 ps
Hold, fast corner (sign-off)                    +4.6 ps                         0 ps
Flat setup / hold, func                         +4.6 / +6.1 ps                  0 ps
Flat ``clk`` insertion / skew, slow corner      565.7 / 75.7 ps                 595 / 100 ps
Throughput, workload                            101.39%                         at least 99.5%
Throughput, raw run                             97.71%                          at least 96.97%
Synthesized top cells                           23,959                          28,000
Die area                                        182,354 um2                     at most 185,000
Power at the workload (E)                       335.9 mW                        none set
Static IR, top (VDD / VSS)                      1.854% / 1.850%                 2.0%
Worst rail, lane and top                        2.547% (VDD)                    3%
Hold-fix share / SLVT share, final netlist      2.30% / 10.78%                  10% / 35%
Scan chains shifted                             45 of 45                        all
Coverage / mutants                              100% / 30 of 30, 20 of 20       sign-off bars
V0.M1.AUX.3 over the whole GDS                  0 markers                       none
==============================================  ==============================  =================

The flat functional setup margin, 4.6 ps, is on ``scan_out[40]`` from the input skid buffer, whose
functional budget is the optional 410 ps. The insertion delay is 72 ps above the six-lane top's
with 17,170 more clock pins, and 29 ps under its limit.

The machine's memory in use, sampled every 30 s, peaked at 21.9 GB during top8-full-2 and at
29.2 GB during top8-full-1, which overlapped other work. The run took 48 minutes at 7 cores, 45 of
them in the DRC.

The six-lane layouts were rebuilt with the derivative's flow changes in place, by ``make lane-gds
top-gds eco1-gds THREADS=6`` at commit a9e44ad (the released top from its floorplan on, the ECO
from its edit on). The DEF and GDS of the lane, the released top and the ECO's top have the
sha256 of release-4 (``c305c8fc…``, ``c0aa994c…`` and ``d2b39d34…`` for the DEF files, and
``ecf164d7…``, ``9ebd783a…`` and ``15bd7a44…`` for the GDS files).

Open after these runs: the release run of
``make signoff`` from a clean clone with all four configurations.
