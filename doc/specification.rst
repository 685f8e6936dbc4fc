==================
WDEC specification
==================

WDEC is the weight decompressor of an inference accelerator. It takes chunks of
1,024 BF16 weights from a 512-bit AXI4-Stream and writes 512-bit words of 32
weights, each tagged with its 16-bit weight-buffer row. Signs and mantissas arrive
raw in a byte plane, and exponents arrive as a length-limited canonical Huffman
stream or, for a chunk that does not compress, as raw bytes. Weights are
decoded bit-exact.

The block is built on ASAP7 with the yield-approved cell list. It is a top level,
``wdec_top``, that holds ``NUM_LANES`` copies of one hardened lane partition,
``wdec_lane``. ``NUM_LANES`` is 6, chosen from the first synthesis (see
`Sizing`_), and the sizes in this document are for six lanes. The ports,
registers and chunk format are specified in *WDEC interface*, and the chip-level
rules in *WDEC integration*.

.. list-table:: Targets
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - ``clk``
     - 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, with hold also met at FF
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
   * - Throughput
     - 4 weights per lane per cycle plus one cycle per escape, at least 99.5% of
       that on the workload run
   * - Cells
     - about 222,000 placed, with no banned cell in any netlist
   * - Macros
     - 30 ``fakeram7_128x64``, five in each lane
   * - Static IR drop
     - 3% per rail over both levels

Measured figures of the layout are kept in the run records under ``runs/``, which
``runs/runs.csv`` lists.


Data flow
---------

You send each chunk as one packet: a header beat, 16 beats of the raw byte plane
and up to 16 beats of the exponent stream, with raw and exponent beats alternating
while both remain. Up to eight packets are open at once, one for each value of
``s_axis_tid``, and their beats are interleaved. The dispatcher checks each header,
assigns the chunk to a slot of a lane and sends its beats down the broadcast
pipeline to that lane. The lane stores the raw plane and the exponent stream in its
SRAMs, decodes four codewords a cycle, joins each exponent with its sign and
mantissa and offers finished words to the merge pipeline, which carries them east to
the output.

A lane writes each SRAM 64 bits a cycle, so it takes eight cycles to store a beat
and can absorb one raw and one exponent beat in eight cycles. This is why
packets are interleaved and why raw and exponent beats alternate. At six lanes the
block finishes one chunk per 256 / 6 = 42.7 cycles on average, so a chunk with ``E``
exponent beats needs ``17 + E`` beats in 42.7 cycles. A chunk of five exponent beats
needs 22 x 512 / 42.7 = 264 bits a cycle, and a raw-exponent chunk of 33 beats keeps
the port busy 77% of the time. At eight lanes a raw chunk would need one beat more
than the port carries in 32 cycles, which limits raw traffic to 32 x 32 / 33, about
31 weights a cycle.

Chunk slots are granted by credit. The source starts with ``2 x NUM_LANES`` (12)
credits, spends one on each header and gets one back for each cycle in which
``s_axis_credit`` is 1. A header sent with a credit always finds a free slot, so a
busy lane does not hold the single ``s_axis_tready`` low.

Words of one chunk leave in row order. Words of chunks whose rows overlap leave in
the header order of those chunks, and words of other chunks interleave freely.

Port bound at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

The eight-lane derivative ``wdec_top8`` finishes a chunk in 256 / 8 = 32 cycles on
average, plus one eighth of a cycle for each escape. The port carries one beat a
cycle, and a chunk takes ``17 + E`` beats. A run is port-bound when its chunks need
more beats than their decode cycles. Its bound is then the decode cycles over the
beats, and otherwise the 99.5% target, so each run is held to the lower of the two.
Without escapes only chunks of 16 exponent beats are port-bound: raw-exponent chunks,
and Huffman streams longer than 7,680 bits. A raw chunk takes 17 + 16 = 33 beats for
32 cycles of decode, so the raw run is bounded at 32 / 33 = 96.97%. Uniform 7-bit
codes (15 bits a weight with the raw byte) make 14 exponent beats, or 31 beats for 32
cycles, so that run is not port-bound and keeps 99.5%. At six lanes the decode time
is 42.7 cycles and no chunk is port-bound.

.. list-table:: Bounds of the measured runs at eight lanes
   :header-rows: 1
   :widths: 22 20 18 20 20

   * - Run
     - Exponent beats
     - Beats a chunk
     - Decode cycles a chunk
     - Bound
   * - raw
     - 16
     - 33
     - 32
     - 96.97%
   * - uniform 7-bit
     - 14
     - 31
     - 32
     - 99.5%
   * - uniform 5-bit
     - 10
     - 27
     - 32
     - 99.5%
   * - uniform 3-bit
     - 6
     - 23
     - 32
     - 99.5%
   * - sizes
     - 4 to 9
     - 21 to 26
     - 32
     - 99.5%
   * - workload
     - about 6
     - about 23
     - about 32.5
     - 99.5%
   * - escapes
     - about 7
     - about 24
     - about 42
     - 99.5%

The workload needs about 71% of the port at eight lanes.

