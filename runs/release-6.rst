release-6: sign-off of release 1.3 from a clean clone, with the record rows written
====================================================================================

release-6 rebuilt every level from a clean clone of commit fc13f5a, beside the locked
limits and with ``build/`` a link to an empty folder outside it, and ran one command with the thread
counts pinned, in an environment holding only ``HOME`` (an empty folder), ``PATH``, ``LANG`` and
the three install paths that CI also passes:

.. code-block:: sh

   make signoff THREADS=6 SIGNOFF_CORES=7 SIGNOFF_ARGS=--record RUN=release-6

The command built the lane, the top and the eight-lane top, read rule V0.M1.AUX.3 over each whole
GDS, signed off all three, ran the project's checks on both tops, and ended with status
2 after 9,700 s (161.7 minutes), because the project's flat timing check failed at both tops. With ``--record`` each sign-off wrote its level's
rows of ``runs/signoff.csv`` from the layout that it judged, and the record check had nothing to
compare (not applicable). The sign-off command refuses ``--release`` together with ``--record``
("CI and releases compare figures with the record; write it in a run of your own"). Excerpts of the
reports are in ``runs/release-6-excerpts.txt``. The machine's used memory, sampled every 30 s with
``free -m``, peaked at 24.3 GB of 47 GB. That is the
whole machine, on which a build of the same commit in the working checkout, a CI rehearsal and the
lane's ``--release`` run below ran beside it. During the two tops' sign-offs it peaked at 22.7 GB.

=======================  ==============  ===================================================
Step                     Time (UTC)      Result
=======================  ==============  ===================================================
lane layout and views    07:40 to 07:41  GDS and views
V0.M1.AUX.3, lane        07:41 to 07:44  0 markers over the whole GDS
lane sign-off            07:44 to 08:04  SIGNOFF PASS wdec_lane: 28 passed; not applicable:
                                         frozen, antenna, rebuilt, levels, faults, record
top layout               07:44 to 07:58  GDS and views
eight-lane top layout    07:44 to 08:05  GDS and views
V0.M1.AUX.3, both tops   07:58 to 08:23  0 markers over the whole GDS of the top (08:15) and
                                         of the eight-lane top (08:23)
top sign-off             08:23 to 09:25  SIGNOFF PASS wdec_top: 29 passed; not applicable:
                                         frozen, antenna, rebuilt, faults, record
eight-lane top sign-off  09:25 to 10:16  SIGNOFF PASS wdec_top8: 29 passed; not
                                         applicable: frozen, antenna, rebuilt, faults, record
checks, both levels      10:16 to 10:18  13 passed, 1 failed (flat-timing)
checks, eight-lane top   10:18 to 10:21  8 passed, 1 failed (flat-timing)
=======================  ==============  ===================================================

The step times are read from the dates of the files that each step wrote.

The layouts were built twice, once in the working checkout while the flow was brought to close and
once here, and the two builds have the same sha256:

=================  ====================  ====================
Level              DEF sha256            GDS sha256
=================  ====================  ====================
wdec_lane          ``2be297cd…``         ``4e24ae76…``
wdec_top           ``27eb0528…``         ``fc3d0436…``
wdec_top8          ``d2ea5f13…``         ``050b7e78…``
=================  ====================  ====================

=============================================  ================  ================  ================
Figure, sign-off and own checks                lane              top               eight-lane top
=============================================  ================  ================  ================
Setup, func, slow corner                       +42.5 ps          +40.8 ps          +13.2 ps
Hold, func, fast corner                        +8.0 ps           +2.9 ps           +5.4 ps
Flat setup / hold, func, own check             -                 +1.2 / +6.1 ps    -16.8 / +6.1 ps
Flat ``clk`` insertion / skew, own check       -                 522.4 / 102.2 ps  578.5 / 107.5 ps
Static IR drop, level / worst rail sum         0.69%             1.86% / 2.54%     1.84% / 2.54%
Power at the workload                          37.80 mW          243.9 mW          333.5 mW
Cell area                                      5,925.7 um2       5,222.2 um2       7,556.6 um2
Scan chains shifted, own check                 5 of 5            35 of 35          45 of 45
Mutants, all draw / control draw               27 of 30, 20/20   29 of 30, 20/20   30 of 30, 20/20
Throughput, workload                           101.5%            101.5%            101.39%
=============================================  ================  ================  ================

The flat timing check fails at both tops. The earliest of the block's 54,414 ``clk`` pins at the
slow corner is an SRAM clock pin in a lane (``u_lane[1]/u_raw1.u_macro/clk``, 420.2 ps) and the
latest a register of the input skid buffer at the top (``u_in_skid.spare_data[129]``, 522.4 ps), so
the skew is 102.2 ps against 100. At the eight-lane top they are 471.0 and 578.5 ps (107.5 ps), and
three outputs miss their budget counted from the block's mean clock arrival: ``scan_out[42]`` by
16.8 ps from ``u_merge.u_out.g_spare[1].data[179]``, ``scan_out[31]`` by 4.1 ps and
``s_axis_credit`` by 3.6 ps. The clock tree of the lane feeds each SRAM's clock buffer from the net
that feeds the nearest ungated leaf buffer, and in this layout four of those nets lie one or two
levels from the root, so the SRAMs are clocked about 90 ps before the lane's last registers (the
lane view's clock tree paths span 113.7 to 203.9 ps). The tops' own registers, at the end of the
distribution, set the mean arrival of their own sign-off (522.2 ps at the top). Both misses are on
``signoff/pending``.

The record rows
---------------

The rows of ``runs/signoff.csv`` for ``wdec_lane``, ``wdec_top`` and ``wdec_top8`` are those that
release-6 wrote. The rows of ``wdec_top_eco1`` are taken out, since that top is no longer built.
After the lane's row was written, ``signoff run signoff/wdec_lane.toml --release`` on the same build
compared it and passed (SIGNOFF PASS wdec_lane: 29 passed, record 25 of 25). The two tops'
rows were not compared in a ``--release`` run, because such a run takes another two hours.

Not run or not checked
----------------------

The sign-off DRC samples its windows. V0.M1.AUX.3 is read over the whole GDS of all three levels.
Metastability and reset skew are not simulated. The --release comparison of the two tops
was not run.
