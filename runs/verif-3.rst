verif-3: bench cases for the interface outcomes
===============================================

The testbench gained cases for outcomes of *WDEC interface* that it did not check before: the rows
of section Requests that meet, the tables of sections Resets and First cycle after a reset, and the
rule of section Commands for writes of 0. The new checks sit in the order, tables, errors, resets
and backpressure runs, and the errors run's watchdog goes from 60,000 to 80,000 cycles. Every new
check was seen to fail once on a deliberate fault, listed below. The RTL is the released one
throughout.

Both levels ran the function groups of the sign-off command, one after the other, in a clone of
commit 5dffecb with the new cases (committed as 1eeb75e)::

    signoff run signoff/wdec_top.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT/so_top
    signoff run signoff/wdec_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT/so_lane

The clone did not stand beside the locked limits, so the lock check had nothing to compare (N/A).

Credit returns of one cycle
---------------------------

A first run of the top took the cases as first written, and passed. The fault runs then showed that
the credit case never reached the queue of returns: with a drop and a completion of one cycle
returning a single credit, the backpressure run still passed. A monitor in a scratch copy of the
dispatcher counted no cycle with a drop and a completion at once, and the queue never held more
than one return. The case sent its 400 bad headers with credits, and paced by the credit returns
they never reached the dispatcher in the cycle of a completion.

The bad headers of that case now go without credits, which section Chunk credits allows. The same
monitor then counted 3 cycles with a drop and a completion at once and 6 with two or more returns
queued, and the merged return fails the run::

    BENCH FAIL cycle 19665: 409 s_axis_credit pulses returned for 412 headers

The case still ends at cycle 8,620 of the backpressure run, and its headers met a credit pulse in
196 cycles (209 before). The cycle counts, coverage and mutant counts of the top were the same in
both runs.

Figures
-------

==========================================  ================  ================
Figure                                      Top               Lane
==========================================  ================  ================
Bench check                                 15 of 15 passed   14 of 14 passed
Simulation time (rtl_simulation_s)          12.7 s            16.3 s
Line coverage                               100% of 1,262     100% of 777
Branch coverage                             100% of 401       100% of 233
Mutants, all modules                        29 of 30          27 of 30
Mutants, control logic                      20 of 20          20 of 20
==========================================  ================  ================

The runs that gained cases are longer. The cycles of the base bench were taken from single runs of
it at seed 1 with the simulator of ``make sim``, and those of the new bench agree with the sign-off
logs. The other six runs did not change (workload 4,860 cycles).

======================  ===========  ===========
Run (cycles)            5dffecb      1eeb75e
======================  ===========  ===========
order                   13,871       25,750
tables                  12,849       45,981
errors                  46,355       60,981
resets                  11,069       11,948
backpressure            8,168        19,344
======================  ===========  ===========

The top's one survivor is the reset value of the merge stage's partner flag in column 2, which
verif-1 describes (it reorders words of chunks that do not overlap). The lane's three survivors are
those that verif-1 and verif-2 describe: fetch mask bit 4 stuck at 1, the head check of an ABORT,
and the inverted clock of one spill register's clock gate. The lane's check runs the top's bench and
tests the lane through the top's six instances.

The bench check counts 12.7 s of simulation for the eleven runs of the top, inside its 40 s. The
longest run is errors, with 60,981 cycles against its watchdog of 80,000, and tables takes 45,981
of 60,000.

Cases and faults
----------------

Each fault was made in a scratch copy outside the repository and run alone, one test at seed 1,
with the simulator's single-run command from ``tools/`` and a file list in which the copy took the
place of its original. An RTL fault changes one RTL file. A bench fault changes the bench's stimulus
or expected value, for the guards that prove the stimulus reached its case and for checks that no
small RTL change reaches. Bench faults on separate cases of one run share a scratch bench, which
raises the bench's limit of ten failures so that each of them shows. Where an RTL fault ended a run
through that limit, a later check got a fault of its own, and one RTL fault was run with the limit
raised so that the run reaches the last point of its sweep (marked "limit raised").

