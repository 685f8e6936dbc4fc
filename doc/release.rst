==================
WDEC release notes
==================

Release 1.5
-----------

Release 1.5 carries the RTL of release 1.3 with its two decode fixes and the lane and eight-lane
top of release 1.4, and repairs the top's hold once more on its routed wires, so that the top's
sign-off meets hold at the fast corner. Release 1.5 of WDEC is commit 6557bc9, tagged ``v1.5``.
Every level was laid out again from a clean checkout in release-8. Every level signs off with ``--release``, and its record rows were compared on the build that
wrote them. The hand-off top
is ``wdec_top``, with its views in ``build/wdec_top/views/`` from ``make views``, and the
eight-lane top ``wdec_top8`` keeps its views in ``build/wdec_top8/views/``.

What 1.5 changes
~~~~~~~~~~~~~~~~

* Sign-off extracts each straight wire as one resistor with its coupling at one end, where the
  flow's extraction splits it every 50 ohms. Timing the top of 1.4 with sign-off's parasitics in
  place of the flow's moved the hops into the input skid buffer by up to 12.0 ps at the fast
  corner, from the capture clock's long trunk wires (``runs/top-eco-2.rst``). That is why
  sign-off found hold misses that the flow read at +9.1 ps.
* The placement ECO stage repairs the top's hold on the routed wires to 15 ps in place of 9 ps
  (``flow/eco_cells.tcl``). It inserted 1,040 hold buffers and resized 112 cells. Sign-off then
  reads hold +4.2 ps and setup +18.8 ps, where 1.4 read -1.2 and +34.8 ps, and the hold buffers
  take 7.75% of the top's cell area, against 6.36%.
* The eight-lane top has no such repair, because its sign-off met hold by 2.2 ps and setup by
  only 0.4 ps. Its layout and the lane's have the same sha256 as in 1.4.
* ``make`` follows the content of the approved cell list, not its date, so a new checkout no
  longer lays every level out again. ``make signoff-release`` runs the ``--release`` comparison
  of every level on the build that wrote its record rows.

Figures
~~~~~~~

The figures come from the sign-off run release-8 of commit 6557bc9 (``runs/release-8.rst``) and
from the project's checks in that run. The eight-lane top's power and IR figures come from its
``--record --only power,ir`` run, since its first run counted the lanes without their power.

==============================================  ==================  ==================
Figure                                          1.5 top             1.5 eight-lane top
==============================================  ==================  ==================
Setup / hold, sign-off                          +18.8 / +4.2 ps     +0.4 / +2.2 ps
Flat setup / hold, func                         +19.4 / +9.2 ps     +5.1 / +6.2 ps
Flat ``clk`` insertion / skew                   492.4 / 65.4 ps     551.5 / 57.7 ps
Static IR drop, top                             1.86%               1.84%
Worst rail sum, lane and top                    2.54%               2.53%
Power at the workload (E)                       244.2 mW            330.9 mW
Cell area                                       5,322.9 um2         6,469.4 um2
Throughput, workload                            101.5%              101.39%
==============================================  ==================  ==================

The lane signs off at +28.5 ps setup and +8.8 ps hold with 37.83 mW, and its clock skew in
sign-off is 28.4 ps.

Open in 1.5
~~~~~~~~~~~

* The eight-lane top's ``--record`` run failed its levels check: it did not find the lane's
  passing report, which was in place. A run of that check alone on the same build ten minutes
  later passed, as did the ``--release`` run. The cause was not found.
* The top's sign-off meets hold by 4.2 ps where the flow reads 15.8 ps, because the two
  extractions differ on long wires. A change that lengthens the clock trunks to the input skid
  buffer can take more than the 15 ps margin.
* The eight-lane top meets setup by 0.4 ps and hold by 2.2 ps in sign-off. Its ``func`` SDC view,
  read alone, times ``s_axis_tdata[48]`` into ``u_in_skid.head_data[48]`` 6.3 ps short at the slow
  corner, with the reference pin that the flow chose.
