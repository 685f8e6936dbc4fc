verif-5: the eight-lane bench and its throughput bounds
========================================================

The 1.1 testbench (``tb/`` with the ECO's test patch) was run at eight lanes on the copy that
``make top8-src`` builds. Two runs failed, and the raw and uniform 7-bit figures fell short of what
the port allows. All changes are in ``top8/test.patch``. ``rtl/``, ``tb/`` and the six-lane bench are
unchanged.

Runs that failed at eight lanes
-------------------------------

The tables run sent its two open chunks on TIDs ``LANES + 0`` and ``LANES + 1``, which are TIDs 8
and 9 at eight lanes and do not exist, so the run hung until its watchdog::

    fail run/test=tables: BENCH FAIL cycle 60001: watchdog: 60000 cycles passed in run tables

The open chunks now take the last two TIDs and the others share the rest, which is the six-lane
assignment at six lanes.

The backpressure run's snapshot check expected ``WORDS_OUT`` to hold the words that transferred by
cycle ``t - 6`` and ``CHUNKS_DONE`` the completions by ``t - 7``. Both events travel west through one
return stage per column, so at four columns each takes a cycle more::

    fail run/test=backpressure: BENCH FAIL cycle 8827: snapshot 3 among the credit returns: WORDS_OUT
    1656, CHUNKS_DONE 49, CHUNKS_DROPPED 277 fit no single cycle from 8671 to 8761

The check now uses ``t - 3 - N / 2`` and ``t - 4 - N / 2``. With only this change and the former
driver, the backpressure run passes at eight lanes.

Throughput shortfall
--------------------

The raw run's window showed no lane credit stall. Probes on the dispatcher (a scratch copy of the
bench, not kept) found 94.0% of the window taking beats, 3.5% with the input empty because the
source had spent all 16 credits, and 2.5% with a header waiting for the slot pick. The output
alternated between 0.865 and 0.941 words a cycle. The bench's driver gave each of its eight open
packets an eighth of the port, so a chunk took ``8 x (17 + E)`` cycles to arrive, 264 for a raw
chunk and 248 for uniform 7-bit codes. A lane's next chunk must arrive within its 256-cycle decode,
less about 20 cycles from a completion to the next header for that lane, so every lane idled on
every chunk.

The driver now sends a waiting header first, unless a header transferred in the cycle before, and
otherwise the open packet with the oldest header. Each packet that takes a slot sends at most one
beat in ``(12 + N) / 4 + 1`` cycles. The probes measured the beat-credit loop at ``14 + 2c`` cycles for
a payload beat in column ``c``, 20 at the farthest column, so four buffers take one beat in 5 cycles.
In scratch raw runs of 16 chunks per lane with the former window, a pace of 5 lost 13.8% of the
window to lane credit stalls (83.84%). A pace of 6 lost none (95.93%), and the output settled at 792
cycles for 768 words, which is the bound.

The bound of each measured run is derived in the specification (section Port bound at eight lanes)
and replaces the 90%-of-port exemption. The window now leaves out a round of credits (two chunks
per lane) at each end, because at eight lanes the 16 chunks of the first round take more beats than
the port carries while the lanes decode their first chunk. Each measured run sends two chunks per
lane more, so that the window keeps its length. The raw run's final lines::

    raw_throughput_pct: 768 words over cycles 1022 to 1808, ideal 768.0 cycles, measured 786
    raw_throughput_pct: input port busy 99.5%, a beat waiting on s_axis_tready 0.0% of the window
    raw_throughput_pct: 97.71% against a bound of 96.97%, 792.0 beats for 768.0 cycles of decode

The raw figure lies above its bound because the lanes enter the window with chunks already captured.

Results
-------

Each column is a sign-off run ``--only lock,design,bench`` with 4 threads in a working clone. The
trial is ``b8_base`` on 102960e, the lane fixes ``b8_a`` on 5efc7c9, the driver ``b8_b`` on 9987a56
and the bounds ``b8`` on fded00c. The first three use the former window and exemption.

