==================
WDEC design review
==================

The architecture was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Rows DR-1 to DR-12
come from the first review and rows SR-1 to SR-6 from a second review of the revised
architecture. The fixes are part of *WDEC specification* and *WDEC interface*.

The last column names the testbench run (``+test=NAME``, listed in
``designs/wdec_top.json``) or the run record in ``runs/`` that covers the row. The
testbench runs at the package's lane count, six lanes. A row whose run record does
not exist yet is marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - high
     - With next offsets only for window offsets 0 to 63, a pointer at 57 and 3-bit
       codes give codewords at 57, 60, 63 and 66, so the cycle yields three
       codewords (modelled at 93% to 94% of target on Gaussian weights, 76% with
       7-bit codes).
     - The 64-bit window steps by 32 bits and the pointer stays below 32, so four
       codes of up to 8 bits end inside it. An escape carried past the window takes
       its allowed extra cycle.
     - runs uniform and escapes, with their figures
   * - DR-2
     - high
     - Four chained 64:1 selections in the pointer loop take about 1.6 ns at SS
       (about 344 ps each in SLVT) against 909 ps.
     - The loop holds one 32:1 selection of a registered four-codeword jump and the
       window step. The four offsets are found one stage later.
     - ``runs/place-2.rst`` (pointer loop 680 ps with setup, 75% of the period, at
       placement in the eight-lane build)
   * - DR-3
     - high
     - Chunk X (rows 0x0100 to 0x011F) has sent 10 of 23 beats on TID 0 when the
       header of Y at 0x0110 arrives on TID 1. Holding Y at the input blocks the
       rest of X, and the block hangs.
     - Y is accepted and held in its lane, which keeps Y's first word until X
       completes. Nothing waits at the input.
     - run order
   * - DR-4
     - high
     - With every lane decoding one chunk and holding another, the next header
       finds no slot and blocks all streams for about 88 cycles (modelled at 84%
       to 87% of target with 4 to 9 exponent beats a chunk).
     - Slots are granted by credit on ``s_axis_credit``, starting at
       ``2 x NUM_LANES``, so a header sent with a credit always finds a slot.
     - runs sizes and workload
   * - DR-5
     - medium
     - Lane 7's beat credit returns 17 to 20 cycles after its beat left the
       dispatcher, so two beat buffers give one beat in 8.5 to 10 cycles and a
       33-beat raw chunk takes 300 to 330 cycles to capture against 256 to decode.
     - Raw and exponent beats alternate in the chunk and drain into two SRAMs in
       parallel. Four beat buffers cover the credit round trip to the farthest
       column.
     - runs raw and workload
   * - DR-6
     - medium
     - A raw-exponent chunk is 33 beats, so eight lanes at 4 weights a cycle need
       528 bits a cycle from a 512-bit port.
     - None inside the block, because the limit follows from the port width. The
       specification and the README state it, the throughput goal is measured on
       Huffman chunks, and raw chunks have a separate figure.
     - run raw, with ``FIGURE raw_throughput_pct`` beside the workload figure
   * - DR-7
     - medium
     - A lane ends chunk A while chunk B (table 5) is still arriving, takes the
       header of D (table 9) and copies table 9 over the registers that B will use,
       so B decodes wrongly with no error.
     - Each slot has its own table registers, loaded when the slot takes its
       header.
     - run tables
   * - DR-8
     - high
     - At six lanes, six open chunks fill the lanes and a seventh stream's header
       blocks the beats that would free one. Three columns also give a 1.86:1
       outline against 2.5:1.
     - Credits bound the open chunks to the free slots (12 slots for 8 streams).
       The six-lane top extends the spine about 80 um past the lanes at each end.
     - ``NUM_LANES`` is now 6 (``runs/sizing-1.rst``), and the whole testbench
       runs at six lanes. The six-lane top is 2.51:1 and signed off
       (``runs/signoff-3.rst``, top-full-9).
   * - DR-9
     - medium
     - A header of 4,000 bits with TLAST on the fifth exponent beat makes the lane
       wait for three more beats and take the next chunk's beats as exponents with
       no error. A length of 8,200 bits wraps the SRAM address.
     - The dispatcher checks the header, derives the beat count and drops a chunk
       with a bad header or a misplaced TLAST. Its packet is discarded to TLAST,
       its credit returns and a sticky error bit is set.
     - run errors
   * - DR-10
     - medium
     - ``rst_n`` asserted while a table beat is in the broadcast pipeline leaves
       lanes 0 and 1 with part of the new table and lanes 4 to 7 with the old one.
       An unloaded table reads unwritten SRAM.
     - ``TABLE_VALID`` in the ``clk`` domain is cleared by ``rst_n`` and set when
       the table beat is injected. A header naming an invalid table is dropped with
       ``BAD_TABLE``.
     - run tables (``clk`` reset during a table load)
   * - DR-11
     - rejected
     - Taking the output delay against the clock at the port, ``wb_*`` must arrive
       517 ps after the edge while the lanes are clocked at about 550 ps, so all
       outputs miss by about 80 ps.
     - None needed. Port budgets count from the mean clock arrival at the
       registers, so insertion delay cancels. With a minimum input delay of 0 ps
       the stream inputs need about 40 ps of hold padding, which the top's hold-fix
       budget holds.
     - ``runs/signoff-3.rst``: top-full-9 meets every port budget at both corners,
       and hold-fix cells are 6.4% of the top's cell area
   * - DR-12
     - medium
     - The clock trunk from the southwest corner to the farthest lane pin is about
       620 um, which costs 315 to 380 ps on M4 and M5 and 485 ps or more at the
       default clock wire RC (51 ohm/um), putting lane flops past 595 ps.
     - The trunk runs north on M7 and east on M6 under a double-width,
       double-spacing rule, and the tree is built with the clock wire RC of M6 and
       M7 (about 0.42 ps/um, 260 ps).
     - ``runs/signoff-3.rst``: the flat timing check gives 410.4 to 493.3 ps of
       insertion and 83.0 ps of skew at the slow corner
   * - SR-1
     - high
     - A dropped chunk never released the later overlapping chunk that waited for
       it, so the waiter kept its first word and its lane stalled.
     - A drop is a completion and clears the waiter's mask bit.
     - run order
   * - SR-2
     - high
     - A chunk overlapping two earlier chunks waited for only one of them and could
       overtake the other on the shared rows.
     - The wait mask covers every earlier overlapping chunk in flight.
     - run order
   * - SR-3
     - high
     - A lane that decoded the later of two overlapping chunks first kept its held
       word, never decoded the earlier chunk, and deadlocked the block.
     - Each lane decodes its chunks in header order.
     - run order
   * - SR-4
     - high
     - Reading "the last word has left" as leaving the lane let a later overlapping
       chunk overtake in the merge pipeline, where the earlier chunk's last word was
       still on its way.
     - Completion is acceptance of the last word at the output (``wb_valid`` and
       ``wb_ready``), and slots and credits are released then.
     - run order
   * - SR-5
     - medium
     - Toggle synchronizers lost errors that came close together, and a ``clk``
       reset alone left a toggle that showed as a false error.
     - Sticky error bits in the ``clk`` domain, synchronized to ``pclk`` as levels
       and cleared by a handshake.
     - runs errors and resets
   * - SR-6
     - high
     - Refilling the decode pipeline at each chunk change costs more than the 1.3
       idle cycles a chunk that 99.5% allows.
     - The next chunk's windows are prepared behind the current one, with at most
       one idle cycle at the switch, and the pointer restart stays inside the loop
       budget.
     - runs workload and sizes, and ``runs/place-2.rst`` for the pointer loop

