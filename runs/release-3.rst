release-3: make signoff of 1.1 with the tops in sequence
========================================================

release-3 rebuilt every level from a clean clone of commit c1839b4, beside the locked limits and
with ``build/`` a link to an empty folder outside it, and ran one command with the thread counts
pinned:

.. code-block:: sh

   make signoff THREADS=6 SIGNOFF_CORES=7 SIGNOFF_ARGS=--release RUN=release-3

It was the first end-to-end run of ``make signoff`` with the released top and the ECO's top
signed off one after the other (commit 06707b4). It ended with status 0 after 155 minutes.
Commit c1839b4 has the RTL, patches, flow and constraints of 1.1 (commit 40fc103) with the
records and the sequence of ``make signoff`` that came after it. Excerpts of the reports are in
``runs/release-3-excerpts.txt``.

=======================  ==============  ===================================================
Step                     Time (UTC)      Result
=======================  ==============  ===================================================
lane layout              05:23 to 05:26  GDS and views
lane sign-off            05:26 to 05:38  SIGNOFF PASS wdec_lane: 29 passed; not applicable:
                                         frozen, antenna, rebuilt, levels, faults
released top layout      05:26 to 05:31  GDS and views
ECO layout               05:31 to 05:38  two route rounds, GDS and views
V0.M1.AUX.3, ECO's GDS   05:38 to 05:49  0 markers over the whole GDS
released top sign-off    05:49 to 06:52  SIGNOFF PASS wdec_top: 30 passed; not applicable:
                                         frozen, antenna, rebuilt, faults
ECO top sign-off         06:53 to 07:54  SIGNOFF PASS wdec_top_eco1: 31 passed; not
                                         applicable: antenna, rebuilt, faults
checks, both levels      07:54 to 07:57  14 passed, 0 failed
checks, ECO's top        07:57 to 07:58  8 passed, 0 failed
=======================  ==============  ===================================================

The lane, the released top and the ECO's top have the same DEF sha256 as in release-2
(``c305c8fc…``, ``c0aa994c…`` and ``d2b39d34…``), and the sign-off figures of the ECO's top are
those of release-2: setup +31.6 ps, hold +3.4 ps, 246.07 mW, 5,436.8 um2. The record checks of
both tops passed (26 of 26 each), and the goals of the ECO's top passed (6 of 6). The project's
checks on the ECO's top passed flat timing in both modes (hold +6.1 ps at the fast corner),
scan shift through 35 of 35 chains, the reset X check, the IR split (top 1.871%, sum 2.552%),
the shares, the banned count and the SDC views.

A survivor that the records missed
----------------------------------

The mutants check of the ECO's top caught 29 of 30 in the whole draw and 19 of 20 in the
control draw. The control survivor is new in the ECO and had also survived in release-2, where
the records did not list it::

    survivor 110 (control): .../wdec_top_eco1/src/rtl/wdec_control.sv:58: u_control.quiet_count[1]
    stuck at 1 in 'quiet_count + 7'd1', in the logic of u_control.quiet_count

It shortens the quiet period after a reset of ``clk`` alone to about 32 cycles, which the
handshake run did not see. Commit 8ee1637 adds a check of the quiet period's lower bound to the
test patch (``runs/verif-4.rst``), and release-4 is the release run of that commit.

Not run or not checked
----------------------

The sign-off DRC samples its windows (357 of the ECO top's 1,782). Metastability, reset skew
and scan of the ECO's new registers are not simulated (``runs/eco1-2.rst`` and
``runs/eco1-fault-1.rst``). Each ECO route round ended with the router's own end-of-run checks
failing, as expected (``eco1-route-round Error 1`` in the make log).