================  ===============  ===============  ===============  ==============================
Run               Trial            Lane fixes       Driver           Bounds (figure / bound)
================  ===============  ===============  ===============  ==============================
workload          101.47           101.47           101.36           101.39 / 99.5
uniform 3-bit     100.00           100.00           100.00           100.00 / 99.5
uniform 5-bit     99.61            99.61            99.74            100.00 / 99.5
uniform 7-bit     95.05            95.05            97.34            100.00 / 99.5
escapes           130.21           130.21           129.71           130.56 / 99.5
raw               91.43            91.43            94.12            97.71 / 96.97
sizes             99.71            99.71            99.81            99.81 / 99.5
Bench items       14 of 16         16 of 16         16 of 16         16 of 16
Run time          15.1 s           20.9 s           21.7 s           22.0 s
================  ===============  ===============  ===============  ==============================

Coverage and mutants of ``wdec_top8`` (``--only coverage,mutants``, run ``cm8`` on fded00c) passed
with 100% of lines (1,269) and branches (404), 30 of 30 mutants caught in the whole draw (3 proved
equivalent) and 20 of 20 in the control draw (1 proved equivalent), in 88 s and 714 s. No mutant
survived, so no test was added for one.

``make top8-lane-rtl`` on 7cec131 elaborated wdec_lane from both folders into identical references, with only
``wdec_pkg.sv`` differing in text::

    top8-lane-rtl: NUM_LANES = 6 in rtl, NUM_LANES = 8 in /var/cache/wdec/h-bench/wdec_top8/src/rtl
    top8-lane-rtl: lane files that differ in text: wdec_pkg.sv
    top8-lane-rtl: PASS, wdec_lane elaborates identically from both folders (11502 wires)

The three added CI commands (``top8-src``, the sign-off run ``ci_top8`` and ``top8-lane-rtl``) took
73 s on 4 threads from an empty copy. ``make ci THREADS=4`` in a clean clone of 7bb1c35 passed in
1,398 s, where the eight-lane bench took 66 s. The README's 910 s was measured on 6 threads, so CI
stays near 16 minutes there.

Checks seen to fail
-------------------

The final bench with the former driver (sign-off run ``b8_old_driver``) failed two runs on their
bounds::

    BENCH FAIL cycle 2484: raw_throughput_pct: throughput 88.89% is under its bound of 96.97%
    BENCH FAIL cycle 5795: uniform5_throughput_pct: throughput 99.35% is under its bound of 99.50%

The same bench in the simulator also failed uniform 7-bit at 90.57%. ``make top8-lane-rtl`` failed on
two faulty copies. With ``raw_part == 3'd7`` in ``wdec_lane_capture.sv`` written as
``3'(NUM_LANES - 1)`` in both folders, the text matched but the elaborations differed::

    top8-lane-rtl: lane files that differ in text: wdec_pkg.sv
    top8-lane-rtl: FAIL, wdec_lane elaborates differently from the two folders (ref.v)

With the edit in the copy alone, the elaborations matched (7 at eight lanes) and the text check
failed::

    top8-lane-rtl: lane files that differ in text: wdec_pkg.sv wdec_lane_capture.sv
    top8-lane-rtl: FAIL, only wdec_pkg.sv may differ

Other runs
----------

The patched bench was also built at six lanes (``scripts/top8_copy.py --lanes 6``) and run in the
simulator. All 12 runs passed, with raw at 100.00%, uniform 7-bit at 100.00% and the workload at
101.37%. At eight lanes, bench seeds 2 to 4 gave the workload 101.45% to 101.65%, sizes 99.71% to
99.90%, raw 97.71% and every uniform figure 100.00%. ``make sim SEED=N`` did not reach the bench's
own seed before this change. The simulate macro now passes ``+seed`` as well.

Not checked
-----------

The gate-level runs of the eight-lane bench (gatesim) were not made, because the derivative has no
netlist yet. Mutants ran with the default draw only. ``runs/runs.csv`` holds layout figures and
has no columns for bench figures, so this record adds no rows to it.

Nothing in the RTL was found to be at fault. Two properties matter for any eight-lane source. The
word and completion counts reach the snapshot bank one cycle later for each column. At four
columns a lane's four beat buffers take one beat in 5 cycles at the farthest column, below the one
in 4 that its SRAM writes allow, and a faster packet holds ``s_axis_tready`` low for every TID.