* The items of 1.3, 1.2, 1.1 and 1.0 below hold, except the flat timing misses of 1.3, which
  1.4 mends.

Sign-off of 1.5
~~~~~~~~~~~~~~~

The sign-off run release-8 rebuilt every level from a clean clone of commit 6557bc9 with an empty
build folder at ``THREADS=6`` and signed each level off with ``--record`` (``runs/release-8.rst``).
It ran the levels side by side by hand, with the commands listed there, so that the ``--release``
comparisons could follow on the same build::

    SIGNOFF PASS wdec_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL wdec_top8 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

V0.M1.AUX.3 found no marker over any whole GDS. ``signoff run signoff/wdec_lane.toml --release``
on the same build compared the lane's row and passed (SIGNOFF PASS wdec_lane: 29 passed, record
25 of 25). The eight-lane top's first run counted the lanes without their power, because the
lane's run had not yet written its report, and ``--record --only power,ir`` renewed its power
row (330.9 mW). The project's checks passed, 14 of 14 and 9 of 9. The top's ``--release`` run
then passed and compared its rows::

    SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed 26 of 26 figures. The eight-lane top's ``--release`` run passed every
check, levels included, and compared its rows (33 of 33)::

    SIGNOFF PASS wdec_top8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.4
-----------

Release 1.4 carries the RTL of release 1.3 with its two decode fixes, and clocks the lane's SRAMs
with the lane's flip-flops, so that the project's flat timing check can pass at both tops. Release
1.4 of WDEC is commit 1d84998, tagged ``v1.4``. Every level was laid out again from a clean
checkout in release-7. It is not signed off, because the top's sign-off misses hold by 1.2 ps at
the fast corner (see `Open in 1.4`_). The hand-off top is ``wdec_top``, with its views in
``build/wdec_top/views/`` from ``make views``, and the eight-lane top ``wdec_top8`` keeps its
views in ``build/wdec_top8/views/``.

What 1.4 changes
~~~~~~~~~~~~~~~~

* In 1.3 the lane fed each SRAM's clock buffer from the input net of the nearest leaf buffer of
  the tree. For one SRAM that net lay two levels from the root, ahead of clock gates, so it was
  clocked 35 ps before the lane's earliest flip-flop. The others had a BUFx4f into their 25 fF
  clock pin, which took 53 to 55 ps, and came up to 28 ps after the latest flip-flop. The lane's
  timing view carries the latest SRAM as its ``max_clock_tree_path``, and each top balances its
  own registers to it, so the tops' registers came last in the block.
* Each SRAM clock buffer is now a BUFx12f, fed from the input net of the nearest leaf buffer that
  clocks flip-flops, behind no clock gate, and whose input the clock reaches within 10 ps of the
  median of all such leaf buffers (``flow/clock_tree.tcl``). The lane's clock pins span 34.6 ps
  at the slow corner in place of 89.9 ps (``runs/clock-1.rst``).
* The lane's placement ECO names no net, because the new lane layout has no V0.M1.AUX.3 marker.
* The RTL, testbench, constraints and the tops' flow settings are those of 1.3.

Figures
~~~~~~~

The figures come from the sign-off run release-7 of commit 1d84998 (``runs/release-7.rst``), and
the flat ones from run clock-1 on layouts with the same sha256.

==============================================  ==================  ==================
Figure                                          1.4 top             1.4 eight-lane top
==============================================  ==================  ==================
Setup / hold, sign-off                          +34.8 / -1.2 ps     +0.4 / +2.2 ps
Flat setup / hold, func                         +22.1 / +6.2 ps     +5.1 / +6.2 ps
Flat ``clk`` insertion / skew                   492.4 / 65.4 ps     551.5 / 57.7 ps
Static IR drop, top                             1.86%               1.84%
Power at the workload (E)                       244.0 mW            not read
Cell area                                       5,243.8 um2         not read
Throughput, workload                            101.5%              not read
==============================================  ==================  ==================