A lane's next chunk must be captured while the lane decodes its current one, within
256 cycles less the time from a completion to the next header for that lane, about
20 cycles. A source that interleaves eight packets evenly gives each an eighth of the
port, so a chunk takes ``8 x (17 + E)`` cycles to arrive, 264 for a raw chunk and 248
for uniform 7-bit codes. That is too slow, and it cost the eight-lane trial its raw
and uniform 7-bit figures. A chunk should therefore be sent at about the rate at
which its lane takes beats (see `Verification`_).


Decoding method
---------------

The lane uses the all-initial-state method of "High-throughput reconstruction of
Huffman-coded images" by Lin and Messerschmitt (section 2.1). The codeword length
is decoded in parallel at every bit offset of a window, and the results are then
joined by following codeword boundaries from a known start.

The exponent stream passes through a 64-bit window that steps by 32 bits. For each
of the 64 offsets, the length decode finds the codeword length (an escape counts as
its code plus 8 raw bits) and the next-codeword offset, and from those the two- and
four-codeword jumps. The values for the next 32 offsets are ready one word before
the window steps. The bit pointer always stays in the lower half of the window. Four
codes of at most 8 bits that start below offset 32 end inside the window, so each
cycle yields four codewords. A group that an escape carries past the window takes
one extra cycle, which the throughput target allows.

The pointer recurrence is the only loop that must close in one cycle. It holds one
32:1 selection of a registered four-codeword jump, the decision to step the window
and the fanout of that step. The step drives the enables of clock gates on the
window and jump registers, to avoid fanning out to thousands of multiplexer selects.
The four codeword offsets of a group are found one stage later by chained selection
over the registered next offsets, outside the loop. Four chained 64:1 selections
take about 340 ps each at the slow corner and cannot close in one cycle.

The next chunk's window and jumps are prepared behind the current chunk while it is
decoded. When the next chunk is already captured, at most one idle cycle falls
between the last group of one chunk and the first group of the next, and the pointer
restart stays within the loop budget.


Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Dispatcher
     - Takes the stream through a two-entry skid buffer with a registered
       ``s_axis_tready``. Checks each header, derives the beat count, assigns a
       slot and keeps the TID-to-slot map until TLAST. Records the wait mask of
       each chunk, drops bad chunks and returns credits. Sends an ABORT beat in
       place of the early or late TLAST beat of a chunk that took a slot. Holds four
       beat credits for each lane.
   * - Broadcast pipeline
     - One register stage per lane column along the spine. Carries the beat, its
       kind and slot, the lane select, the hold level of each slot and an idle bit
       for each lane that has no chunk in flight.
   * - Merge pipeline
     - One stage per column, flowing east. Each stage passes the upstream word or
       takes a word from one of its two lanes, by the rules under
       `Merge arbitration`_. A three-entry buffer at the east end drives
       ``wb_valid`` from a register and marks a chunk complete when its last word
       is accepted.
   * - APB register file
     - APB4 slave on ``pclk`` with control, status, error, snapshot and table
       staging registers. Holds ``apb_pready`` low for three cycles after the
       ``pclk`` reset synchronizer releases.
   * - Loader and status
     - Carries the table load, snapshot and error clear commands into the ``clk``
       domain, injects table beats, and keeps ``TABLE_VALID``, the sticky error
       bits and the counters.
   * - Reset and clock control
     - Reset synchronizers of both domains, the pipelined lane reset, and the clock
       gates.

The spine has one register stage per lane column on each of the broadcast, merge,
credit return, status and lane reset paths. Each lane-facing signal at the top is launched or
captured by a spine register in that lane's column.

Dispatcher timing
~~~~~~~~~~~~~~~~~

The dispatcher decides on one beat a cycle. It chooses the slot for the next header a
cycle ahead, from registered state, so a good header that follows a slot assignment in
the next cycle waits one cycle. Completions and drops free their slot, lower the hold
levels they release and queue their chunk credit one cycle after the dispatcher sees
them, so they stay off the path of the stream decision. A table load first passes on the
beats that stood in the input skid buffer when its request reached ``clk``, since their
headers may have transferred before the ``TABLE_LOAD`` write and must take the old table.
It then holds the stream for two cycles, one to request the injection and one to inject
the TABLE beat.

Merge arbitration
~~~~~~~~~~~~~~~~~

The slots of the output stream are owned by the lanes in turn, so each lane owns one
slot in every ``NUM_LANES`` cycles. A lane that has a word when its own slot reaches its
column always gets that slot, because no stage west of the owner takes it. An empty
slot can be taken by a lane in the owner's column or in a column east of it, and by any
lane when the owner has no chunk in flight, which the idle bits of the broadcast
pipeline show. A slot owned by a busy lane further east therefore passes a west column
empty even when a lane there has a word, so the merge is not fully work-conserving.

A stage does not count a lane's ``mw_valid`` in the cycle after it took a word, because
the lane has not yet seen the take and still shows the old word. A lane therefore
delivers at most one word every three cycles. The pipeline is told to move a cycle
before the output's ``wb_ready`` for that cycle is known, so the east buffer holds
three words (the output register and two spare entries) to keep room for the word
pushed in between.


Lane units
----------

