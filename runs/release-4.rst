release-4: release run of 1.1 with the quiet-period check
=========================================================

release-4 rebuilt every level from a clean clone of commit 8ee1637, beside the locked limits and
with ``build/`` a link to an empty folder outside it, and ran one command with the thread counts
pinned:

.. code-block:: sh

   make signoff THREADS=6 SIGNOFF_CORES=7 SIGNOFF_ARGS=--release RUN=release-4

Commit 8ee1637 is release-3's commit c1839b4 with the check of the quiet period's lower bound
added to the ECO's test patch (``runs/verif-4.rst``). The command signed off the lane, the
released top and the ECO's top, ran the project's checks on both tops, and ended with status 0
after 145 minutes. Excerpts of the reports are in ``runs/release-4-excerpts.txt``.

=======================  ==============  ===================================================
Step                     Time (UTC)      Result
=======================  ==============  ===================================================
lane layout              08:01 to 08:03  GDS and views
lane sign-off            08:03 to 08:15  SIGNOFF PASS wdec_lane: 29 passed; not applicable:
                                         frozen, antenna, rebuilt, levels, faults
released top layout      08:03 to 08:08  GDS and views
ECO layout               08:09 to 08:15  two route rounds, GDS and views
V0.M1.AUX.3, ECO's GDS   08:15 to 08:25  0 markers over the whole GDS
released top sign-off    08:25 to 09:20  SIGNOFF PASS wdec_top: 30 passed; not applicable:
                                         frozen, antenna, rebuilt, faults
ECO top sign-off         09:20 to 10:21  SIGNOFF PASS wdec_top_eco1: 31 passed; not
                                         applicable: antenna, rebuilt, faults
checks, both levels      10:21 to 10:24  14 passed, 0 failed
checks, ECO's top        10:24 to 10:25  8 passed, 0 failed
=======================  ==============  ===================================================

The three layouts have the same DEF sha256 as in release-2 and release-3 (``c305c8fc…``,
``c0aa994c…`` and ``d2b39d34…``). The record checks of both tops passed (26 of 26 each), and the
goals of the ECO's top passed (6 of 6).

=============================================  ==================  ==================
Figure, sign-off and own checks                released top        ECO's top
=============================================  ==================  ==================
Setup, func, slow corner                       +32.5 ps            +31.6 ps
Hold, func, fast corner                        +3.4 ps             +3.4 ps
Flat setup / hold, func, own check             +25.0 / +6.1 ps     +22.9 / +6.1 ps
Static IR drop, top / worst rail sum           1.871% / 2.552%     1.871% / 2.552%
Power at the workload                          246.04 mW           246.07 mW
Cell area                                      5,428.6 um2         5,436.8 um2
Mutants, all draw / control draw               29 of 30, 20 of 20  29 of 30, 20 of 20
=============================================  ==================  ==================

The ECO's control draw caught 20 of 20 here, against 19 of 20 in release-3, since the handshake
run now catches mutant 110 in the quiet count. The one survivor at either top is mutant 16, the
reset value of the merge stage's partner flag in column 2 (``runs/verif-3.rst``). The lane left
its three known survivors (27 of 30 and 20 of 20).

Not run or not checked
----------------------

The sign-off DRC samples its windows. Metastability, reset skew and scan of the ECO's new
registers are not simulated (``runs/eco1-2.rst`` and ``runs/eco1-fault-1.rst``). Each ECO route
round ended with the router's own end-of-run checks failing, as expected
(``eco1-route-round Error 1`` twice in the make log).