The lane signs off at +28.5 ps setup and +8.8 ps hold with 37.83 mW, and its clock skew in
sign-off is 28.4 ps.

Open in 1.4
~~~~~~~~~~~

* The top's sign-off misses hold at the fast corner by 1.2 ps, in both modes, on three scan hops
  from the first merge stage into the input skid buffer
  (``u_merge.g_column[0].u_stage.out_data[192]`` to ``u_in_skid.head_data[342]``, 1.7 ps in
  all), where the flow's own extraction gave every hold end at least 6.2 ps. Commit 78ce398, after
  the release, repairs the top's hold once more on the extracted wires to 9 ps in the placement
  ECO stage. A sign-off run of its slack and corners checks alone (run top-eco-1) still found
  hold 0.3 ps short at the fast corner on two scan hops of the same kind
  (``u_merge.g_column[0].u_stage.out_data[340]`` to ``u_in_skid.head_data[63]``, 0.5 ps in all),
  which the flow's extraction reads at 9.1 ps or more. Release 1.5 finds the cause and raises the
  margin to 15 ps (``runs/top-eco-2.rst``).
* The eight-lane top's sign-off was still in its DRC check when the session that ran it ended,
  so it is not signed off. Every other check passed, with setup +0.4 ps and hold +2.2 ps.
* The top's record row was written by release-7's failing sign-off, and the eight-lane top's rows
  are still release-6's, from the layout of release 1.3. Neither was compared in a ``--release``
  run of the 1.4 layouts. The lane's row was written by release-7 and compared, and passed.
* The items of 1.3, 1.2, 1.1 and 1.0 below hold, except the flat timing misses of 1.3, which
  1.4 mends.
* Release 1.5 repairs the top's hold, and its run release-8 signs off the eight-lane top of 1.4,
  whose layout it rebuilt with the same sha256, and writes every level's record rows.

Sign-off of 1.4
~~~~~~~~~~~~~~~

The sign-off run release-7 ran ``make signoff THREADS=6 SIGNOFF_CORES=7 SIGNOFF_ARGS=--record``
in a clean clone of commit 1d84998 beside the locked limits, with an empty build folder and an
empty ``HOME`` (``runs/release-7.rst``). It built all three levels, found no V0.M1.AUX.3 marker in
any whole GDS, and signed them off, writing their rows of ``runs/signoff.csv``::

    SIGNOFF PASS wdec_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL wdec_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The eight-lane top's sign-off was still in its DRC check, with every other check passed, when
the session that ran it ended, and the project's checks did not run. The flat timing check passed
at both tops on layouts with the same sha256 (run clock-1).
``signoff run signoff/wdec_lane.toml --release`` on the same build then compared the lane's row
and passed (SIGNOFF PASS wdec_lane: 29 passed, record 25 of 25).

Release 1.3
-----------

Release 1.3 mends two decode faults that gave wrong weights with no error, and lays out every
level anew from ``rtl/``, which now holds the reset fix of release 1.1. Release 1.3 of WDEC is
commit fc13f5a, tagged ``v1.3``. It is not signed off, because the project's flat timing check
fails at both tops (see `Open in 1.3`_). The hand-off top is ``wdec_top`` again, with its
views in ``build/wdec_top/views/`` from ``make views``, and the eight-lane top ``wdec_top8``
keeps its views in ``build/wdec_top8/views/``.

What 1.3 changes
~~~~~~~~~~~~~~~~

* The LENGTH_MISMATCH fault, open in 1.0 to 1.2 and fixed in 1.3. A Huffman chunk whose 1,024th
  codeword ended far below its LENGTH let the exponent fetch run on after its last word, and the
  next header in its slot moved the end of that walk, so the next chunk could start from a
  partly captured buffer. Its words were wrong, and a chunk that was then dropped for
  LATE_TLAST could already have delivered words. The fetch holds each walk's LENGTH and mode
  from its start.