A lane holds two chunk slots. Each slot owns a raw-plane buffer, an exponent buffer
and a set of table registers (398 bits), so one chunk can be captured while the
other is decoded. A lane decodes its chunks in header order, even when the later
chunk's capture ends first. A chunk whose codewords end well before ``LENGTH`` can
output its last word, and free its slot for the next header, while the exponent fetch
still reads its stream up to ``LENGTH``. The fetch therefore holds the ``LENGTH`` and
mode of its chunk from the start of each walk.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Input capture
     - Four beat buffers. Writes each RAW or EXP beat into its slot's SRAM, 64 bits
       a cycle, raw and exponent in parallel. Writes each TABLE beat into the table
       store and, on a HEADER, copies the chunk's table into the slot's table
       registers, or zeros for a raw-exponent chunk, whose index may name a table
       that was never loaded. Handles beats in arrival order and returns a beat
       credit as each buffer drains.
   * - Length decode
     - The 64-bit window with the length, next offset and two- and four-codeword
       jumps at each of the 64 offsets.
   * - Boundary resolution
     - The bit pointer loop, and the chained selection of the four codeword offsets
       one stage later.
   * - Symbol map and reassembly
     - Maps each codeword to its exponent or takes the raw exponent, joins it with
       its raw byte as {sign, exponent, mantissa} and assembles 32 weights into a
       word with its row. Two word buffers face the merge. A held chunk keeps its
       first word here until its hold level falls.


Memories
--------

Each lane contains five ``fakeram7_128x64`` macros (128 words of 64 bits, one
read-write port, 16.72 x 21.60 um). One macro holds 8,192 bits, which is a raw plane
of 1,024 bytes or the longest exponent stream, and 16 tables of 512 bits fill the
table store. The top has no macros.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Instance
     - Contents
     - Words
   * - ``u_raw0``, ``u_raw1``
     - raw plane of slot 0 and slot 1
     - raw beat ``r`` in words ``8r`` to ``8r+7``
   * - ``u_exp0``, ``u_exp1``
     - exponent stream of slot 0 and slot 1
     - exponent beat ``e`` in words ``8e`` to ``8e+7``
   * - ``u_tables``
     - 16 code tables
     - table ``t`` in words ``8t`` to ``8t+7``

Word ``8b+n`` holds bits ``[64n+63:64n]`` of its beat. Each instance is the
wrapper ``wdec_sram_128x64``, whose macro instance is ``u_macro``. The wrapper
registers the read data before any logic, so a read requested in cycle ``t`` gives
its data at ``rdata`` in cycle ``t+2``. A write in cycle ``t`` is done at the end of
the cycle, and a macro cannot read and write in the same cycle.

The macro's only timing view is typical, with read data 218 ps after the clock, and
its inputs need about 55 ps of hold. Any figure that includes a macro path is
therefore an estimate.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Clock
     - Port
     - Period
   * - ``clk``
     - southwest corner
     - 909 ps in ``func``, 10 ns in ``shift``
   * - ``pclk``
     - south edge, centre
     - 10 ns in both modes, asynchronous to ``clk``

The block has two modes. In ``func`` the clocks run at their functional rates. In
``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz. ``scan_en`` is also the
test enable of the clock gates, so gated registers shift in ``shift`` mode.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are
asserted asynchronously and released through two-flop reset synchronizers. All
other flops reset synchronously, because the ASAP7 scan flops have no asynchronous
reset. Each lane receives a synchronous reset through one spine register per column
and registers it once more inside. *WDEC interface* (section Resets) gives what a
reset of either domain alone does.

The wrappers ``wdec_sync2`` and ``wdec_reset_sync`` are the only modules that hold
asynchronous crossings. Quasi-static levels, such as the ``clk`` reset state and the
sticky error bits, cross through two-flop synchronizers. Commands and snapshots
cross by a four-phase request and acknowledge handshake with the data held stable.
A reset of one domain alone must not break that hold, so the ``clk`` domain takes no
command for 64 cycles after its reset, and the ``pclk`` domain resets the command
data one cycle after the requests. *WDEC interface* (section Commands across a
reset) gives the outcomes and the clock ratios for which both rules hold.
Each crossing and each asynchronous input is bounded by a maximum delay of one
``clk`` period (0.909 ns). This keeps the bits of a held bus within one destination
cycle of each other and leaves the synchronizers their settling time.


Scan
----

Each scan chain holds the flops of one clock domain, at most about 2,500 of them.
A chain load then takes 2,500 shift cycles, or 25 us at 100 MHz. A lane has five
chains, all in ``clk``. The top has five more, four in ``clk`` and one in ``pclk``.
This allows 12,500 flops in a lane, and 10,000 ``clk`` and 2,500 ``pclk`` flops in
the top. The scan outputs are tied low in the RTL, and the chains are stitched by
location after placement.

.. list-table:: Scan port mapping (``N`` = ``NUM_LANES``)
   :header-rows: 1
   :widths: 40 35 25

   * - Bit of ``scan_in`` and ``scan_out``
     - Chain
     - Domain
   * - ``5k + j`` for lane ``k``, ``j`` = 0 to 4
     - chain ``j`` of lane ``k``
     - ``clk``
   * - ``5N + j``, ``j`` = 0 to 3
     - top chain ``j``
     - ``clk``
   * - ``5N + 4``
     - top chain 4
     - ``pclk``

