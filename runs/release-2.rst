release-2: release run of 1.1
=============================

release-2 rebuilt every level from a clean clone of commit 40fc103, beside the locked limits and with
``build/`` a link to an empty folder outside it, and ran one command with the thread counts pinned:

.. code-block:: sh

   make signoff THREADS=6 SIGNOFF_CORES=7 SIGNOFF_ARGS=--release RUN=release-2

It built and signed off the lane, built the released top and the ECO's top while the lane's
sign-off ran, and then signed off the two tops side by side. The released top's sign-off was killed
for lack of memory 12 minutes in, with two top runs on the machine's 47 GB, so the command ended
with status 2 after 98 minutes. Excerpts of the reports are in ``runs/release-2-excerpts.txt``.

=======================  ==============  ===================================================
Step                     Time (UTC)      Result
=======================  ==============  ===================================================
lane layout              02:24 to 02:26  GDS and views
lane sign-off            02:26 to 02:45  SIGNOFF PASS wdec_lane: 29 passed; not applicable:
                                         frozen, antenna, rebuilt, levels, faults
released top layout      02:26 to 02:31  GDS and views
ECO layout               02:31 to 02:39  two route rounds, 835 nets spliced, GDS and views
V0.M1.AUX.3, ECO's GDS   02:39 to 02:50  0 markers over the whole GDS
released top sign-off    02:50 to 03:02  killed by the kernel for lack of memory (22 GB) after
                                         13 checks had passed
ECO top sign-off         02:50 to 03:59  SIGNOFF PASS wdec_top_eco1: 31 passed; not
                                         applicable: antenna, rebuilt, faults
checks, both levels      03:59 to 04:02  13 passed, ir-split failed for want of the released
                                         top's sign-off report
checks, ECO's top        04:02 to 04:04  8 passed, 0 failed
=======================  ==============  ===================================================

The ECO's lock check compared the locked limits, and its record check passed on the figures in
``runs/signoff.csv`` (26). ``make signoff`` now signs off the two tops one after the other
(commit 06707b4), which this run did not exercise.

Layouts
-------

The lane and the released top have the same sha256 as in release-1 (DEF ``c305c8fc…`` and
``c0aa994c…``), so they are the layouts that release-1 signed off with ``--release``. The ECO's
top has the same DEF as the layout of eco1-2 built in the working build (``d2b39d34…``).

ECO against the released top
----------------------------

=============================================  ==================  ==================
Figure, sign-off                               released top        ECO's top
=============================================  ==================  ==================
Setup, func, slow / fast corner                +32.5 / +218.4 ps   +31.6 / +217.4 ps
Hold, func, slow / fast corner                 +25.8 / +3.4 ps     +26.4 / +3.4 ps
Flat setup / hold, func, own check             +25.0 / +6.1 ps     +22.9 / +6.1 ps
Static IR drop                                 1.87%               1.87%
Power at the workload                          246.0 mW            246.1 mW
Cell area                                      5,428.6 um2         5,436.8 um2
Wire length                                    874,558 um          877,345 um
DRC, sampled windows                           pass                pass
V0.M1.AUX.3, whole GDS                         0 (signoff-3)       0
Cells added / removed / moved / resized        (none)              269 / 206 / 0 / 0
Nets rerouted                                  (none)              832 (at most 920)
=============================================  ==================  ==================

The released top's figures come from release-1, whose layout this run rebuilt unchanged, and its
flat figures from this run's own checks.

Not run or not checked
----------------------

The released top's ``--release`` sign-off did not finish in this run. It was run again alone on
this run's build after the command had ended (see below), outside ``make signoff``. The sign-off
DRC samples its windows. Metastability, reset skew and scan of the ECO's new registers are not
simulated (``runs/eco1-2.rst`` and ``runs/eco1-fault-1.rst``).

Released top alone
------------------

``signoff run signoff/wdec_top.toml -j 12 --release`` was run alone on this run's build from 04:00
to 05:04, after the command had ended, with the same clone, commit and layouts::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its report was not where ``make checks`` reads it, so the released top's ir-split check was not run
again. release-1 had passed it on the same layouts (top 1.87%, sum 2.55%).