* The table-load fault, open in 1.0 to 1.2 and fixed in 1.3. A header that transferred at the
  port before a ``TABLE_LOAD`` write, but still waited in the input buffer behind a beat without
  a beat credit, took the new table. The dispatcher injects the TABLE beat only after the beats
  that stood in the input buffer when the load reached ``clk`` (*WDEC interface*, section
  Commands).
* The testbench's tables run goes on with the reload sequence and its errors run with the
  mismatch sequence. Both fail on 1.2's RTL and pass on 1.3's, and a word that leaves before
  its chunk's last beat now fails the bench (``runs/verif-6.rst``).
* The reset fix of 1.1 is part of ``rtl/`` and ``tb/``. The top is synthesized and laid out from
  them, so its quiet count and data reset are scan flip-flops in its chains (RF-6 no longer
  applies). The ECO's files stay in the tree outside the build and CI, and run at commit
  c8ad5b6.
* Rule V0.M1.AUX.3 is read over the whole GDS of every level in ``make signoff``. The
  placement ECO stage can route a net again in place, which clears the new lane layout's one
  marker.
* The eight-lane top's routed repair prices every net exactly.
* The documents state that every header is sent with a credit, the reset cycle figures for
  either lane count, the edge at which an access completes after ``presetn``, and the order of a
  table load and headers at the ports.

Figures
~~~~~~~

The figures come from the sign-off run release-6 of commit fc13f5a (``runs/release-6.rst``).

==============================================  ==================  ==================
Figure                                          1.3 top             1.3 eight-lane top
==============================================  ==================  ==================
Setup / hold, sign-off                          +40.8 / +2.9 ps     +13.2 / +5.4 ps
Flat setup / hold, func                         +1.2 / +6.1 ps      -16.8 / +6.1 ps
Flat ``clk`` insertion / skew                   522.4 / 102.2 ps    578.5 / 107.5 ps
Static IR drop, top                             1.86%               1.84%
Power at the workload (E)                       243.9 mW            333.5 mW
Cell area                                       5,222.2 um2         7,556.6 um2
Throughput, workload                            101.5%              101.39%
==============================================  ==================  ==================

The lane signs off at +42.5 ps setup and +8.0 ps hold with 37.80 mW.

Open in 1.3
~~~~~~~~~~~

* The project's flat timing check fails at both tops. The whole block's ``clk`` skew at the
  slow corner is 102.2 ps at the top and 107.5 ps at the eight-lane top, against 100 ps. The lane
  clocks its SRAMs from tree nets one or two levels from the root, about 90 ps before its last
  registers, and the tops' own registers are clocked last. At the eight-lane top, three outputs
  miss their budget counted from the block's mean clock arrival, ``scan_out[42]`` by 16.8 ps,
  ``scan_out[31]`` by 4.1 ps and ``s_axis_credit`` by 3.6 ps. Both misses are on
  ``signoff/pending``.
* The record rows of the two tops were written by release-6 but not compared in a ``--release``
  run. The lane's was, and passed.
* Hold at the top's fast corner is met by 2.9 ps in sign-off.
* ECO 1's files stay in the tree for commit c8ad5b6. Its configuration holds the change bounds
  set from its patch before its first layout (234 cells added, 770 nets rerouted), which its
  released layout misses (269 and 832).
* The items of 1.2, 1.1 and 1.0 below hold unless this section changes them. RF-6 no longer
  applies, and the top's V0.M1.AUX.3 read covers the whole GDS of every level.

Sign-off of 1.3
~~~~~~~~~~~~~~~

The sign-off run release-6 ran ``make signoff THREADS=6 SIGNOFF_CORES=7 SIGNOFF_ARGS=--record``
in a clean clone of commit fc13f5a beside the locked limits, with an empty build folder and an
empty ``HOME`` (``runs/release-6.rst``). It built all three levels, found no V0.M1.AUX.3 marker in
any whole GDS, signed them off and wrote their rows of ``runs/signoff.csv``, and ended with
status 2 after 161.7 minutes because of the flat timing check::

    SIGNOFF PASS wdec_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS wdec_top8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks passed 13 of 14 on the lane and the top, and 8 of 9 on the eight-lane top.
