release-5: release run of 1.2, all four configurations
======================================================

release-5 rebuilt every level from a clean clone of commit c8ad5b6, beside the locked limits and
with ``build/`` a link to an empty folder outside it, and ran one command with the thread counts
pinned, in an environment holding only ``HOME`` (an empty folder), ``PATH``, ``LANG`` and the
three install paths that CI also passes:

.. code-block:: sh

   make signoff THREADS=6 SIGNOFF_CORES=7 SIGNOFF_ARGS=--release RUN=release-5

The command built the lane, the released six-lane top, the ECO's top and the eight-lane top,
signed off all four, ran the project's checks on the three tops, and ended with status 0 after
13,482 s (224.7 minutes). Excerpts of the reports are in ``runs/release-5-excerpts.txt``. The
machine's used memory, sampled every 30 s with ``free -m``, peaked at 26.6 GB (21:55 UTC, during
the ECO top's sign-off), of 47 GB.

=======================  ==============  ===================================================
Step                     Time (UTC)      Result
=======================  ==============  ===================================================
lane layout and views    19:25 to 19:29  GDS and views
lane sign-off            19:29 to 19:44  SIGNOFF PASS wdec_lane: 29 passed; not applicable:
                                         frozen, antenna, rebuilt, levels, faults
released top layout      19:29 to 19:40  GDS and views
eight-lane top layout    19:29 to 19:43  GDS and views
ECO layout               19:40 to 19:52  two route rounds, GDS and views
V0.M1.AUX.3, both GDS    19:43 to 20:04  0 markers over the whole GDS of the eight-lane top
                                         (19:58) and of the ECO's top (20:04)
released top sign-off    20:04 to 21:05  SIGNOFF PASS wdec_top: 30 passed; not applicable:
                                         frozen, antenna, rebuilt, faults
ECO top sign-off         21:05 to 22:13  SIGNOFF PASS wdec_top_eco1: 31 passed; not
                                         applicable: antenna, rebuilt, faults
eight-lane top sign-off  22:13 to 23:03  SIGNOFF PASS wdec_top8: 30 passed; not applicable:
                                         frozen, antenna, rebuilt, faults
checks, both levels      23:03 to 23:05  14 passed, 0 failed
checks, ECO's top        23:05 to 23:07  8 passed, 0 failed
checks, eight-lane top   23:07 to 23:10  9 passed, 0 failed
=======================  ==============  ===================================================

The step times are read from the dates of the files that each step wrote. The layouts are those
of the runs that the records name, byte for byte:

=================  ==============================  ====================  ====================
Level              Earlier run                     DEF sha256            GDS sha256
=================  ==============================  ====================  ====================
wdec_lane          release-4 (lane-route-3)        ``c305c8fc…``         ``ecf164d7…``
wdec_top           release-4 (top-route-21)        ``c0aa994c…``         ``9ebd783a…``
wdec_top_eco1      release-4 (eco1-2)              ``d2b39d34…``         ``15bd7a44…``
wdec_top8          top8-route-1                    ``497fb753…``         ``102e6f54…``
=================  ==============================  ====================  ====================

The record checks passed at every level (25 of 25 at the lane, 26 of 26 at each six-lane top and
33 of 33 at the eight-lane top), and so did the goals (1 of 1 at the lane, 2 of 2 at the released
top, 6 of 6 at the ECO's top and 2 of 2 at the eight-lane top).

=============================================  ================  ================  ================
Figure, sign-off and own checks                released top      ECO's top         eight-lane top
=============================================  ================  ================  ================
Setup, func, slow corner                       +32.5 ps          +31.6 ps          +51.6 ps
Hold, func, fast corner                        +3.4 ps           +3.4 ps           +4.6 ps
Flat setup / hold, func, own check             +25.0 / +6.1 ps   +22.9 / +6.1 ps   +4.6 / +6.1 ps
Flat ``clk`` insertion / skew, own check       493.3 / 83.0 ps   498.2 / 84.8 ps   565.7 / 75.7 ps
Static IR drop, top / worst rail sum           1.871% / 2.552%   1.871% / 2.552%   1.855% / 2.547%
Power at the workload                          246.04 mW         246.07 mW         335.9 mW
Cell area                                      5,428.6 um2       5,436.8 um2       7,581.2 um2
Scan chains shifted, own check                 35 of 35          35 of 35          45 of 45
Mutants, all draw / control draw               29 of 30, 20/20   29 of 30, 20/20   30 of 30, 20/20
=============================================  ================  ================  ================

The lane signed off with setup +49.3 ps, hold +7.1 ps and 38.07 mW, and left its three known
survivors among the mutants (27 of 30 and 20 of 20). The one survivor at either six-lane top is
mutant 16 (``runs/verif-3.rst``). The eight-lane top's figures equal those of top8-full-4
(``runs/top8-signoff-1.rst``).

Not run or not checked
----------------------

The sign-off DRC samples its windows (373 of the eight-lane top's 1,863). V0.M1.AUX.3 is read
over the whole GDS of the ECO's top and of the eight-lane top only; the lane's and the released
top's GDS, unchanged since, were read by hand in signoff-3 (``runs/signoff-3.rst``).
Metastability, reset skew and scan of the ECO's new registers are not simulated
(``runs/eco1-2.rst`` and ``runs/eco1-fault-1.rst``). Each ECO route round ends
on its expected end only, the held nets left bare (``runs/eco1-3.rst``). The open items of the
eight-lane top are listed in the README and in the release notes.
