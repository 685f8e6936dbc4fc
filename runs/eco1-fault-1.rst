eco1-fault-1: commands cut by a reset of one domain
===================================================

The command crossings of release 1.0 rely on the request data and the snapshot bank being held from
the acknowledge until the request falls. A reset of one domain alone breaks that hold. After
``rst_n`` alone the ``clk`` domain takes a request that is still up as soon as it leaves reset, so it
can load the snapshot bank again between the ``pclk`` edge that took a short acknowledge and the copy
edge two cycles later. After ``presetn`` alone, ``TABLE_INDEX``, the staging area and the clear mask
reset at the same ``pclk`` edge as the request falls, while the ``clk`` synchronizer still holds the
request. The sign-off crossings check does not judge data stability, so ``eco/test.patch`` adds
assertions for it and a directed bench run. *WDEC interface*, section Commands across a reset, gives
the intended behaviour, and ``eco/rtl.patch`` carries the fix.

The test patch changes ``rtl/`` and ``tb/`` only, and applies with ``patch -p1`` both to the 1.0 RTL
and after ``eco/rtl.patch``. A design description that runs it must list
``rtl/wdec_handshake_check.sv`` among its files and add ``+test=handshake``, the bench's twelfth run.

Assertions
----------

``rtl/wdec_handshake_check.sv`` holds four concurrent assertions and no state, and one instance sits
at the end of ``wdec_control``. Let ``e`` be the last ``clk`` edge that samples a request high. A
metastable first synchronizer stage may keep the old value at ``e + 1``, so the second stage holds
the request until ``e + 2`` and the responder starts at ``e + 3`` at the latest. That edge takes
``TABLE_INDEX`` and the clear mask. A table injection asked for in the next cycle loads the staging
area into the dispatcher's data register at ``e + 5``. The simulation itself reads one edge earlier
in each case.

=================  =====  =====================================================================
Assertion          Clock  Must not change
=================  =====  =====================================================================
a_snapshot_bank    pclk   the bank at the two edges after one that samples the snapshot request
                          and acknowledge both 1, while the request stays 1 (the second is the
                          copy edge)
a_table_index      clk    ``TABLE_INDEX`` at an edge with the load request high at one of the
                          three edges before
a_stage            clk    staging bits ``[507:0]`` at an edge with the load request high at one
                          of the five edges before
a_clear_mask       clk    the clear mask at an edge with the clear request high at one of the
                          three edges before
=================  =====  =====================================================================

The data may change together with the rise of a request, as the clear mask does.

Directed run
------------

``+test=handshake`` stages a Huffman table with ``TABLE_INDEX`` 9 and then cuts each command with
``rst_n`` held for 16 ``clk`` cycles, starting 0 to 15 ``clk`` cycles after the command write, so
that the acknowledge is not yet up, up and missed, or taken in ``pclk``. Before each snapshot the
counts are made non-zero (a table load, a raw chunk and a bad header). Each command is then cut by
``presetn`` held for 4 ``pclk`` cycles, with its first edge at each of the three ``pclk`` edges of
the request (tables 10 to 12, clear mask ``BAD_TAG``). The run checks at the ports:

- the snapshot holds the counts from before ``rst_n`` or all zeros from after it, nothing mixed
- ``TABLE_VALID`` after a load cut by ``rst_n`` is 0 or only bit 9, and the sweep reaches both
  outcomes of both commands
- ``ERROR`` after a clear cut by ``rst_n`` holds only ``BAD_MODE``, raised as the reset ends and
  outside the clear mask
- the busy bit reads 0 after the 12th ``pclk`` edge since ``rst_n`` rose
- every busy bit reads 0 in a ``STATUS`` read that waits for ``apb_pready`` after ``presetn``
- after ``presetn``, ``TABLE_INDEX`` reads 0 and a table load wrote nothing or the whole table (a
  chunk decodes with it)
- after ``presetn``, the snapshot copies read 0 and the next snapshot matches the bench's counts
- after ``presetn``, ``ERROR`` shows the clear acted or not, and bits outside its mask kept

Commands
--------

Both copies of the repository hold the 1.0 RTL, ``eco/test.patch`` and a design description with
the new file and run. The fixed copy also has ``eco/rtl.patch`` applied first, in the version whose
data reset waits for the load and clear requests to fall. In each copy this was run:
``signoff run signoff/wdec_top.toml --only design,bench -j 3``. In the fixed copy it was followed by
``--only coverage``, and by ``make sim TEST=handshake SEED=1 THREADS=2`` for the simulator. The trace
comes from a manual simulator run of the same test on the 1.0 copy, with a VCD of the control block
that a scratch dump module outside the project wrote.