The sign-off command does not take ``--release`` with ``--record``. ``signoff run
signoff/wdec_lane.toml --release`` on the same build then compared the lane's row and passed
(SIGNOFF PASS wdec_lane: 29 passed).

Release 1.2
-----------

Release 1.2 adds the eight-lane top ``wdec_top8``, with 40 SRAM macros and 32 weights a cycle,
beside the six-lane top and its ECO, which stay as released. Release 1.2 of WDEC is commit
c8ad5b6, tagged ``v1.2``. The eight-lane top's views are built by ``make top8-views`` in
``build/wdec_top8/views/``, and *WDEC integration*, section Eight-lane top, describes them.

What 1.2 adds
~~~~~~~~~~~~~

* The eight-lane top is built from a copy of ``rtl/`` and ``tb/`` with the 1.1 patches and
  ``top8/test.patch``, with ``NUM_LANES`` set to 8 and the top renamed (``make top8-src``). The
  lane's RTL does not follow ``NUM_LANES`` (``make top8-lane-rtl``), and the released lane's
  layout and views are its macro. Being synthesized whole, the 1.1 fix's registers join the scan
  chains, so RF-6 does not apply to it.
* Its floorplan has four columns of lanes about a 56.16 um spine, on a die of 680.83 x 267.84 um
  (2.54:1, 182,354 um2), with the APB logic held at the spine's centre and its own bump map of 14
  columns (*WDEC specification*, section Eight-lane top; *WDEC design review*, rows DR-13 to
  DR-15 and ER-1 to ER-12).
* The eight-lane bench holds each port-bound run to a bound derived from its chunks' beats
  (*WDEC specification*, section Port bound at eight lanes). Raw chunks are bounded at 96.97%.
* ``make signoff`` builds and signs off all four configurations, the tops one after another,
  and runs the project's checks on each top (``make checks-top8`` for the eight-lane top). CI
  also runs the eight-lane top's lock, design and bench checks.
* Each ECO route round now passes only on its expected end, the held nets alone left bare, and
  fails on a crash, a deadline or another unrouted net (``runs/eco1-3.rst``). The ECO's layout is
  unchanged.

Figures
~~~~~~~

The eight-lane top's figures come from the release run release-5, on the layout of top8-route-1
(``runs/release-5.rst``). The six-lane figures are release-4's, whose layouts release-5 rebuilt
with the same sha256.

==============================================  ==================  ==================
Figure                                          1.1 top (ECO 1)     1.2 eight-lane top
==============================================  ==================  ==================
Lanes, SRAM macros, weights a cycle             6, 30, 24           8, 40, 32
Setup / hold, sign-off                          +31.6 / +3.4 ps     +51.6 / +4.6 ps
Flat ``clk`` insertion / skew                   493.3 / 83.0 ps     565.7 / 75.7 ps
Static IR drop, top                             1.87%               1.85%
Power at the workload (E)                       246.1 mW            335.9 mW
Die                                             654.91 x 261.36 um  680.83 x 267.84 um
Throughput, workload                            101.5%              101.39%
==============================================  ==================  ==================

Open in 1.2
~~~~~~~~~~~

* Two decode faults, which 1.1 and 1.0 have too, are fixed in 1.3: a LENGTH_MISMATCH chunk can
  corrupt the next chunk of its slot, and a header sent before a ``TABLE_LOAD`` write can take
  the new table.
* The dispatcher is not at the spine's west end, as the plan puts it. The three kinds of region
  that held it there failed at the clock tree or at the global route, and it is placed by timing
  in the second column's stretch (ER-5).
* The eight-lane bench's throughput window leaves out two chunks per lane at each end, where the
  six-lane bench leaves out one. With one, the raw run and the uniform 7-bit run fall below their
  bounds (94.12% and 97.34%).
