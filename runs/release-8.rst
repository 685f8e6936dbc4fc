release-8: sign-off of release 1.5 from a clean clone, with the record rows written and compared
================================================================================================

release-8 rebuilt every level from a clean clone of commit 6557bc9, beside the locked limits and
with ``build/`` a link to an empty folder outside it, at ``THREADS=6``. Unlike ``make signoff``,
which signs off the tops one after the other, it ran the levels side by side, to leave time for
the ``--release`` comparisons in the same session. The commands, in the clone's root, were:

.. code-block:: sh

   make lane-layout THREADS=6 RUN=release-8
   # then three chains side by side
   make top-layout THREADS=6 RUN=release-8
   signoff run signoff/wdec_top.toml -j 5 --record --out build/signoff/wdec_top
   signoff run signoff/wdec_top.toml -j 5 --release --out build/signoff/wdec_top-release

   make top8-layout THREADS=6 RUN=release-8
   signoff run signoff/wdec_top8.toml -j 5 --record --out build/signoff/wdec_top8

   signoff run signoff/wdec_lane.toml -j 2 --record --out build/signoff/wdec_lane
   signoff run signoff/wdec_lane.toml -j 2 --release --out build/signoff/wdec_lane-release

   # after the tops' --record runs
   make checks RUN=release-8
   make checks-top8 RUN=release-8
   signoff run signoff/wdec_top8.toml --only levels --out <scratch folder>
   signoff run signoff/wdec_top8.toml -j 4 --record --only power,ir --out build/signoff/wdec_top8-power
   make checks-top8 RUN=release-8 SIGNOFF_TOP_REPORT=$PWD/build/signoff/wdec_top8-power/report.json
   signoff run signoff/wdec_top8.toml -j 6 --release --out build/signoff/wdec_top8-release

With ``--record`` each sign-off wrote its level's rows of ``runs/signoff.csv`` from the layout that
it judged, and each ``--release`` run compared them on the same build. Excerpts of the reports are
in ``runs/release-8-excerpts.txt``. The machine's used memory, sampled every 30 s with
``free -m``, peaked at 43.1 GB (00:03) of 47 GB, with both tops' sign-offs, the lane's and a CI
rehearsal on the machine. The eight-lane top's processes were made the kernel's first choice for
an out-of-memory kill, and none was killed.

=========================  ==============  ==================================================
Step                       Time (UTC)      Result
=========================  ==============  ==================================================
lane layout and views      22:00 to 22:04  GDS and views
V0.M1.AUX.3, lane          22:04 to 22:07  0 markers over the whole GDS
top layout and views       22:07 to 22:21  GDS and views
eight-lane top layout      22:07 to 22:23  GDS and views
V0.M1.AUX.3, both tops     22:21 to 23:00  0 markers over the whole GDS of the top (22:52)
                                           and of the eight-lane top (23:00)
lane sign-off              22:07 to 23:54  SIGNOFF PASS wdec_lane: 28 passed; not
                                           applicable: frozen, antenna, rebuilt, levels,
                                           faults, record
top sign-off               22:52 to 01:13  SIGNOFF PASS wdec_top: 29 passed; not applicable:
                                           frozen, antenna, rebuilt, faults, record
eight-lane top sign-off    23:00 to 01:19  SIGNOFF FAIL wdec_top8: 28 passed; failed: levels;
                                           power counted without the lanes (below)
lane ``--release``         23:55 to 01:36  SIGNOFF PASS wdec_lane: 29 passed, record 25 of 25
eight-lane top, levels     01:28 to 01:29  PASS levels, 1 of 1
checks, lane and top       01:33 to 01:39  14 passed, 0 failed
checks, eight-lane top     01:39 to 01:44  9 passed, 0 failed, but ir-split read the first
                                           run's IR (top 0.478%)
eight-lane top, power, IR  01:34 to 01:57  power and ir passed, 330.9 mW; its power row
                                           renewed
checks, eight-lane top     01:57 to 02:02  9 passed, 0 failed, ir-split on the power run's
                                           report (top 1.841%, rail sum 2.534%)
top ``--release``          01:13 to 03:15  SIGNOFF PASS wdec_top: 30 passed, record 26 of 26
eight-lane top             01:57 to 03:40  SIGNOFF PASS wdec_top8: 30 passed, record 33 of 33
``--release``
=========================  ==============  ==================================================