At six lanes both buses are 35 bits wide.


Floorplan
---------

Lane
~~~~

The lane's outline is sized from its synthesized standard-cell area. Utilization is
the placed standard-cell area (taps counted, fill and decap not) over the core less
the macros and the parts of their 2 um halos that lie inside it. The cells are grown
by 25%, the growth expected after synthesis, and must fill 48% of that area at the
end of the flow.

The lane synthesizes to about 29,000 cells in 4,755 um², about 0.16 um² a cell.
The first placements grew the area by 18% (scan flops 11%, repair buffers 5%, taps
1%), and the clock tree and hold repair are expected to add about 7%. The five macros
with the halo inside the core take 2,331 um², so the core needs
4,755 x 1.25 / 0.48 + 2,331 = 14,714 um². With a 1.5:1 die, a 2.16 um core margin
and the die rounded to whole steps (2.16 um in y and 1.728 um in x), the lane is
155.52 x 103.68 um. The placed lane fills 44.3% of its core and should end near 47%
after the clock tree and hold repair.

All signal pins lie on the south edge in LEF terms, which faces the spine, between
the two macro columns, on M3 and M5, with the clock pin at the centre on M5. The
span between the columns is about 114 um and offers about 2,370 M5 tracks at 48 nm,
so the 1,066 pins fit on alternate tracks.

The macros keep R0 or MY orientation. Their pins are on M4 along one side edge (the
west edge in R0), and each macro stands with that edge toward the logic it serves.
The raw-plane buffers stand at the south ends of the west and east core edges, next
to the output pins, with the exponent buffers above them. The west column is in MY
and the east column in R0. The table store stands at the centre of the north edge in
R0.

Top
~~~

The top has two rows of three lanes with a horizontal spine between them. The upper
row is in R0 and the lower row is mirrored (MX), so both face the spine. Lane ``k``
stands in column ``k/2``, in the upper row when ``k`` is even. Channels between
lanes are 11.88 um wide, so that the lane pitch of 167.4 um is a multiple of the top's
5.4 um M7 grid and every lane's centre line meets it alike (see Layers and power
grid). Placement puts the lanes on a 0.144 um grid, which moves the outer columns
0.072 um east, so the channels measure 11.81 and 11.95 um.

Three lanes and two channels take 3 x 155.52 + 2 x 11.88 = 490 um. The two rows take
207 um, and with a spine of 47.52 um and 2.16 um core margins the die is about
261 um high. At 2.5:1 it is about 655 um wide, so the spine runs about 80 um past the
lanes at each end. At least 8.64 um is kept at each end for the pin stages. The
outline of the six-lane top comes from its placement and is given in the run records.
The spine carries about 1,050 bus signals (the 512-bit
broadcast and merge buses with their control). Over 47 um, M4 offers 980 tracks and
M6 730, and M2 adds what the spine's cells leave, about 2,000 tracks in all. At its
ends the spine must hold the west bus (519 pins) and the east bus (530 pins). Alternate
tracks of M4 alone give 490 places, so those pins need M4 and M6 together.

The dispatcher fills the west end of the spine, the output buffer the east end, and
the APB logic sits near the centre, where the APB wires arrive over the lower row on
M7.

.. list-table:: Ports by edge
   :header-rows: 1
   :widths: 25 45 30

   * - Interface
     - Ports
     - Edge and layers
   * - Input stream
     - ``s_axis_*``
     - west, at the spine, M4 and M6
   * - Output
     - ``wb_*``
     - east, at the spine, M4 and M6
   * - Control
     - ``apb_*``, ``irq``, ``pclk``, ``presetn``
     - south, centre
   * - Clock and reset
     - ``clk``, ``rst_n``
     - south, within 10 um of the west corner
   * - Test
     - ``scan_en``, ``scan_in``, ``scan_out``
     - south

Eight-lane top
~~~~~~~~~~~~~~

The eight-lane derivative ``wdec_top8`` has the same rows about a spine, with four
columns. Four lanes and three channels take 4 x 155.52 + 3 x 11.88 = 657.7 um, and
with 8.64 um for the pin stages and 2.16 um core margins at each end the die is
680.83 um wide after rounding. The spine is 56.16 um high, so the die is 267.84 um high,
2.54:1 and 182,354 um², under the goal of 185,000 um². A 2.5:1 outline would be
272.16 um high after rounding and 185,295 um². The extra 8.64 um of spine over the
six-lane top gives the spine's cells room, since the spine no longer runs past the
lanes. The rows are moved 0.43 um east of centre, so that each lane's centre line
meets the M7 grid as in the six-lane top, which leaves 9.9 um west and 8.9 um east of
the lanes.

The APB logic is held in a region at the centre of the spine's south half, under the
APB pins, and the output stage stands at the east end. The placer keeps every cell
that is not a member out of a region, clock and hold buffers too, so a region must be
small and must not lie across the spine's buses. No region could hold the dispatcher
at the west end: with the input skid buffer it missed setup at the clock tree, and
alone it overflowed the global route where the stream crossed it. The dispatcher is
therefore placed by timing, in the second column's stretch of the spine, and the
stream runs along the spine to it. The record ``runs/top8-route-1.rst`` gives the
attempts.