* Hold at the fast corner is met by 4.6 ps in sign-off, and the flat functional setup by 4.6 ps
  on a scan output's functional budget.
* The merge stage of the second column stands just inside the third column, and the full global
  route after the repair leaves 73 gcell edges over the capacity held back for the detailed
  router, which clears them (``runs/top8-route-1.rst``).
* The items of 1.1 and 1.0 below hold for the six-lane tops. For the eight-lane top they hold as
  well, except RF-6.

Sign-off of 1.2
~~~~~~~~~~~~~~~

The release run release-5 ran ``make signoff THREADS=6 SIGNOFF_CORES=7 SIGNOFF_ARGS=--release``
in a clean clone of commit c8ad5b6 beside the locked limits, with an empty build folder and an
empty ``HOME`` (``runs/release-5.rst``). It rebuilt the lane, the released top and the ECO's top
with release-4's sha256 and the eight-lane top with top8-route-1's, signed off all four in 224.7
minutes, and passed the project's checks on the three tops (14 of 14, 8 of 8 on the ECO's top
and 9 of 9 on the eight-lane top). The machine's used memory peaked at 26.6 GB of 47 GB::

    SIGNOFF PASS wdec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS wdec_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS wdec_top8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1
-----------

Release 1.1 of WDEC is commit 40fc103, tagged ``v1.1``. It is release 1.0 with ECO 1, a
functional ECO of the routed top that keeps each command's data stable across a reset of one
clock domain alone. From 1.1 on, the hand-off top is the ECO's top, whose views
``make eco1-views`` builds in ``build/wdec_top_eco1/views/``. The lane and ``rtl/`` are as in
1.0. The RTL change is ``eco/rtl.patch`` and the test change ``eco/test.patch``, which make
applies to a copy of ``rtl/`` and ``tb/``.

What 1.1 changes
~~~~~~~~~~~~~~~~

* The fault, open in 1.0 and fixed in 1.1. In 1.0 a reset of ``clk`` alone while a command's
  acknowledge is up can let the ``clk`` side load the snapshot bank again while the ``pclk``
  side copies it, and a reset of ``pclk`` alone resets ``TABLE_INDEX``, the staging area and
  the clear mask at the edge at which the request falls, while the ``clk`` side may still take
  them. 1.1 takes no command for 64 ``clk`` cycles after a ``clk`` reset, and resets the command
  data one ``pclk`` edge after the load and clear requests have fallen (*WDEC interface*,
  section Commands across a reset, and *WDEC design review*, rows RF-1 to RF-9). The
  testbench's ``handshake`` run fails on 1.0 on its data-stability assertions and passes on
  1.1 (``runs/eco1-fault-1.rst``).
* The ECO's layout: 269 cells added (the patch's 191, five fanout buffers and 73 buffers at
  released drivers), 206 removed, none moved or resized, and 832 nets rerouted. The
  released top's pins, pin order, outline, ports, placement and clock tree are kept apart from
  the patched cells (``runs/eco1-2.rst``). The new registers join no scan chain.
* The ECO misses the change bounds that were set from its patch before its first layout run,
  at most 234 cells added and 770 nets rerouted. They were raised to 329 and 920 after that
  layout, and the goals check of 1.1 and 1.2 passed against the raised bounds only.
* The testbench checks the outcomes that *WDEC interface* states where two requests meet
  (``runs/verif-3.rst``).
* The SDC views are written from the final layout with every reference pin named, and each is
  read alone on the other views (``runs/handoff-1.rst``).
* ``make signoff`` stops without ``checks.mk``, signs off the ECO's top after the released one
  and runs the project's checks on both tops.
* The power figures are stated as sign-off counts them, with each SRAM at 6.09 mW.

Sign-off
~~~~~~~~

The release run release-4 ran ``make signoff THREADS=6 SIGNOFF_CORES=7 SIGNOFF_ARGS=--release``
in a clean clone of commit 8ee1637 beside the locked limits, with an empty build folder
(``runs/release-4.rst``). It rebuilt the lane and the released top with the same sha256 as
release-1, and the ECO's top with the same sha256 as in eco1-2, signed off all three, and passed
the project's checks on both tops (14 of 14, and 8 of 8 on the ECO's top)::

    SIGNOFF PASS wdec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS wdec_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's record row, which the record check of release-4 and release-5 compared, was written