.. list-table::
   :header-rows: 1
   :widths: 17 9 24 22 28

   * - Interface row
     - Run
     - Check
     - Fault
     - Failing line (excerpt)
   * - Requests that meet: A completion and a good header at the dispatcher in the same cycle
     - order
     - a header swept from 3 cycles before to 9 after the release of an overlapped chunk's last word
       drains within 3,000 cycles
     - RTL: the dispatcher takes a new chunk's wait mask from every busy slot, so a slot released in
       the header's cycle stays in it
     - ``header 4 cycles after the completion did not drain in 3000 cycles: 1 chunks in flight``
   * - (same row)
     - order
     - guard: the last word waits at the output before each sweep point
     - bench: the sink does not hold the last word
     - ``the last word of chunk 64 completing (base 0600) was not waiting at the output``
   * - Requests that meet: A credit pulse on s_axis_credit and a header at the dispatcher
     - backpressure
     - as many credit pulses as headers, over 412 headers with drops and completions
     - RTL: a drop and a completion of one cycle return one credit
     - ``409 s_axis_credit pulses returned for 412 headers``
   * - (same row)
     - backpressure
     - guard: some credit pulse comes in the cycle of a header transfer
     - bench: the meeting counter compares s_axis_credit with z
     - ``no s_axis_credit pulse came in the cycle of a header transfer``
   * - (same row)
     - backpressure
     - a header sent on a returned credit, with its next two beats, takes at most 3 cycles
     - RTL: each slot released six cycles later than in the RTL
     - ``header and two beats took 6 cycles, so the header waited for its slot``
   * - Requests that meet: A good header while every slot is taken
     - backpressure
     - a bad header without a credit is taken at the port within 3 cycles
     - bench: limit of 3 cycles lowered to 0
     - ``bad tag without a credit (base 0000) waited 1 cycles with every slot taken``
   * - (same row)
     - backpressure
     - the bad header returns exactly one credit (bench count 0 afterwards)
     - RTL: a bad header waits for a slot like a good one; RTL: a drop returns two credits
     - ``-1 credits after a bad header without a credit was dropped, expected 0``;
       ``1 credits after ...``
   * - (same rows)
     - backpressure
     - ERROR after the credit case shows BAD_TAG, BAD_MODE, BAD_LENGTH and EARLY_TLAST
     - bench: BAD_LENGTH left out of the expected value
     - ``credit returns against headers: ERROR reads 0000001b, expected 00000013``
   * - Requests that meet: A table load and chunks in flight that use its index
     - tables
     - chunks decoding, open after their header and held at a reload of table 14 keep the old
       contents (scoreboard)
     - bench: those chunks expected under the new contents
     - ``chunk 41 decoding on the old table 14 (base 68a0) word 0 (row 68a0): weight 0 is 3c22,
       expected 3ca2``
   * - (same row)
     - tables
     - guards: one chunk is held and some chunk is leaving words when the reload is written
     - bench: the held chunk moved off the open chunk's rows; bench: the reload written only after
       the chunks completed
     - ``was not held behind an open chunk when the reload was written``; ``no chunk on table 14
       was leaving words when the reload was written``
   * - (same row)
     - tables
     - in bursts of eight headers swept across reloads: a header sent before the TABLE_LOAD write
       keeps the old contents, one sent after LOAD_BUSY read 0 takes the new, and no old follows a
       new in header order
     - bench: expected old and new contents swapped; bench: the same with the burst 400 cycles after
       the write
     - ``was sent 17 cycles before TABLE_LOAD was written, but used the new table``; ``used the old
       table 14 after an earlier header used the new one``; ``was sent 278 cycles after LOAD_BUSY
       read 0, but used the old table``
   * - (same row)
     - tables
     - guard: some reload lands among the headers of its burst
     - bench: the sweep cut to its first point
     - ``no reload of table 14 landed among the headers of its burst``
   * - (same row)
     - tables
     - a chunk on table 13 sent just before its first load is dropped with BAD_TABLE, and the guard
       that it reached the port before the write
     - RTL: the dispatcher takes table 13 as valid; bench: the chunk sent 60 cycles after the pclk
       edge instead of 27
     - ``chunk on table 13 before its load: ERROR reads 00000000, expected 00000004``; ``reached
       the port 28 cycles after TABLE_LOAD was written; it must come before``
   * - Requests that meet: A TABLE beat and a header copy on one lane's table store
     - tables
     - two headers into one lane 3 cycles apart, swept across reloads: each keeps the side of the
       write it was sent on, and the second never takes the old contents after the first took the
       new
     - bench: expected old and new contents swapped, at sweep points 25 and 33
     - ``header 1 into the open lane (base 7400) was sent 7 cycles before TABLE_LOAD was written,
       but used the new table``; ``header 2 into the open lane (base 7420) used the old table 14
       after ... used the new one``
   * - (same row)
     - tables
     - guard: some reload lands between the two headers; the pair completes within 3,000 cycles
     - bench: sweep cut to points 25 and 26; bench: the second chunk's beats after its header never
       sent
     - ``no reload of table 14 landed between the two headers in one lane``; ``the two chunks in
       the open lane did not complete in 3000 cycles``
   * - Requests that meet: A command, or a write to STAGE or TABLE_INDEX, while the busy bit that
       guards it is 1
     - tables
     - STAGE[0] and TABLE_INDEX written in the two accesses after TABLE_LOAD are refused and keep
       their values
     - RTL: STAGE and TABLE_INDEX writes not refused while LOAD_BUSY is 1
     - ``STAGE[0] in the access after TABLE_LOAD: write to 100 was not refused with PSLVERR``;
       ``TABLE_INDEX after a write refused by LOAD_BUSY: register 014 reads 0000000b, expected
       0000000a``
   * - (same row)
     - tables
     - TABLE_LOAD in the access after TABLE_LOAD is refused
     - RTL: TABLE_LOAD not refused while LOAD_BUSY is 1
     - ``TABLE_LOAD in the access after TABLE_LOAD: write to 018 was not refused with PSLVERR``
   * - (same row)
     - tables
     - reads of STAGE[0] and TABLE_INDEX in the two accesses after TABLE_LOAD complete with their
       values
     - RTL: those reads refused while LOAD_BUSY is 1; RTL: STAGE writes not refused (for the value)
     - ``read of 014 got PSLVERR``; ``STAGE[0] read in the access after TABLE_LOAD: register 100
       reads 7d7f7fff, expected 00000000``
   * - (same row)
     - tables
     - guards: LOAD_BUSY still reads 1 after the two refused writes, and after the two reads
     - bench: LOAD_BUSY awaited before the STATUS read
     - ``LOAD_BUSY fell within two accesses of TABLE_LOAD, so the refusals prove nothing``
   * - (same row)
     - errors
     - ERROR_CLEAR in the access after ERROR_CLEAR is refused, and BAD_MODE stays set with irq high
     - RTL: ERROR_CLEAR not refused while CLEAR_BUSY is 1; RTL: a clear clears every bit
     - ``ERROR_CLEAR in the access after ERROR_CLEAR: write to 010 was not refused with PSLVERR``;
       ``BAD_MODE after its clear was refused: ERROR reads 00000000, expected 00000002``
   * - Requests that meet: Two different commands busy at once
     - tables
     - SNAPSHOT and ERROR_CLEAR written behind TABLE_LOAD are accepted and both busy, the snapshot
       shows the counters, and the clear acts
     - RTL: SNAPSHOT and ERROR_CLEAR refused while LOAD_BUSY is 1
     - ``write of 00000001 to 01c got PSLVERR``; ``SNAPSHOT_BUSY and CLEAR_BUSY were not both
       1``; ``WORDS_OUT from a snapshot beside a load: register 02c reads 00000400, expected
       00000440``; ``ERROR_CLEAR beside a load and a snapshot: ERROR reads 00000004``
   * - (same row)
     - tables
     - that snapshot's TABLE_VALID, apart from the bit being loaded
     - bench: bit 12 compared too
     - ``TABLE_VALID 1e0f from a snapshot taken beside a load of table 12, expected 0e0f apart
       from bit 12``
   * - Requests that meet: ERROR_CLEAR and an error on a bit it clears
     - errors
     - a bad tag swept over 31 points across an ERROR_CLEAR of BAD_TAG: cleared if sent before the
       access began, kept if sent after CLEAR_BUSY read 0, one change along the sweep, and from
       cleared to kept
     - RTL: error bits set 64 cycles after their event
     - ``BAD_TAG survived a clear whose access began 10 cycles after the header``; ``the outcome
       changed a second time along the sweep``; ``the sweep did not reach from cleared to kept``
   * - (same row)
     - errors
     - a header sent after CLEAR_BUSY read 0 keeps its bit
     - RTL: a clear goes on acting for 400 cycles (limit raised)
     - ``BAD_TAG was cleared by a clear that had finished 87 cycles before the header``
   * - (same row)
     - errors
     - guard: the last point comes after CLEAR_BUSY read 0; irq follows the outcome at each point
     - bench: the last point at 0 cycles instead of 220
     - ``the last header of the sweep came before CLEAR_BUSY read 0``; ``irq is 1, expected 0``
   * - Requests that meet: ERROR_CLEAR and an error on another bit
     - errors
     - BAD_MODE raised a cycle behind each bad tag is never cleared, and no other bit is set
     - RTL: a clear goes on acting for 400 cycles (limit raised); bench: the mode-3 header replaced
       by a raw header of length 1000
     - ``BAD_MODE raised a cycle later was lost to the clear of BAD_TAG``; ``ERROR reads 00000008,
       only BAD_TAG and BAD_MODE may be set``
   * - Requests that meet: SNAPSHOT while events are counted
     - backpressure
     - each snapshot among the credit returns and around a held last word fits one clk cycle (words
       from the sixth cycle, chunks from the seventh, drops no earlier than the fourth)
     - RTL: WORDS_OUT counts two cycles later
     - ``snapshot 3 among the credit returns: WORDS_OUT 1272, CHUNKS_DONE 37, CHUNKS_DROPPED 272
       fit no single cycle from 8100 to 8190``
   * - (same row)
     - backpressure
     - guard: some snapshot of the sweep holds the last word without its chunk
     - (same RTL fault)
     - ``no snapshot of the sweep held the last word without its chunk``
   * - Requests that meet: CTRL.IRQ_ENABLE written in the cycle ERROR changes
     - errors
     - irq keeps its level at the write edge and follows IRQ_ENABLE one pclk edge later
     - RTL: irq combinational; RTL: irq through one more flop
     - ``irq is 0 right after IRQ_ENABLE was written 0, it must change one cycle later``; ``irq is
       1 one pclk cycle after IRQ_ENABLE was written 0 with ERROR set``
   * - Requests that meet: rst_n asserted while a beat or a word is offered
     - resets
     - s_axis_tready, wb_valid, s_axis_credit and a valid word hold until the first clk edge of
       the reset
     - RTL: the input stage's registers reset asynchronously
     - ``outputs changed before the first clk edge of the reset: s_axis_tready 1 to 0``
   * - Requests that meet: presetn asserted in the access phase of an APB transfer
     - resets
     - the access completes at the first pclk edge of the reset, a read with its data, a write with
       no effect, and ID reads correctly afterwards
     - RTL: apb_pready falls with presetn; RTL: read data cleared as presetn falls; RTL: ID value
       changed
     - ``did not complete at the first edge of the reset``; ``ERROR after an ERROR_CLEAR cut by
       presetn: ERROR reads 00000000, expected 00000001``; ``access cut by presetn: read data
       00000000``; ``ID after presetn in an access phase: register 000 reads 57444544``
   * - First cycle after a reset: rst_n
     - all (raw shown)
     - s_axis_tready is 0 through the sixth clk edge after rst_n rises and 1 after the eighth
     - RTL: the stream opens one edge early; RTL: two edges late
     - ``s_axis_tready is 1 after clk edge 6 since rst_n rose``; ``s_axis_tready is not 1 after
       the eighth clk edge since rst_n rose``
   * - First cycle after a reset: rst_n, and Resets: rst_n alone
     - resets
     - SNAPSHOT written in the first pclk cycle after rst_n rises is refused, starts nothing and
       leaves the last snapshot's copies
     - RTL: SNAPSHOT not refused while CLK_RESET is 1
     - ``SNAPSHOT written in the first pclk cycle after rst_n rose was not refused``; ``CHUNKS_DONE
       copy after a SNAPSHOT refused in the first cycle after rst_n: register 024 reads 00000000``
   * - First cycle after a reset: presetn (and Access rules)
     - resets
     - apb_pready is 0 after the first three pclk edges of presetn and after edges 1 to 4 once it
       rises, and 1 after the fifth
     - RTL: apb_pready through one more flop without reset
     - ``apb_pready is 1 after pclk edge 1 since presetn fell``; ``apb_pready is 0 after pclk edge
       5 since presetn rose, expected 1``
   * - (same row)
     - resets
     - STATUS read in the first cycle after presetn shows the clk domain out of reset
     - RTL: STATUS.CLK_RESET through one more flop
     - ``read of STATUS in the first cycle after presetn: 00000001, PSLVERR 0``
   * - Commands: writes of 0 while STATUS.CLK_RESET is 1
     - resets
     - TABLE_LOAD, SNAPSHOT and ERROR_CLEAR written 0 in clk reset are accepted, and STATUS reads 1
     - RTL: command registers refused in clk reset whatever the data
     - ``write of 00000000 to 018 got PSLVERR``
   * - (same row)
     - resets
     - guard: CLK_RESET reads 1; STATUS shows no busy bit after the writes
     - bench: the short rst_n left out
     - ``CLK_RESET did not read 1 in clk reset``; ``STATUS after commands of 0 in clk reset:
       register 008 reads 00000000, expected 00000001``