The step times are read from the dates of the files that each step wrote and from the chains'
own log lines.

Layouts
-------

The lane and the eight-lane top have the same sha256 as in release-7, because their inputs are
those of release 1.4 and the thread count is the same. The top differs only from its placement
ECO stage on, where the hold repair on the routed wires now aims at 15 ps (``runs/top-eco-2.rst``).
Its DEF equals that of run top-eco-2, which ran the same stage on release-7's routed top.

=================  ====================  ====================
Level              DEF sha256            GDS sha256
=================  ====================  ====================
wdec_lane          ``5ba00ae0…``         ``5bc59f8d…``
wdec_top           ``32de14ae…``         ``d54be0f9…``
wdec_top8          ``8b4aca18…``         ``209ae296…``
=================  ====================  ====================

V0.M1.AUX.3, read alone over each whole GDS, found no marker on any of the three.

=============================================  ================  ================  ================
Figure, sign-off and own checks                lane              top               eight-lane top
=============================================  ================  ================  ================
Setup, func, slow corner                       +28.5 ps          +18.8 ps          +0.4 ps
Hold, func, fast corner                        +8.8 ps           +4.2 ps           +2.2 ps
Flat setup / hold, func                        -                 +19.4 / +9.2 ps   +5.1 / +6.2 ps
Flat ``clk`` insertion / skew                  -                 492.4 / 65.4 ps   551.5 / 57.7 ps
Static IR drop, own level                      0.69%             1.86%             1.84%
Worst rail sum, lane and top                   -                 2.54%             2.53%
Power at the workload                          37.83 mW          244.2 mW          330.9 mW
Cell area                                      5,950.2 um2       5,322.9 um2       6,469.4 um2
Hold-fix cells, share of cell area             3.40%             7.75%             3.71%
Throughput, workload                           101.5%            101.5%            101.39%
=============================================  ================  ================  ================

The top's worst hold end is the scan hop into ``u_in_skid.head_data[403]``, as in run top-eco-2,
and its worst setup path the stream input ``s_axis_tdata[95]`` into ``u_in_skid.head_data[95]``.
The eight-lane top's figures equal release-7's, on the same layout.

The eight-lane top's first run
------------------------------

The eight-lane top's ``--record`` run began while the lane's own ``--record`` run, which had
emptied its folder, was still running. Its power check therefore found no report of the lane and
counted each lane with only what the lane's Liberty states, which is no power::

    PASS  power        4 of 4 items passed, 1988 s
        note: the power of wdec_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

It recorded 28.3 mW for the block, where release-6 read 333.5 mW with the lanes, and its IR
figures left the lanes' current out. At its end, 85 minutes after the lane's run had passed, its
levels check failed::

    FAIL  levels       0 of 1 items passed, 0 s
        fail wdec_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL wdec_top8 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The lane's report, which says PASS on the same GDS, was in ``build/signoff/wdec_lane/`` by then,
and ``signoff run signoff/wdec_top8.toml --only levels`` on the same build ten minutes later
passed (1 of 1). The cause of the failed read was not found. The lane's ``--release`` run was
writing its own folder under ``build/signoff/`` at the time, and the top's levels check, six
minutes earlier, had passed.

``--record --only power,ir`` then renewed the eight-lane top's power and IR figures with the lanes'
own power, and a whole ``--release`` run judged every check again.

The record rows
---------------

The rows of ``runs/signoff.csv`` are those that release-8 wrote: the lane's, whose figures equal
release-7's, the top's and the eight-lane top's from their ``--record`` runs, and the eight-lane
top's power row from its ``--record --only power,ir`` run. The lane's ``--release`` run compared
its row and passed (record 25 of 25), as did the top's (26 of 26) and the eight-lane top's (33 of
33), each judging every check again::

    SIGNOFF PASS wdec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS wdec_top8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run or not checked
----------------------

The sign-off DRC samples its windows. V0.M1.AUX.3 is read over the whole GDS of all three levels.
Metastability and reset skew are not simulated. ``make signoff`` itself, which signs off the tops
one after the other, was not run. The levels were run side by side by hand with the commands
above.