Release 1.0
-----------

The bench check fails in two runs. The existing resets run already cuts table loads with
``presetn``::

    FAIL  bench        14 of 16 items passed, 65 s
            fail run/test=resets: %Error: wdec_handshake_check.sv:35: Assertion failed in
            wdec_tb.dut.u_control.u_handshake_check.a_table_index: TABLE_INDEX changed while the
            clk side could take it
            fail run/test=handshake: %Error: wdec_handshake_check.sv:25: Assertion failed in
            wdec_tb.dut.u_control.u_handshake_check.a_snapshot_bank: snapshot bank changed while
            the pclk side could copy it

A run stops at its first failed assertion. The handshake run was repeated from the sign-off command
line with ``+verilator+error+limit+100`` to list all of them. The forward assertion fails for the
resets 9 and 10 ``clk`` cycles after the ``SNAPSHOT`` write, and the reverse ones at each ``presetn``::

    [8052000] %Error: wdec_handshake_check.sv:25: ... a_snapshot_bank: snapshot bank changed while the pclk side could copy it
    [8842000] %Error: wdec_handshake_check.sv:25: ... a_snapshot_bank: snapshot bank changed while the pclk side could copy it
    [23033000] %Error: wdec_handshake_check.sv:35: ... a_table_index: TABLE_INDEX changed while the clk side could take it
    [23033000] %Error: wdec_handshake_check.sv:41: ... a_stage: staging area changed while the clk side could inject it
    [24062000] and [25102000]: a_table_index and a_stage again
    [27032000] %Error: wdec_handshake_check.sv:46: ... a_clear_mask: clear mask changed while the clk side could take it
    [27252000] and [27482000]: a_clear_mask again

Every port check passed on 1.0. Each wrong outcome there is one that the specification allows when the
acknowledge falls on the other side of a ``pclk`` edge, which the ports cannot tell apart. In the
trace of the reset 9 cycles after the write, the ``pclk`` synchronizer takes the acknowledge at
8031.700 ns, just before the reset ends it. The ``clk`` domain leaves reset, takes the request again
and reloads the bank with the counts since the reset (``bank_tv`` and ``bank_words``, hex) 1.4 ns
before the copy edge at 8051.700 ns::

    time_ns   pclk rst_n clk_rst_n  req req_sync start  ack ack_meta ack_sync done bank_tv bank_words copy_tv copy_words
     8023.015    1     1         1    1       1*    1*    0        0        0    0       0          0       0          0
     8023.925    1     1         1    1        1    0*    0        0        0    0    200*        20*       0          0
     8024.835    1     1         1    1        1     0   1*        0        0    0     200         20       0          0
     8031.569    0    0*        0*    1        1     0    1        0        0    0     200         20       0          0
     8031.700   1*     0         0    1        1     0    1       1*        0    0     200         20       0          0
     8032.115    1     0         0    1       0*     0   0*        1        0    0     200         20       0          0
     8041.700   1*     0         0    1        0     0    0       0*       1*   1*     200         20       0          0
     8046.129    1    1*         0    1        0     0    0        0        1    1     200         20       0          0
     8047.585    0     1        1*    1        0     0    0        0        1    1     200         20       0          0
     8049.405    0     1         1    1       1*    1*    0        0        1    1     200         20       0          0
     8050.315    0     1         1    1        1    0*    0        0        1    1      0*         0*       0          0
     8051.225    0     1         1    1        1     0   1*        0        1    1       0          0       0          0
     8051.700   1*     1         1   0*        1     0    1       1*       0*   0*       0          0       0          0

With ``presetn`` 0 cycles after a ``TABLE_LOAD`` write, ``TABLE_INDEX`` (hex a) and the staging area
reset at 23031.700 ns with the request, while the ``clk`` side still has it synchronized::

    time_ns   pclk presetn  req req_meta req_sync start tbl_valid accept  ack table_index stage0
    23021.700   1*       1   1*        0        0     0         0      0    0           a 3818000
    23022.545    1       1    1       1*        0     0         0      0    0           a 3818000
    23023.455    1       1    1        1       1*    1*         0      0    0           a 3818000
    23024.365    1       1    1        1        1    0*        1*      0    0           a 3818000
    23025.200    1      0*    1        1        1     0         1      0    0           a 3818000
    23025.275    1       0    1        1        1     0         1     1*    0           a 3818000
    23026.185    1       0    1        1        1     0        0*     0*   1*           a 3818000
    23031.700   1*       0   0*        1        1     0         0      0    1          0*     0*
    23032.555    1       0    0       0*        1     0         0      0    1           0      0

Here the load had already finished, so no wrong table was injected. It would have been if the
injection had still been waiting for a free beat buffer at that edge.