Reset fix of release 1.1
------------------------

Release 1.0 let a reset of one domain alone break the hold that the command crossings
rest on. The fix, the quiet period after a ``clk`` reset and the delayed reset of the
command data in ``pclk``, is stated in *WDEC interface* (section Commands across a
reset) and is part of the RTL in ``rtl/``. It was reviewed by working the reset cases
of both domains through it, ``presetn`` alone and both resets included, on a small
simulation of the control block with a model of the dispatcher's injection. Rows RF-1
and RF-2 are the fault itself, and RF-3 to RF-9 come from that review. The run
``handshake`` is part of the top's testbench, and ``runs/eco1-fault-1.rst`` records it
failing on release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - RF-1
     - high
     - ``rst_n`` alone for 16 cycles, 9 ``clk`` cycles after a ``SNAPSHOT`` write. The
       ``pclk`` synchronizer takes the short acknowledge, the ``clk`` domain leaves
       reset with the request still high and reloads the snapshot bank 1.4 ns before
       the ``pclk`` copy edge.
     - The ``clk`` domain takes no command for 64 cycles after its reset, which
       outlasts the two ``pclk`` cycles in which a cut acknowledge can still be
       copied.
     - run handshake (assertion ``a_snapshot_bank``), ``runs/eco1-fault-1.rst``
   * - RF-2
     - high
     - ``presetn`` alone at the edge after a ``TABLE_LOAD`` or ``ERROR_CLEAR`` write.
       ``TABLE_INDEX``, the staging area and the clear mask reset at the same
       ``pclk`` edge as the request falls, while the ``clk`` synchronizer still
       holds the request.
     - The command data resets one ``pclk`` edge after the requests have fallen.
     - runs handshake and resets (assertions ``a_table_index``, ``a_stage`` and
       ``a_clear_mask``)
   * - RF-3
     - high
     - ``presetn`` falls just before a ``pclk`` edge, so the new data reset flop takes
       it one edge before the request flops do. With a data reset one cycle after
       the reset alone, the request and its data changed at the same edge again
       (seen with 200 ps of modelled reset skew at clock ratios of 6, 11 and 21).
     - The data reset waits for the load and clear requests to read 0, so it comes at
       least one edge after they fall, however the reset arrives.
     - open in the testbench, which has no reset skew. The review's skew model showed
       no change of held data with this fix.
   * - RF-4
     - medium
     - The busy bound after ``rst_n`` alone was given as 12 ``pclk`` cycles for every
       ratio, but it is 71 ``clk`` cycles and five ``pclk`` cycles (16.6 ``pclk``
       cycles measured at a ratio of 6).
     - The interface document gives the formula, and 12 ``pclk`` cycles only for the
       specified clocks.
     - run handshake, at the specified clocks only
   * - RF-5
     - medium
     - ``presetn`` alone during a reload of an index that is already valid.
       ``TABLE_VALID`` is 1 whether or not the load acted, so a snapshot cannot tell.
     - The interface document says so, and that the table is loaded again, which is
       harmless.
     - none, a statement only
   * - RF-6
     - low
     - The new flops (the quiet count and the data reset) joined no scan chain in the
       ECO on the layout of release 1.0, so the gating of command starts by the quiet
       period was not testable by scan.
     - The top is laid out from the RTL with the fix, so scan insertion makes
       ``u_control.quiet_count[6:0]`` and ``u_control.u_apb.data_rst_n`` scan flops
       in the top's chains.
     - scan shift check on the top's final netlist, all 35 chains (run record
       release-6)
   * - RF-7
     - low
     - A write to ``STAGE``, ``TABLE_INDEX`` or ``ERROR_CLEAR`` in the access phase at
       the first edge of ``presetn`` is stored for a cycle before the delayed reset
       clears it.
     - No hazard, because such writes are taken only while their busy bit is 0. The
       interface document says so.
     - run resets (``presetn`` during an access phase)
   * - RF-8
     - low
     - Statements without their reference points: the 67th edge holds for a request
       already waiting, the five ``clk`` cycles count the crossing delay, and the
       ratios of 6 to 21 are safe figures rather than limits.
     - Reworded in the interface document.
     - none, wording
   * - RF-9
     - low
     - No register says whether a snapshot cut by ``rst_n`` holds the counts from
       before or after the reset, and a ``rst_n`` pulse of the minimum width can end
       before ``STATUS.CLK_RESET`` samples it.
     - Both stated in the interface document. The snapshot is still taken exactly
       once.
     - run handshake (one snapshot, before or after)