by the sign-off of the eco1-2 layout with a 0.4 um release margin, which failed its goals, and not
by a run on the released layout (0.2 um margin). The two layouts' figures lie within the check's
2%, which is why it passed.

Commit 8ee1637 differs from 40fc103 in records, in ``make signoff``, which now signs off the two
tops one after the other (commit 06707b4), in ``make views``, which also builds the ECO's views
(commit c39f191), and in one testbench check of the ECO's test patch (``runs/verif-4.rst``).
The first release run, release-2 of 40fc103, signed off the lane and the ECO's top, while the
released top's sign-off was killed for lack of memory beside the ECO's (``runs/release-2.rst``).
release-3 of commit c1839b4 passed as release-4 did (``runs/release-3.rst``).

=============================================  ==================  ==================
Figure, sign-off                               1.0 top             1.1 top (ECO 1)
=============================================  ==================  ==================
Setup, func, slow / fast corner                +32.5 / +218.4 ps   +31.6 / +217.4 ps
Hold, func, slow / fast corner                 +25.8 / +3.4 ps     +26.4 / +3.4 ps
Static IR drop                                 1.87%               1.87%
DRC (sampled windows) and V0.M1.AUX.3          clean, 0 markers    clean, 0 markers
Power at the workload (E)                      246.0 mW            246.1 mW
Cell area                                      5,428.6 um2         5,436.8 um2
Cells added / removed / moved                  (none)              269 / 206 / 0
=============================================  ==================  ==================

Open in 1.1
~~~~~~~~~~~

Nothing is on the pending list. The items of 1.0 below still hold for the ECO's top, with its
own figures. New in 1.1:

* The mutants check of the ECO's top in release-2 and release-3 left a survivor in the quiet
  count (mutant 110, which ends the quiet period after about 32 cycles). The records of 1.1 did
  not list it at first. The handshake run checks the quiet period's lower bound since commit
  8ee1637 and catches it, and the ECO's top keeps the released top's one survivor
  (``runs/verif-4.rst``).
* The ECO's new registers (the quiet count and the data reset) are outside the scan chains, so
  the gating of command starts by the quiet count is not tested by scan.
* The reset-skew case of the design review (RF-3) is covered by the fix and by the review's own
  model, not by the testbench, which has no reset skew.
* A ``presetn`` during a reload of a table index that is already valid leaves the outcome
  unknown to software, which loads the table again (RF-5).
* Metastability itself is not simulated. The handshake assertions model the window in which a
  sampling flop could take the data, at the specified clock ratio only.
* Each route round of the ECO ends with the layout tool's own end-of-run checks failing,
  because the held nets are written without wires. In 1.1 any failure of a round was taken as
  that one, so a crash or a deadline would have passed. From 1.2 a round passes only on that
  end, the held nets alone left bare, and the ECO's layout is unchanged (``runs/eco1-3.rst``).

Release 1.0
-----------

Release 1.0 of WDEC is commit e26d0d4, tagged ``v1.0``. It is the six-lane top
``wdec_top`` with its lane partition ``wdec_lane``, built on ASAP7 with the approved cell
list at 1.1 GHz, and signed off at both levels by the sign-off command with ``--release``.
The release run release-1 is described in ``runs/release-1.rst``.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

* The RTL in ``rtl/`` (frozen at commit 4e85b8e), the testbench in ``tb/`` and the
  reference model in ``model/``.
* The constraints of both modes in ``constraints/``, the layout flow in ``flow/`` and
  the Makefile, which rebuild both levels from the RTL to GDS and to the hand-off views
  (``make views``). The tool-specific parts are in ``tools/``.
* The sign-off configurations in ``signoff/`` and the project's own checks
  (``checks.mk``, ``scripts/``).
