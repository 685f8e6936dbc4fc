release-7: sign-off of release 1.4 from a clean clone, with the record rows written
====================================================================================

release-7 rebuilt every level from a clean clone of commit 1d84998, beside the locked limits and
with ``build/`` a link to an empty folder outside it, and ran one command with the thread counts
pinned, in an environment holding only ``HOME`` (an empty folder), ``PATH``, ``LANG`` and the
three install paths that CI also passes:

.. code-block:: sh

   make signoff THREADS=6 SIGNOFF_CORES=7 SIGNOFF_ARGS=--record RUN=release-7

The command built the lane, the top and the eight-lane top, read rule V0.M1.AUX.3 over each whole
GDS, signed off all three, ran the project's checks on both tops, and had not ended when the session that ran
it ended, during the eight-lane top's DRC check, so the project's checks did not run. With ``--record`` each sign-off wrote its level's rows of
``runs/signoff.csv`` from the layout that it judged, and the record check had nothing to compare
(not applicable). Excerpts of the reports are in ``runs/release-7-excerpts.txt``. The machine's used
memory, sampled every 30 s with ``free -m``, peaked at 38.0 GB (15:50) of 47 GB. That is the whole machine,
on which a CI rehearsal, a sign-off run of the lane on the working build and the lane's
``--release`` run below ran beside it for part of the time.

=======================  ==============  ===================================================
Step                     Time (UTC)      Result
=======================  ==============  ===================================================
lane layout and views    15:30 to 15:36  GDS and views
V0.M1.AUX.3, lane        15:36 to 15:42  0 markers over the whole GDS
lane sign-off            15:42 to 16:16  SIGNOFF PASS wdec_lane: 28 passed; not applicable:
                                         frozen, antenna, rebuilt, levels, faults, record
top layout               15:42 to 16:15  GDS and views
eight-lane top layout    15:42 to 16:21  GDS and views
V0.M1.AUX.3, both tops   16:15 to 16:48  0 markers over the whole GDS of the top (16:38) and
                                         of the eight-lane top (16:48)
top sign-off             16:48 to 18:48  SIGNOFF FAIL wdec_top: 28 passed; failed: slack;
                                         not applicable: frozen, antenna, rebuilt, faults,
                                         record
eight-lane top sign-off  18:49 to -      stopped in DRC; every other check passed
=======================  ==============  ===================================================

The step times are read from the dates of the files that each step wrote.

The layouts were built twice, once in the working checkout (run clock-1) and once here, and the two
builds have the same sha256:

=================  ====================  ====================
Level              DEF sha256            GDS sha256
=================  ====================  ====================
wdec_lane          ``5ba00ae0…``         ``5bc59f8d…``
wdec_top           ``8f36a789…``         ``37e341ef…``
wdec_top8          ``8b4aca18…``         ``209ae296…``
=================  ====================  ====================

=============================================  ================  ================  ================
Figure, sign-off and own checks                lane              top               eight-lane top
=============================================  ================  ================  ================
Setup, func, slow corner                       +28.5 ps          +34.8 ps          +0.4 ps
Hold, func, fast corner                        +8.8 ps           -1.2 ps (fails)   +2.2 ps
Flat setup / hold, func, run clock-1           -                 +22.1 / +6.2 ps   +5.1 / +6.2 ps
Flat ``clk`` insertion / skew, run clock-1     -                 492.4 / 65.4 ps   551.5 / 57.7 ps
Power at the workload                          37.83 mW          244.0 mW          not read
Cell area                                      5,950.2 um2       5,243.8 um2       not read
Throughput, workload                           101.5%            101.5%            not read
=============================================  ================  ================  ================

The top's sign-off failed its slack check on hold at the fast corner, in the func and the shift
mode alike::

    FAIL  slack        40 of 42 items passed, 3460 s
        fail hold/func/FF: -0.001159 ns (at least 0), u_merge.g_column[0].u_stage.out_data[192]$_DFF_P_/QN to u_in_skid.head_data[342]$_DFF_P_/SI; 3 of 18089 endpoints miss, by 0.001689 ns in all

The path is a scan hop. Its launching register is clocked at 278.9 ps and the skid buffer's
register at 350.1 ps at the fast corner, and the hold buffer already on it gives 23.7 ps. The
flow's own extraction gave every hold end of the top at least 6.2 ps, against the flow's margin of
6 ps, so the flow saw nothing to mend. Commit 78ce398 gives the placement ECO stage one more hold
repair on the extracted wires of the routed top, to a margin of 9 ps. In run top-eco-1 that
mended the hop into ``head_data[342]``, but a slack-only sign-off still found two hops of the same
kind 0.3 ps short.

The record rows
---------------

The rows of ``runs/signoff.csv`` for ``wdec_lane`` and ``wdec_top`` are those that release-7 wrote.
The rows of ``wdec_top8`` are still release-6's, because its sign-off did not finish. After the lane's row was written, ``signoff run signoff/wdec_lane.toml --release``
on the same build compared it and passed (SIGNOFF PASS wdec_lane: 29 passed, record 25 of 25). The two tops' rows were not compared in a ``--release``
run, because such a run takes another two hours.

Not run or not checked
----------------------

The sign-off DRC samples its windows. V0.M1.AUX.3 is read over the whole GDS of all three levels.
Metastability and reset skew are not simulated. The ``--release`` comparison of the two tops was not
run. The eight-lane top's DRC check and the project's checks of release-7 did not finish.
