release-1: release run of 1.0
=============================

release-1 rebuilt both levels from a clean clone of commit e26d0d4 and signed each off with
``--release``. The clone stood beside the locked limits, with ``build/`` a link to an empty folder
outside it. It ran, with the thread counts pinned:

.. code-block:: sh

   make views THREADS=6 RUN=release-1
   signoff run signoff/wdec_lane.toml --release -j 4 --out build/signoff/wdec_lane
   signoff run signoff/wdec_top.toml --release -j 8 --out build/signoff/wdec_top
   make checks

The two sign-off runs ran side by side. Excerpts of their reports and the checks' summary are in
``runs/release-1-excerpts.txt``.

======================  ================  ==========================================================
Step                    Time (UTC)        Result
======================  ================  ==========================================================
``make views``          14:15 to 14:23    status 0, every view of both levels
sign-off, lane          14:23 to 14:42    SIGNOFF PASS wdec_lane: 29 passed; not applicable: frozen,
                                          antenna, rebuilt, levels, faults
sign-off, top           14:23 to 15:18    SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen,
                                          antenna, rebuilt, faults
``make checks``         15:18 to 15:21    checks: 13 passed, 0 failed
======================  ================  ==========================================================

Both lock checks compared the locked limits and passed, and both record checks passed on the
figures in ``runs/signoff.csv`` (25 at the lane, 26 at the top).

Layouts
-------

The rebuilt layouts have the same sha256 as those of lane-route-3 and top-route-21, which
signoff-3 signed off, so the hand-check of rule V0.M1.AUX.3 over both whole GDS files recorded
there holds for them.

==================================  ==================================================================
File                                sha256
==================================  ==================================================================
``wdec_lane/final/wdec_lane.def``   c305c8fc69d631bfb1eec6396d51975a263f7d720d78d6a3944232bae399cd3d
``wdec_lane/final/wdec_lane.gds``   ecf164d79a3ae4c275f02da79973f5a70cc6e04b561117b0d39e895f89415a0a
``wdec_top/final/wdec_top.def``     c0aa994c45beb80d7ae348a1eaeb28ce7665ab45ce825735d0f07fb3b89301f3
``wdec_top/final/wdec_top.gds``     9ebd783a6556e8bc8d4eb8871a1ba6c3448e3d1f559184c4590bb7f54c9b3171
==================================  ==================================================================

Figures
-------

==========================  ============  ============
Figure                      wdec_lane     wdec_top
==========================  ============  ============
Setup, slow corner          +49.3 ps      +32.5 ps
Hold, fast corner           +7.1 ps       +3.4 ps
Power at the workload       38.1 mW       246.0 mW
Static IR drop              0.69%         1.87% (VSS)
Cell area                   5,907.3 um2   5,428.6 um2
Wire length                 276,980 um    874,560 um
SLVT share of instances     1.35%         2.67%
Hold-fix share of area      2.68%         6.40%
Banned cells                0             0
==========================  ============  ============

The timing and power figures include the SRAMs' typical-only view with its 10% derate and
3 mW for each SRAM, and the top's rest on the lane's views, so they are estimates. The
project's flat timing check read every lane with its own parasitics and gave +25.0 ps of setup
and +6.1 ps of hold in ``func``, 493.3 ps of ``clk`` insertion and 83.0 ps of skew at
54,320 pins. The IR split check gave a worst rail sum of 2.552% (VSS).

The mutant checks passed both bars. The lane's run left three
survivors and the top's one, all listed in the excerpts.

The cell-usage reports of this run are ``runs/cells-wdec_lane.rpt`` and
``runs/cells-wdec_top.rpt``, written by ``scripts/cell_usage.py`` in ``make views``.

Not run
-------

The sign-off DRC judged its sampled windows only (36 of 176 at the lane, 357 of 1,782 at the
top). V0.M1.AUX.3 was not run again by hand, because the GDS files are unchanged from
signoff-3.