* The documents: *WDEC specification*, *WDEC interface*, *WDEC integration* and *WDEC
  design review*.

The views themselves are build products. release-1 built them from a clean clone of the
release commit with ``make views THREADS=6 RUN=release-1``. The sha256 sums of its
layouts are:

==================================  ==================================================================
File                                sha256
==================================  ==================================================================
``wdec_lane/final/wdec_lane.def``   c305c8fc69d631bfb1eec6396d51975a263f7d720d78d6a3944232bae399cd3d
``wdec_lane/final/wdec_lane.gds``   ecf164d79a3ae4c275f02da79973f5a70cc6e04b561117b0d39e895f89415a0a
``wdec_top/final/wdec_top.def``     c0aa994c45beb80d7ae348a1eaeb28ce7665ab45ce825735d0f07fb3b89301f3
``wdec_top/final/wdec_top.gds``     9ebd783a6556e8bc8d4eb8871a1ba6c3448e3d1f559184c4590bb7f54c9b3171
==================================  ==================================================================

Sign-off
~~~~~~~~

Both levels passed every check of the sign-off command with ``--release``, and the project's
13 checks passed on the same layouts::

    SIGNOFF PASS wdec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks: 13 passed, 0 failed

===========================================  ==========================  ====================
Figure                                       release-1                   Limit
===========================================  ==========================  ====================
Throughput at the workload                   101.5%                      at least 99.5%
Lane setup / hold, func (E)                  +49.3 / +7.1 ps             0 ps
Top setup / hold, func (E)                   +32.5 / +3.4 ps             0 ps
Flat setup / hold, func (E)                  +25.0 / +6.1 ps             0 ps
``clk`` insertion and skew, slow corner      493.3 ps and 83.0 ps        595 ps and 100 ps
Power at the workload, lane / top (E)        38.1 / 246.0 mW             none set
Static IR drop, lane / top / sum (E)         0.69% / 1.87% / 2.55%       1.0% / 2.0% / 3%
Hold-fix share of cell area, lane / top      2.68% / 6.40%               under 10%
SLVT share of instances, lane / top          1.35% / 2.67%               at most 35%
Banned cells                                 0                           none
===========================================  ==========================  ====================

Figures marked (E) are estimates, for the reasons below. An earlier sign-off of the top,
top-full-7, gave 245.1 mW before the top's final repair.

Open and estimated
~~~~~~~~~~~~~~~~~~

Nothing is on the pending list, and no check was waived. These items are estimated, thin or
not covered:

* Timing through the SRAMs rests on their typical-only timing view, used at every corner with a
  10% derate.
* The top is signed off on the lane's abstracts. The project's flat timing check reads the
  lanes' netlists and parasitics, but sign-off did not time the block flat.
* Power and IR drop count each of the 30 SRAMs at 6.09 mW, the 3.09 mW of its Liberty view
  at the workload and the 3 mW that the limits add. The power-only run handoff-power-lane
  on the release's lane layout gave the same 38.07 mW, of which the five SRAMs take
  30.46 mW.
* Hold at the top's fast corner is met by 3.4 ps in sign-off, and the top's IR drop uses 1.87%
  of its 2.0% share.
* The sign-off DRC samples its windows. Rule V0.M1.AUX.3 was run over both whole GDS files by
  hand on these layouts (signoff-3) and found no marker.
* There are no capture-mode constraints, so ``scan_en`` is timed in the shift mode only and
  capture must run at the shift rate.
* The SDC views of this release need the sign-off command's SDC helper at
  ``/opt/signoff/sdc.tcl``. ``make views`` now writes them with every reference pin named,
  so views built after the release need no other file (run record handoff-1).
* The mutant checks pass their bars with survivors (three at the lane, one at the top), and one
  lane mutant is caught only through the lane's buffer allocation and credit timing.

*WDEC integration* gives the views, the pin map, the budgets and the clock, reset, scan and
power figures that the chip needs.