The derivative has its own bump map, on the same 50 um pitch, 14 columns by 5 rows
across its die, with the first pad centred at (15.2, 33.92) um. There every VDD pad
covers two M9 straps. The grid is the six-lane top's.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Lanes route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.
The lane's grid ends in M6 straps, which are its supply pins. The top joins them
with M7 straps and feeds them from an M8 and M9 mesh. The top's supplies enter at
micro-bumps on M9, VDD and VSS alternating on a 50 um square pitch, and those bump
sites are the sources for IR analysis.

The top's M7 straps stand 5.4 um apart for each net, in VSS and VDD pairs 0.82 um
apart that straddle every lane's centre line. Its M8 and M9 straps are 2 um
wide, the widest that the deck allows, VDD and VSS alternating, each net every 8.4 um.
Each bump's 16 um pad lands on the one or two straps of its net that lie wholly under
it. The sign-off IR check draws each lane's current from the middle of each of the
lane's M6 supply pins (0.288 um wide), so the M7 straps next to that line take most of it.
With single 1.6 um M8 and M9 straps every 25 um and M7 straps 10.8 um apart, that
check found 8.4% of drop at the top (run record signoff-2): most of it lay in the
first microns of M9 and M8 from each bump, and along the lanes' M6 pins.

The M7 straps stop short of a band along each lane's pin edge, from 1.5 um outside
the lane to 1.0 um inside it. The lane's pins are densest about its centre line,
where the supply pair stands, and with the straps across them the global router
found the gcell edges into those pins short of tracks (run record top-route-3).
The lane's lowest M6 supply pins lie beyond the band, and each strap keeps its vias
to M8 on both sides of it.

The requirement of 3% static IR drop per rail is shared between the levels, because
their drops add. The lane gets 1.0% (6.3 mV at 0.63 V) and the top 2.0% (12.6 mV).
Sign-off counts each SRAM at the power of its Liberty view at the workload, 3.09 mW in run
handoff-power-lane, plus the 3 mW for each SRAM that the limits add, 6.09 mW in all.


Clock tree
----------

The ``clk`` root is at the southwest corner. A buffered trunk runs north on M7 to
the spine and east along it on M6, both under a double-width, double-spacing rule.
A balanced tree along the spine reaches the two lane clock pins of each column and
the spine registers.

The spine centre is about 130 um north of the corner and the last column's centre
about 494 um east of it, so with the branch to the pin the farthest lane clock pin is
about 640 um of trunk from the port. Repeated on M6 and M7 the trunk costs about
0.42 ps/um at the slow corner, which is 270 ps. On M4 and M5 the same trunk costs
325 to 390 ps, and at the flow's default clock wire RC (51 ohm/um) 500 ps or more.
The tree is therefore built with the clock wire RC of M6 and M7.

.. list-table:: Clock budgets at the slow corner
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Budget
     - Derivation
   * - Top tree, port to lane pin
     - 350 ps
     - 270 ps trunk, 80 ps spine branches and drivers
   * - Lane tree, pin to flop or macro
     - 200 ps
     -
   * - Margin
     - 45 ps
     -
   * - Insertion, port to every flop and macro
     - 595 ps
     - requirement
   * - Skew inside a lane
     - 40 ps
     -
   * - Skew between lane pins
     - 30 ps
     -
   * - Skew of spine registers against lanes
     - 30 ps
     -
   * - Skew over the block
     - 100 ps
     - requirement

Port budgets count from the mean clock arrival at the registers, not from the clock
port, so the insertion delay does not eat into them. The port registers must stay
within the sign-off skew window of that mean. SRAM clock pins may be clocked early to
save hold buffers. Clock cells use LVT or SLVT with integer drives.

In the lane, each SRAM clock pin (25 fF) has a BUFx12f of its own beside it. The buffer is fed
from the input net of the nearest leaf buffer that clocks flip-flops, behind no clock gate, and
whose input the clock reaches within 10 ps of the median of all such leaf buffers, so the SRAMs
are clocked with the lane's flip-flops. The lane's timing view gives the latest of its clock pins
as its ``max_clock_tree_path``, and the top's tree balances its own registers to the lane pin's
arrival plus that delay, so a late SRAM would make the top's registers the block's latest. At the
slow corner the lane's flip-flops are clocked 181.1 to 211.1 ps after its ``clk`` pin and its
SRAMs 198.4 to 215.7 ps (run record clock-1).

At the top, each clock gate is moved to the middle of the registers that it clocks
before the tree is built, so that its gated branch starts among them. Left by its
enable logic, one merge stage's gate stood 117 um from its registers and made them the
latest of the block, 12 ps over the skew budget in flat timing (run record
top-route-2).


Placement ECO
-------------