Eight-lane derivative of release 1.2
------------------------------------

The eight-lane top ``wdec_top8`` reuses the released lane and changes the top alone. Rows DR-13
to DR-15 come from the review of its plan, and rows ER-1 to ER-12 from a review of its floorplan,
clock, power and scan plan on the trial's placement and first clock tree (``runs/top8-place-1.rst``,
placements top8-place-1 to -4), made before the first route by reading the settings, scripts and
layout files. That review ran no layout stage, timer or sign-off check, so its IR rows are reasoning
that the runs named in the last column then measured. Figures are given with their run records.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-13
     - high
     - The released bump map has 13 columns and ends at x = 630.9 um, while the
       eight-lane die is 680.8 um wide, so the east lanes would stand about 41 um
       past the last bump column with a third more current in the block.
     - The derivative has its own map on the same 50 um pitch, 14 columns across its
       die, written by the same generator, and the grid is judged with the power
       and IR checks alone.
     - ``runs/top8-route-1.rst`` (top8-ir-2: VDD 1.85%, VSS 1.85%) and the IR split
       check on the final layout
   * - DR-14
     - medium
     - A 2.5:1 outline after the floorplan's rounding is 272.16 um high and 185,295
       um², over the die-area goal of 185,000 um².
     - The spine is 56.16 um high, so the die is 680.83 x 267.84 um, 2.54:1 and
       182,354 um².
     - outline check and the die-area goal of the derivative's sign-off
   * - DR-15
     - medium
     - At eight lanes the input port bounds raw chunks and Huffman chunks with long
       codes, and the bench exempted from 99.5% every run that needs 90% of the port.
     - The specification derives each port-bound run's bound from its beats, and the
       bench holds each run to its bound.
     - raw and uniform runs at eight lanes, with their bounds, and the workload
       figure (``runs/verif-5.rst``)
   * - ER-1
     - high
     - The 50 um bump pitch does not divide the 8.4 um pitch of the M9 straps, so with
       the first column at 21.5 um every VDD pad over the east lanes covered a single
       strap, where the released worst drop already lay.
     - The first column stands at 15.2 um, where every VDD pad covers two straps.
       From 21.5 um VDD dropped 2.10% at lane 6.
     - ``runs/top8-route-1.rst`` (top8-ir-1 and top8-ir-2)
   * - ER-2
     - medium
     - IR was deferred to the first routed layout, while the plan judges the first
       grid before placement goes on.
     - The IR check reads extracted wires, so it needs a routed layout. The grid is
       the six-lane one and the bump map changes nothing in the layout, so the map
       was chosen on the first routed layout before any closure work.
     - ``runs/top8-route-1.rst``
   * - ER-3
     - low
     - The generator's maps held no die height, so a taller die would not be checked
       against the rows. The plan gives the released pitch as 50.4 um, while the map
       uses 50 um.
     - Each map names its die height, and a row past it fails the generator.
     - unit tests of ``scripts/bump_sources.py``
   * - ER-4
     - medium
     - A region at full spine height for the APB logic, at the boundary of the second
       and third columns, pushed the broadcast and merge stages out of their columns
       (broadcast stage 2 with 17 of 534 flip-flops in its column), because the
       placer keeps every other cell out of a region.
     - The APB region covers the south half of the spine only. Every broadcast stage
       and three of the four merge stages now stand in their own column, and the
       merge stage of the second column stands just inside the third.
     - ``runs/top8-route-1.rst``, stage medians
   * - ER-5
     - medium
     - The dispatcher's region lay at the east end of the first column, not at the
       spine's west end, and the input skid buffer spread around it with up to five
       hold buffers on a stream bit.
     - Not fixed. Every region that held the dispatcher at the west end failed,
       at the clock tree (top8-place-6) or at the global route (top8-place-8 to
       -10), so the dispatcher is placed freely, in the second column's stretch.
       Hold buffers are 2.2% of the cell area.
     - ``runs/top8-route-1.rst``, listed in the release notes
   * - ER-6
     - medium
     - Clock nets below the trunk's rule run over 100 um to the fourth column on the
       default clock layers, where the tree was estimated on M6 and M7.
     - The rule one level deeper was tried with top8-place-5 and dropped with it.
       The flat check measures insertion on the routed layout.
     - flat timing check on the final layout (insertion at most 595 ps)
   * - ER-7
     - medium
     - Flat skew at the first tree was 86.3 ps of 100 ps, and the trial record gave a
       fast-corner lane pin arrival as if it were slow.
     - The record is corrected. Skew is judged flat on the routed layout.
     - flat timing check on the final layout (skew at most 100 ps)
   * - ER-8
     - medium
     - The clock gate of broadcast stage 3 stood in column 2, with its clock 262 ps
       before the register that feeds its enable.
     - This followed from ER-4, which moved the stages into their columns.
     - sign-off timing and the flat timing check
   * - ER-9
     - low
     - The outline (2.54:1, 182,354 um², channels 11.81 to 11.95 um), the M7 supply
       pairs on every lane's centre line and the pins hold. The plan's text still
       gives the 47.52 um spine.
     - The specification gives the derivative's spine and outline.
     - outline check
   * - ER-10
     - low
     - The scan plan holds: 45 ports, four ``clk`` chains of up to 2,009 flip-flops
       and a ``pclk`` chain of 678, each in one domain, with the 1.1 fix's
       registers in them.
     - None.
     - scan shift check on the final layout
   * - ER-11
     - low
     - Budgets hold: 23,959 own cells at synthesis against 28,000, hold-fix 3.1% of
       cell area and SLVT 2.8% of instances at the first tree. The specification's
       sizing text calls the eight-lane placed count "over the top's limit", which
       the size check does not count.
     - The specification's text is reworded.
     - size check of the derivative's sign-off and the cell checks
   * - ER-12
     - low
     - Comments gave the APB region as about four times its cells' area (it was 7.9)
       and said the derivative changes the outline alone.
     - Corrected.
     - reading only