With the fix
------------

All 12 runs pass, line and branch coverage stay at 100% (1,269 lines, 404 branches), and the
simulator's run of the new test passes with no error. For the same reset, 9 cycles after the write,
the ``clk`` domain stays quiet, so the copy takes the counts from before the reset::

    time_ns   pclk rst_n clk_rst_n  req req_sync start  ack ack_meta ack_sync done bank_tv bank_words copy_tv copy_words
     8031.569    0    0*        0*    1        1     0    1        0        0    0     200         20       0          0
     8031.700   1*     0         0    1        1     0    1       1*        0    0     200         20       0          0
     8032.115    1     0         0    1       0*     0   0*        1        0    0     200         20       0          0
     8041.700   1*     0         0    1        0     0    0       0*       1*   1*     200         20       0          0
     8046.129    1    1*         0    1        0     0    0        0        1    1     200         20       0          0
     8047.585    0     1        1*    1        0     0    0        0        1    1     200         20       0          0
     8049.405    0     1         1    1       1*     0    0        0        1    1     200         20       0          0
     8051.700   1*     1         1   0*        1     0    0        0       0*   0*     200         20    200*        20*

============================================  ================  ================
Figure                                        release 1.0       with the fix
============================================  ================  ================
Bench runs passing                            10 of 12          12 of 12
Assertion failures in the handshake run       11                0
Snapshots cut by rst_n, before / after        5 / 11            7 / 9
Table loads cut by rst_n, before / after      3 / 13            7 / 9
Clears cut by presetn that acted              3 of 3            3 of 3
All runs, ``rtl_simulation_s``                15.5 s            15.2 s
Handshake run, Verilator wall time            2.5 s             1.9 s
Handshake run, ``FIGURE cycles``              30,399            30,399
============================================  ================  ================

The 1.0 figures of the handshake run come from the repeat with the error limit raised. The bench
check took 62 s with the fix, of which the Verilator build is the larger part.

Each port check was also seen to fail once, in simulator runs of the handshake test on a scratch copy
of the fixed bench with one wrong expected value each, which was not kept. Some of the lines::

    BENCH FAIL cycle 1223: rst_n 0 clk cycles after a SNAPSHOT write: STATUS reads 00000004 after the 12th pclk edge since rst_n rose, PSLVERR 0
    BENCH FAIL cycle 9080: rst_n 9 clk cycles after a SNAPSHOT write: TABLE_VALID 00000200, CHUNKS_DONE 1, CHUNKS_DROPPED 1, WORDS_OUT 32 is neither the snapshot before the reset (TABLE_VALID 00000200, CHUNKS_DONE 1, CHUNKS_DROPPED 1, WORDS_OUT 33) nor one after it
    BENCH FAIL cycle 8047: the rst_n sweep did not reach both sides of the acknowledge for SNAPSHOT and TABLE_LOAD
    BENCH FAIL cycle 25726: chunk 64 (base 4200) word 0 (row 4200): weight 0 is b9ff, expected ba7f

The wrong values were: the busy bit read at edge 5, a busy bit expected after ``presetn``,
``WORDS_OUT`` one higher, the wrong ``TABLE_VALID`` bit, ``BAD_MODE`` expected cleared, a sweep of
5 steps, ``TABLE_INDEX`` 1, another table's valid bit, another table in the model, non-zero copies
and the clear of the wrong bit.

Not checked
-----------

Metastability itself is not simulated. The reverse windows allow one metastable ``clk`` edge, but
the forward assertion starts at the first ``pclk`` edge that samples the acknowledge high. An
acknowledge that falls just before a ``pclk`` edge can also be taken there in silicon, which the
assertion does not see. At the bench's clocks the phase of ``clk`` to ``pclk`` moves by only 1 ps
per ``pclk`` cycle, so the sweep covers whole ``clk`` steps at one fine phase, and only the ratio of
11 is run.

The outcome of a table load that ``presetn`` cancels was never reached. With idle lanes the load
finishes within one ``pclk`` cycle of the request, before the first edge of the reset. A clear or
load cut by ``rst_n`` cannot be told apart at the ports from one carried out after the quiet period,
so those outcomes are checked only as allowed pairs.

With the fixed RTL, ``TABLE_INDEX``, ``STAGE`` and the clear mask reset at the third rising ``pclk``
edge of a ``presetn`` that meets a load or clear request (23051.700 ns in the fixed run, against
23031.700 ns for the request). *WDEC interface*, section Resets, gives the second edge. No port shows
the difference, so the bench does not check it, and the document or the RTL should be brought
together.

Gate-level runs, the mutants check and the ECO's own build were not run with the new test.