The bench's own guards on its stimulus end the run with ``$fatal``. Each stopped its run when its
condition was forced in a scratch bench:

- ``bench: exponent 255 has a code and cannot be shifted`` (the shifted copy of a table)
- ``bench: the shifted table changed the limits, offsets or escape of its original``
- ``bench: chunk 36 (base 6800) does not decode under its first table``, and the same for the second
  table (chunk 51)
- ``bench: chunk 32 on table 10 (base 5c00) decodes the same under the refused STAGE[0]``
- ``bench: chunk 34 on table 13, not loaded (base 5e00) not predicted as BAD_TABLE``, and the same
  for the chunk on table 13 before its first load (chunk 159)
- ``bench: no chunk was done before the short rst_n``

Not checked
-----------

The fault runs used seed 1 and the simulator of ``make sim``. The sign-off bench check runs the
eleven runs in Verilator, also at seed 1 only. No other seed, no gate-level run and no other
sign-off group was run.

Two faults passed. A slot released four cycles late, instead of the six of the fault in the table,
is not seen. The bench offers the header in the cycle after the pulse, and the header reaches the
dispatcher after that slot is free, so the ports cannot show it. A
command write that still raises its request at the first pclk edge of presetn changes nothing,
because the clear mask is reset at the same edge, so that fault is not a difference at the ports.

The value check of the STAGE[0] read after the load of table 11 cannot see a refused read, because
that word of the table is 0. The refusal itself is caught by the read's PSLVERR check.

Some checks rely on timing that the document does not bound. A header sent before the TABLE_LOAD
write is taken as keeping the old table, which holds only while it does not wait for a slot (the
bursts leave free slots). A bad tag sent before the ERROR_CLEAR access began is taken as cleared,
which holds while its bit sets within about 30 cycles of the header. The release sweep of the order
run met the release cycle at one point (a header 4 cycles after the release), so a change of the
stream or output timing can move it off that cycle without a failure, as verif-2 notes for its
case.
