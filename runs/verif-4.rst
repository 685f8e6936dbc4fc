verif-4: the quiet period's lower bound in the handshake run
============================================================

The mutants check of the ECO's top in release-2 and release-3 left a survivor in the control
draw that the 1.1 records did not list::

    survivor 110 (control): .../wdec_top_eco1/src/rtl/wdec_control.sv:58: u_control.quiet_count[1]
    stuck at 1 in 'quiet_count + 7'd1', in the logic of u_control.quiet_count

With that bit stuck, the quiet count runs 0, 3, 4, 7, 8 and so on, so the quiet period after a
reset of ``clk`` alone ends after about 32 ``clk`` cycles instead of 64. The handshake run
checked only that the busy bit has fallen by the 12th ``pclk`` edge, which an early take also
meets. A ``STATUS`` read before the 67th ``clk`` edge does not tell the two apart either,
because the busy bit crosses back through the synchronizer and falls about 90 ``clk`` cycles
after ``rst_n`` rises in both cases.

Fix
---

Commit 8ee1637 changes the testbench part of ``eco/test.patch`` only. The TABLE_LOAD sweep of
the handshake run now offers a packet with a bad header and no TLAST across each short reset.
The dispatcher drops the header and discards the beats one a cycle, so ``s_axis_tvalid`` stays
at 1 without other stalls. The bench samples ``s_axis_tready`` after each ``clk`` edge from the
8th to the 128th since ``rst_n`` rose. *WDEC interface* (section Commands across a reset) has a
command that is already requested taken at the 67th edge at the earliest, and ``s_axis_tready``
is registered, so the check fails on a stream hold after edge 67 or earlier. A load carried
out after the reset must hold the stream for exactly two cycles, and a load done before the
reset must not hold it at all. The 128 edges are the 71 ``clk`` and five ``pclk`` cycles in
which ``LOAD_BUSY`` must fall, and one more. The RTL, ``eco/rtl.patch`` and the assertion
module are unchanged.

Results
-------

The runs were made in a working clone of 8ee1637 with 4 threads.

=========================================  ==============================  ==============================
Run                                        Before (release-3, c1839b4)     After (8ee1637)
=========================================  ==============================  ==============================
Mutants, ECO's top, all draw               29 of 30 (survivor 16)          29 of 30 (survivor 16)
Mutants, ECO's top, control draw           19 of 20 (survivor 110)         20 of 20, 110 caught by
                                                                           test=handshake
Bench, ECO's top, 12 runs                  16 of 16 items                  16 of 16 items, 15.2 s of
                                                                           run time, handshake 2.0 s
=========================================  ==============================  ==============================

In every one of the nine loads that were carried out after the reset, the log reads "the load
held the stream after clk edges 68 and 69 since rst_n rose". The other seven loads of the sweep
were done before the reset.

The check was seen to fail on the mutant, applied by hand to a copy of the patched
``wdec_control.sv`` as ``(quiet_count | 7'd2) + 7'd1`` and run with the simulator. The
handshake run failed nine times, first with::

    BENCH FAIL cycle 14342: rst_n 0 clk cycles after a TABLE_LOAD write: s_axis_tready is 0
    after clk edge 36 since rst_n rose, so the load was taken before the 67th edge

With the copy restored, it passed. A copy of the bench with a packet of only 40 beats failed on
the guard that a beat must be offered ("no beat offered after clk edge 47") and on the two-cycle
rule ("not two in a row"). A copy of the patched RTL that drops the input's ready for one cycle
when the quiet period ends, with no load taken, failed in the seven loads that were done before
the reset, and in nothing else::

    BENCH FAIL cycle 17508: rst_n 9 clk cycles after a TABLE_LOAD write: the load was done
    before the reset, but s_axis_tready was 0 after clk edge 68 since rst_n rose

Not checked
-----------

A late take (``serve`` on a full count) fails the existing ``STATUS`` check of the SNAPSHOT
sweep first, so the new check's upper bound was not reached with it. The lane's three survivors
and the top's survivor 16 are unchanged (``runs/verif-3.rst``).