The detailed router does not know the deck's rule V0.M1.AUX.3: where a cell's V0 sits in a short
horizontal M1 stub of a pin, the M1 over it must match the V0's width on two opposite sides. On
pin B of OR2x2, whose stub ends 5 nm past its V0, the router once crossed the stub with an M1 wire
between two VIA12 of a net passing through the pin, and left M1 wider than the V0 on every side.
A stage after routing moves each cell named for this in ``flow/eco_cells.tcl`` by the nearest free
site along its row, takes the wires off its nets, and routes them again, which reaches the pin on
other M1 tracks. The names hold for one layout: after any change ahead of routing, the layout's
markers of that rule are read again and the list follows them. ``make signoff`` reads the rule
alone over the whole GDS of the lane, the top and the eight-lane top (``make lane-aux3``,
``top-aux3`` and ``top8-aux3``), and fails on any marker.


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Budget
   * - Period
     - 909 ps, less 27 ps setup uncertainty (8 ps for hold), with a 5% derate on
       cells and nets and 10% on SRAMs
   * - Pointer loop
     - at most 85% of the period (773 ps) at placement
   * - SRAM read path
     - 240 ps clock to data, then one register
   * - Lane port delays
     - 364 ps input and output delay on each lane port
   * - Top port delays
     - *WDEC integration*, section Port timing
   * - Lane cells
     - about 29,000 synthesized and 32,300 placed, limit 52,000
   * - Top cells
     - about 20,500 synthesized, limit 28,000
   * - SLVT
     - at most 35% of instances at each level, spent first on the pointer loop
   * - Hold-fix cells
     - under 10% of cell area at each level
   * - Banned cells
     - none in any netlist, clock tree and repair buffers included

The usable period at the slow corner is (909 - 27) / 1.05 = 840 ps. At 25 to 35 ps
a gate level, including wire, a pipeline stage holds about 12 to 14 simple gate
levels. The pointer loop is held to 773 ps at placement, leaving about 67 ps for the
detours and coupling that routing adds. The SRAM read path takes 218 ps x 1.10 =
240 ps, and the wrapper register captures it with no logic in between.

The lane's port budgets come from the top. The top side of a lane port, a spine
register and its wire to the lane pin, gets 40% of the period, and the lane side
gets 60%. Each lane port therefore has 0.40 x 909 = 364 ps of input or output delay,
and each lane input and output goes straight to or from a flop at the lane's edge.

The hold-fix budget must cover input padding. Stream inputs are timed with a
minimum input delay of 0 ps and need about 40 ps each. At the top the flow repairs
hold only where it is missed, to 6 ps, and pads the clocked inputs 25 ps beyond
the SDC. The margin covers the sign-off extraction, which reads the top's scan hops
up to 2.4 ps thinner than the flow's (run record flat-2). The padding is needed
because the SDC counts the inputs' budget from the mean clock arrival of the top's
own registers, which lies 19 to 24 ps after that of the whole block, lanes
included, which flat timing uses (run record top-route-2). Each SRAM input needs about
55 ps, which is about two BUFx2 (0.073 um² each) at the fast corner. A lane has
5 x 73 = 365 macro inputs, so its padding comes to about 53 um², or 1.1% of its
synthesized cell area.

The credit round trip from the dispatcher to the farthest column and back was
estimated at 17 to 20 cycles with four columns, and three columns shorten it. A
raw-exponent chunk needs 33 beats in 256 cycles, 0.13 beats a cycle. Four beat
buffers carry up to 4 / 20 = 0.2 beats a cycle, and three would still give 0.15.

At 4 weights a cycle a chunk takes 256 cycles. A throughput of 99.5% allows
256 x (1 / 0.995 - 1) = 1.29 idle cycles a chunk, so the chunk switch may cost at
most one cycle, which gives 99.6%. At six lanes the block makes 0.75 words a cycle,
so the output must accept a word in three cycles of four to hold the target. The
merge takes at most one word from a lane every three cycles, 2.7 times the lane's
need of one word in eight.


Cell list
---------

A script reads the installed ASAP7 Liberty files of the LVT, RVT and SLVT flavours at
build time and writes the approved cell list and its complement. It bans the cells
with a fractional drive strength (drive names such as xp33, xp5, x1p5 or x2p67) and
the AND-OR-invert and OR-AND-invert cells with more than five inputs, counted from
their Liberty pins. The SRAM-Vt flavour and the multi-bit flops of the FAKE files are
not on the list.

Physical-only cells without a Liberty view (tap, filler and decap cells) have no
drive strength and are outside the rule.

Synthesis, each repair step and the clock tree take the complement as
``dont_use``. A check counts banned instances in each netlist and writes a
cell-usage report for each level.


Sizing
------

``NUM_LANES`` is 6 or 8, whichever brings ``NUM_LANES`` x lane cells + top cells
nearer 222,000, counted at the first synthesis of the full RTL. The lane and the
eight-lane top were synthesized by the flow, and the six-lane top by the same script
with the package set to six lanes (``runs/sizing-1.rst``).

.. list-table:: Cells at the first synthesis
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Lanes
     - Lane cells
     - Top cells
     - Total
     - From 222,000
   * - 8
     - 29,050
     - 23,837
     - 256,237
     - +34,237
   * - 6
     - 29,050
     - 20,471
     - 194,771
     - -27,229

Six lanes are nearer, so ``NUM_LANES`` is 6. The placed counts agree, at about
225,000 cells for six lanes and 296,000 for eight. The lane is larger than the
26,000 cells first estimated, mostly because the approved flops have only an
inverted output, so each register bit costs a flop and an inverter, and the lane
holds about 7,900 register bits. Placement of the eight-lane top added about 13,600
buffers on the spine's wide buses and reached 37,487 cells. The top's limit of 28,000
cells applies to the synthesized netlist, which the size check of the sign-off
counts, so both tops meet it (20,471 and 23,959 own cells), while their placed and
final netlists hold more.

``NUM_LANES`` must stay even, because the lanes stand in two equal rows. It is set
in the package ``wdec_pkg`` (``rtl/wdec_pkg.sv``), which both the top and the
testbench read. At six lanes the block has 30 macros, three lane columns, 12 slots
for 8 streams and 35-bit scan buses.

The throughput figure of the workload run (``FIGURE throughput_pct``) is 100 times
the ideal cycles over the measured cycles in the steady part of the run. The ideal
is one quarter of the weights plus the escapes, divided by ``NUM_LANES``. The ideal
counts a whole cycle for each escape, and the lane absorbs most of it, so runs rich
in escapes print figures above 100%. Raw chunks are measured in a run of their own
(``FIGURE raw_throughput_pct``). An eight-lane trial measured 95% on the uniform 7-bit
run and 91% on the raw run, where six lanes reach 100%. Both losses came from the
bench's even interleave of eight packets, and the eight-lane bench now holds each run
to its bound (`Port bound at eight lanes`_).


Verification
------------

The self-checking testbench drives ``wdec_top`` at the lane count of the package,
six lanes, and is selected by ``+test=NAME``. You run one test with
``make sim TEST=NAME SEED=N``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - sustained Huffman chunks at full input rate, with the throughput figure and
       the activity for power analysis
   * - uniform
     - full-rate runs on tables of uniform 3-, 5- and 7-bit codes, a figure each
   * - escapes
     - escapes at every window phase, with its figure
   * - raw
     - raw-exponent chunks, with the raw throughput figure
   * - sizes
     - chunk sizes spread over 4 to 9 exponent beats at full rate
   * - order
     - overlapping rows, including a dropped chunk releasing its waiter, a chunk
       overlapping two earlier chunks, overlap inside one lane and overlap across
       columns under backpressure
   * - tables
     - consecutive chunks on different tables under output backpressure, a ``clk``
       reset during a table load, and reloads of a table just after a header on it
       has transferred while a raw chunk holds the stream, which must decode with
       the old table
   * - errors
     - each kind of malformed packet followed by good traffic, error bits, clear and
       ``irq``, back-to-back errors, and chunks whose ``LENGTH`` runs past their
       stream, each followed by a chunk in the same slot
   * - resets
     - each reset alone in mid-traffic, and an access in the first cycle after
       each reset ends
   * - backpressure
     - long output backpressure
   * - model
     - chunks written by the reference model in ``tests/cases``, checked word for
       word
   * - handshake
     - each command cut by a reset of either domain alone across its handshake,
       with assertions that the command data and the snapshot bank hold
       while the other domain can take them

At six lanes the window of each throughput figure leaves out one chunk per lane at
each end, and every measured run is held to 99.5%. The bench exempts a run that needs
90% of the port, and at six lanes no run does.

Eight-lane bench
~~~~~~~~~~~~~~~~

``make top8-src`` copies the RTL and the testbench, applies the eight-lane patches in
``top8/``, and sets ``NUM_LANES`` to 8. You run one test with
``make top8-sim TEST=NAME SEED=N``, and all runs with the derivative's sign-off bench
check. The eight-lane bench departs from the six-lane one in the points below, each
written on ``NUM_LANES``, so the patched bench also passes at six lanes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Point
     - Eight-lane bench
   * - Source order
     - A header goes first, unless a header transferred in the cycle before, which
       the dispatcher would hold for a cycle. Otherwise the open packet with the
       oldest header sends.
   * - Source pace
     - Each packet that takes a slot sends at most one beat in
       ``(12 + NUM_LANES) / 4 + 1`` cycles, 6 at eight lanes. A packet dropped at
       its header is not paced.
   * - Window
     - The window leaves out a round of credits, two chunks per lane, at each end,
       and each measured run sends two chunks per lane more.
   * - Bound
     - Each measured run prints ``FIGURE NAME_pct`` and ``FIGURE NAME_bound_pct``
       and fails below its bound, derived from the beats of the chunks in its
       window (`Port bound at eight lanes`_).
   * - Snapshot timing
     - ``WORDS_OUT`` counts the words that transferred by cycle ``t - 3 - N / 2``
       and ``CHUNKS_DONE`` the completions by ``t - 4 - N / 2``, where ``t`` is the
       snapshot edge, because each return stage of the spine adds a cycle.
   * - TIDs
     - The tables run gives its two open chunks the last two TIDs.

The pace follows from the lane's beat credits. A payload beat holds a beat buffer for
``14 + 2c`` cycles in column ``c``, from the dispatcher's credit to its return, so the
four buffers of the farthest column take one beat in ``(12 + NUM_LANES) / 4`` cycles,
5 at eight lanes. A pace of 6 cycles brings a raw chunk in 198 cycles. A faster
packet fills its lane's buffers and holds ``s_axis_tready`` low for every TID. The
fill needs a window of its own because the first round of credits is spent before any
chunk completes, and at eight lanes those 16 chunks take more beats than the port
carries while the lanes decode their first chunk (496 for uniform 7-bit codes against
about 256 cycles).


Changes to the first architecture
---------------------------------

A second review of the architecture (*WDEC design review*, rows SR-1 to SR-6) led
to the following changes. This specification holds the changed behaviour.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Topic
     - First architecture
     - Now
     - Reason
   * - Completion
     - a credit returned when a chunk's decode ended
     - a chunk completes when its last word is accepted at the output
       (``wb_valid`` and ``wb_ready``), or when it is dropped, and its slot and
       credit are released then
     - A slot identity must stay valid until the chunk's last word has left the
       block, or a later overlapping chunk can overtake it in the merge (SR-4).
   * - Overlap wait
     - a chunk tagged with one earlier overlapping chunk
     - a wait mask over every earlier overlapping chunk in flight, cleared by
       completion or drop, and sent to the lanes as a hold level per slot with
       the beats
     - A chunk overlapping two earlier chunks waited for only one (SR-2), and a
       dropped chunk never released its waiter (SR-1).
   * - Decode order
     - decode order of a lane's two slots left open
     - each lane decodes its chunks in header order
     - Decoding a held later chunk first could block the lane and deadlock the
       block (SR-3).
   * - Error reporting
     - toggle synchronizers for error events
     - sticky error bits in the ``clk`` domain, level-synchronized to ``pclk`` and
       cleared by a handshake
     - Toggles lost errors that came close together, and a ``clk`` reset alone
       showed a false error (SR-5).
   * - Chunk switch
     - decode pipeline refilled at each chunk
     - next chunk prepared behind the current one, at most one idle cycle
     - A refill misses 99.5% (SR-6).
   * - ``TABLE_VALID``
     - set once all lanes had written the table
     - set when the table beat is injected
     - Each lane handles its beats in arrival order, so any header accepted after the
       injection reaches each lane behind the table beat. Waiting for the lanes would need a
       return path and gains nothing.


Changes made in the design
--------------------------

The design as built departs from the architecture in the points below. This
specification and *WDEC interface* hold the built behaviour.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Topic
     - Architecture
     - Built
     - Reason
   * - Lane count
     - eight lanes, 40 macros, four columns, 45-bit scan buses
     - six lanes, 30 macros, three columns, 35-bit scan buses, 12 chunk credits
     - Six lanes bring the block nearer 222,000 cells (`Sizing`_).
   * - Lane size
     - 26,000 cells, 128 x 86 um
     - about 29,000 cells synthesized and 32,300 placed, 155.52 x 103.68 um
     - The approved flops have only an inverted output, so each register bit costs
       a flop and an inverter. The outline now follows the synthesized area
       (`Lane`_).
   * - Merge arbitration
     - work-conserving, each lane served at least once every ``NUM_LANES`` cycles
     - output slots owned by the lanes in turn, with empty slots reused east of
       their owner or when the owner is idle
     - An owner with a word never loses its turn, and the unit bench of the merge
       measured 1.0000 words a cycle at eight lanes with every lane loaded.
   * - Word rate of a lane
     - one word in two cycles
     - one word in three cycles
     - A lane's ``mw_valid`` in the cycle after a take still shows the taken word,
       so the merge does not count it. The lane needs one word in eight cycles.
   * - Output buffer
     - two-entry skid buffer
     - output register and two spare entries
     - The merge pipeline is told to move a cycle ahead of the output's ready, so
       the buffer keeps room for the word pushed in between.
   * - ``apb_pready`` after reset
     - 1 as soon as the ``pclk`` domain leaves reset
     - 1 from the fifth rising ``pclk`` edge after ``presetn`` rises
     - The synchronizers of ``STATUS``, ``ERROR`` and the command acknowledges then
       hold sampled values before the first access completes.
   * - Table load cut by ``presetn``
     - contents of the index unspecified, the index may be marked valid
     - the load is cancelled unless the dispatcher has accepted it, and an accepted
       load writes the whole staged table to its own index
     - The ``clk`` side copies the index when it takes the request, and the
       ``pclk`` side holds the staged table until the requests have fallen.

RTL changes
-----------

The RTL and the testbench of the lane and the top are in ``rtl/`` and ``tb/``, and the
eight-lane top is made from them with the patches in ``top8/``. A change to the block is
made in these files, and every level is then laid out again from synthesis and signed
off. The functional ECO that carried the reset handling of *WDEC interface* (section
Commands across a reset) into the routed layout of release 1.0 (``eco.mk``, ``eco/``,
``flow/eco1.tcl`` and the scripts it calls) is kept outside the build and CI. It runs at
commit c8ad5b6 (release 1.2), where the Makefile includes ``eco.mk``. The lane's outline
is 155.52 x 103.68 um and the top's 654.91 x 261.36 um.
