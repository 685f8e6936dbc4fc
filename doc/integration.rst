================
WDEC integration
================

WDEC is delivered as the hardened top level ``wdec_top``, which contains six placed
copies of the lane partition ``wdec_lane`` and 30 SRAM macros (``fakeram7_128x64``, five
in each lane). You place it where the fetch unit's stream arrives at the west edge and
the weight buffer takes the output at the east edge, with the clock entering at the
south-west corner. The ports, registers and stream format are specified in *WDEC
interface*, and the floorplan, clocking and budgets in *WDEC specification*.

The measured figures below come from release-8, the sign-off run of release 1.5 (commit
6557bc9), and from the project's checks in that run. The eight-lane top's power and IR figures
come from its second sign-off run, since the first counted the lanes without their power
(*WDEC release notes*, section Release 1.5).


Views
-----

``make views`` builds the hand-off views of each level in ``build/<level>/views/``. The
top that you take is ``wdec_top``, whose views are in ``build/wdec_top/views/``. The
lane's views are what the top was built and signed off on, and you need them only to
rebuild the top.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``<level>.gds``
     - Layout with the standard cells, the SRAMs and, at the top, the lanes merged in
   * - ``<level>.lef``
     - Abstract with the signal pins, the supply pins and the obstructions
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models at the slow (0.63 V, 100 C), typical (0.70 V, 25 C) and fast
       (0.77 V, 0 C) corners. Each corner is written in a session of its own from the
       routed design and its own extraction.
   * - ``<level>.v``
     - Final gate-level netlist with the scan chains stitched, the clock tree and all
       repair and hold buffers
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the routed design at each corner
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - Constraints of the two modes as read on the final layout, with the reference pin
       of every port budget named (see `Port timing`_ and `Scan`_)
   * - ``<level>_cells.rpt``
     - Cell usage of the final netlist by cell, Vt flavour and origin (clock tree,
       setup, slew and hold repair, port buffers), with the SLVT and hold-fix shares
       and the count of banned cells
   * - ``<level>_pins.csv``, ``<level>_pins.txt``
     - Every pin of the abstract with its edge, layer and position, and a summary by
       port

The cell-usage reports of the release are kept in
``runs/cells-wdec_lane.rpt``, ``runs/cells-wdec_top.rpt`` and ``runs/cells-wdec_top8.rpt``, written by ``scripts/cell_usage.py`` in release-8.


Instantiation
-------------

Instantiate the top without a parameter override. ``NUM_LANES`` defaults to the
value in the package ``wdec_pkg``, which is 6, and the views are built for that
value. The scan buses are ``5 x NUM_LANES + 5`` bits wide (35 at six lanes).

.. code-block:: systemverilog

   wdec_top u_wdec (
     .clk           (wdec_clk),
     .rst_n         (wdec_rst_n),
     .pclk          (apb_clk),
     .presetn       (apb_rst_n),
     .s_axis_tdata  (fetch_tdata),
     .s_axis_tvalid (fetch_tvalid),
     .s_axis_tready (fetch_tready),
     .s_axis_tlast  (fetch_tlast),
     .s_axis_tid    (fetch_tid),
     .s_axis_credit (fetch_credit),
     .wb_data       (wbuf_data),
     .wb_addr       (wbuf_addr),
     .wb_valid      (wbuf_valid),
     .wb_ready      (wbuf_ready),
     .apb_paddr     (apb_paddr[11:0]),
     .apb_psel      (apb_psel_wdec),
     .apb_penable   (apb_penable),
     .apb_pwrite    (apb_pwrite),
     .apb_pwdata    (apb_pwdata),
     .apb_pstrb     (apb_pstrb),
     .apb_pprot     (apb_pprot),
     .apb_prdata    (apb_prdata_wdec),
     .apb_pready    (apb_pready_wdec),
     .apb_pslverr   (apb_pslverr_wdec),
     .irq           (wdec_irq),
     .scan_en       (test_scan_en),
     .scan_in       (test_scan_in[34:0]),
     .scan_out      (test_scan_out[34:0])
   );


Floorplan
---------

The die is 654.912 x 261.36 um (171,168 um², 2.51:1). The six lanes, each
155.52 x 103.68 um, stand in three columns and two rows about a horizontal spine. The
upper row is placed as drawn (``N``) and the lower row mirrored about the x axis
(``FS``), so that every lane faces the spine with its pin edge. Origins are in um from
the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Lane
     - Column
     - Row
     - Origin (x, y)
     - Orientation
   * - ``u_lane[0]``
     - 0
     - upper
     - 82.368, 153.36
     - N
   * - ``u_lane[1]``
     - 0
     - lower
     - 82.368, 2.16
     - FS
   * - ``u_lane[2]``
     - 1
     - upper
     - 249.696, 153.36
     - N
   * - ``u_lane[3]``
     - 1
     - lower
     - 249.696, 2.16
     - FS
   * - ``u_lane[4]``
     - 2
     - upper
     - 417.168, 153.36
     - N
   * - ``u_lane[5]``
     - 2
     - lower
     - 417.168, 2.16
     - FS

The spine runs from y = 105.84 to 153.36 um (47.52 um) over the whole width and holds the
top's logic: the input stage and dispatcher, one broadcast, merge and return stage per
column, the APB register file and the output stage. The channels between lane columns
are 11.81 and 11.95 um wide and carry only the M7 power straps and top signal wires over
filler rows.

The two ends of the die beyond the lanes are nearly empty:

* The west end (x = 0 to 82.4 um) holds the ``clk`` reset synchronizer in an 8.64 um
  fence at the south-west corner of the core, next to ``rst_n``, the root and trunk of
  the ``clk`` tree running north on M7, and the stream's wires into the spine. Its rows
  above and below the spine hold tap and filler cells only.
* The east end (x = 572.7 to 654.9 um) holds the output stage (about 1,500 cells) in
  the spine. Its rows above and below hold filler only.

The ends are kept so that the spine's end stages sit next to the stream and output
pins. There is no decap in the design, and the ends are not free for your cells: the
abstract obstructs the whole outline.

Keep-outs and layers
~~~~~~~~~~~~~~~~~~~~

The top's LEF obstructs M1 to M9 over the whole outline, so you route no signal over the
block and place none of your cells inside it. Reach each pin from outside the die edge on
the pin's own layer. Inside the block the layers are used as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layers
     - Use
   * - M1
     - Cell pins and rails
   * - M2 to M7
     - Top signal routing (the clock tree on M4 to M7), and the M7 power straps
   * - M2 to M6
     - Lane signal routing (the lane's clock on M4 to M6, its pins on M3 and M5, its
       supply pins on M6)
   * - M8 and M9
     - Power only: the block's mesh, with the supply pins on M9. Keep chip signals off
       them over the block.

The top's own wiring uses M1 to M7, most of it on M4, M6 and M2, and none of M8 or M9.


Pins
----

All signal pins sit on the die edge. The stream and output pins are placed by the pin
placer across the spine's height on M4 and M6, so the bits of a bus are not in index
order along the edge. ``<level>_pins.csv`` gives every pin's position and layer.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 22 32

   * - Ports
     - Edge
     - Layers
     - Span (um)
     - Notes
   * - ``s_axis_*``
     - west
     - M4, M6
     - y 108.43 to 144.30
     - ``tdata`` 296 bits on M4 and 216 on M6
   * - ``wb_*``
     - east
     - M4, M6
     - y 109.45 to 145.93
     - ``wb_valid`` on M4 at y = 132.20, ``wb_ready`` on M6 at y = 132.24
   * - ``clk``, ``rst_n``
     - south
     - M7
     - x 9.744 and 9.872
     - at the south-west corner
   * - ``pclk``, ``presetn``
     - south
     - M7
     - x 191.38 and 192.14
     -
   * - ``apb_*``, ``irq``
     - south
     - M7
     - x 164.75 to 490.13
     - ``apb_prdata`` x 226.4 to 245.1, ``apb_pwdata`` x 211.9 to 239.8, ``irq`` x 233.62
   * - ``scan_en``
     - south
     - M7
     - x 170.90
     -
   * - ``scan_in``, ``scan_out``
     - south
     - M7
     - x 15.12 to 551.57
     - each bit near the chain it feeds

The supply pins VDD and VSS are M9 straps (78 and 79 shapes) across the block.


Port timing
-----------

Each budget below is the part of the cycle that your side of the port may use: an input
must arrive no later than the budget after the clock edge, and an output is captured by
your register the budget before the next edge. The budgets count from the mean clock
arrival at the block's registers, not from the clock port, so you time them against your
own registers' clock at the same point of the chip's tree. The minimum delay is 0 ps on
every port, and the block pads its own inputs for hold.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Interface
     - Ports
     - Input delay
     - Output delay
   * - Stream, ``clk``
     - ``s_axis_*``
     - 410 ps
     - 410 ps
   * - Output, ``clk``
     - ``wb_*``
     - 365 ps
     - 365 ps
   * - APB, ``pclk``
     - ``apb_*``, ``irq``
     - 5 ns
     - 5 ns
   * - Test ports, ``clk``, ``func`` mode
     - ``scan_en``, bits 0 to ``5 x NUM_LANES + 3`` (0 to 33) of ``scan_in`` and
       ``scan_out``
     - 410 ps
     - 410 ps
   * - Test ports, ``pclk``, ``func`` mode
     - bit ``5 x NUM_LANES + 4`` (34) of ``scan_in`` and ``scan_out``, the ``pclk``
       chain
     - 4 ns
     - 4 ns
   * - All ports, ``shift`` mode
     -
     - 4 ns
     - 4 ns

The block's timing assumes each input driven by a ``BUFx4_ASAP7_75t_R`` and each output
loaded with 10 fF. ``rst_n`` and ``presetn`` are asynchronous. Their wires inside the
block are bounded to one ``clk`` period and carry no input delay.

The SDC views express each budget against a reference pin, the clock pin of the register
whose clock arrives nearest the mean arrival at the slow corner. ``make views`` reads each
mode's constraints on the final layout with the extracted parasitics and the built tree,
and writes them out as read, so a view names its reference pins and needs no other file.
The views list every port on its own line and carry no comments. Times are in ps and
capacitances in fF, the units of the kit's Liberty.

=========  ==============================================================================
Level      Reference pins
=========  ==============================================================================
wdec_top   ``clk``: ``u_merge.u_out.g_spare[1].data[153]$_DFF_P_/CLK``,
           ``pclk``: ``u_control.u_apb.u_stage.g_word[4].g_byte[1].byte_value[7]$_DFF_P_/CLK``
wdec_lane  ``clk``: ``u_beats.g_entry[2].g_part[5].part_data[40]$_DFF_P_/CLK``
=========  ==============================================================================

Sign-off picks the reference pin at each corner on its own, so at the fast corner its pin
can differ from the one in the views. Before each view is kept, the project's SDC view check
reads it in a fresh session with nothing but the view netlist, the slow-corner SPEF, the
kit's slow Liberty and, at the top, the lane's slow view. It fails on any error, warning
or unresolved name, and times one input budget into a register. On the release layout
the ``func`` view of the top timed
``s_axis_tdata[95]`` to ``u_in_skid.head_data[95]`` with +16.2 ps of setup slack at the slow corner,
and the ``func`` view of the eight-lane top timed ``s_axis_tdata[48]`` to
``u_in_skid.head_data[48]`` 6.3 ps short. The view names the reference pin that the flow chose
at the slow corner, while sign-off chooses its own and meets setup on that path by 0.4 ps.

The Liberty views time every arc from the ``clk`` or ``pclk`` port, so they contain the
block's insertion delay. Use them for the chip's timing, and the SDC views to see how the
block itself was constrained.


Clocks
------

``clk`` runs at 909 ps (1.1 GHz) in the ``func`` mode and ``pclk`` at 10 ns. The two are
asynchronous, and you need no phase relation between them. Both enter at the south edge,
``clk`` at the south-west corner. The project's flat timing check in release-8, which reads
every lane with its own parasitics, gives these insertion delays from the port to the
registers and SRAM clock pins.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 24 22

   * - Clock
     - Pins
     - Slow corner
     - Fast corner
     - Mean arrival, slow / typical / fast
   * - ``clk``
     - 54,414
     - 427.0 to 492.4 ps, skew 65.4 ps
     - 269.5 to 321.1 ps, skew 51.6 ps
     - 483.8 / 378.1 / 317.7 ps
   * - ``pclk``
     - 702
     - 173.6 to 184.3 ps, skew 10.7 ps
     - 99.7 to 109.6 ps, skew 9.9 ps
     - 180.2 / 133.3 / 108.4 ps

The mean arrival is the one that the port budgets count from, as the sign-off command
measured it at the top's registers. Balance the chip's clock tree so that the
registers on the other side of each port see their clock at the block's mean arrival.
The limits are 595 ps of insertion and 100 ps of skew over the whole block at the slow
corner. The skew above meets its limit, as does that of the eight-lane top (57.7 ps).


Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted at any time, independent
of their clocks. Keep both clocks running while the resets are low, because the flops
behind the reset synchronizers reset synchronously. Hold ``rst_n`` low for at least 16
``clk`` cycles, which covers the reset pipeline through the spine to the farthest
lane, and ``presetn`` low for at least 4 ``pclk`` cycles. The two resets may be
released in either order. ``apb_pready`` rises at the fifth rising ``pclk`` edge
after ``presetn`` rises, so an APB access that waits for it completes at the sixth.

A reset of the ``clk`` domain alone drops all chunks in flight and restores the
chunk credits, so reset the stream source with ``rst_n``. After it, the ``clk`` domain
takes no APB command for 64 ``clk`` cycles, and a command that was busy at either reset
ends as *WDEC interface* (section Commands across a reset) gives. At power-up you bring the
block up as follows:

1. Assert ``rst_n`` and ``presetn`` with both clocks running, then release them.
2. Wait until ``STATUS.CLK_RESET`` reads 0.
3. For each code table, write ``STAGE[0]`` to ``STAGE[15]`` and ``TABLE_INDEX``,
   write 1 to ``TABLE_LOAD`` and wait until ``STATUS.LOAD_BUSY`` reads 0.
4. Set ``CTRL.IRQ_ENABLE`` if you use ``irq``.
5. Start the stream with ``2 x NUM_LANES`` (12) chunk credits.

*WDEC interface*, sections Resets and First cycle after a reset, gives what each reset
clears and how the ports behave as it ends.


Stream source and output
------------------------

The source must keep to these rules, which *WDEC interface* (sections Chunk format
and Stream rules) states in full:

* Send each chunk as one packet in the beat order of the chunk format, with TLAST on
  the last beat only.
* Keep at most eight packets open, one for each TID, and send the beats of one TID
  in order. Start a TID's next packet only after its TLAST beat.
* Hold ``2 x NUM_LANES`` credits after the ``clk`` domain leaves reset, spend one on
  each header, and add one for each cycle in which ``s_axis_credit`` is 1. Send every
  header with a credit, because a header sent without one can stall the stream until
  ``rst_n``.
* After ``rst_n``, reset the credit count and start each TID again with a header.
* Keep at least ``NUM_LANES`` packets open for full throughput.

At six lanes a stream of Huffman chunks with five exponent beats each takes about
264 bits a cycle, and a stream of raw-exponent chunks keeps the 512-bit port busy
77% of the time.

At full throughput the block makes three words in four cycles, so the weight buffer
must accept a word in three cycles of four on average. Words of one row leave in the
header order of their chunks, and words of chunks that do not share a row may
interleave. A word whose handshake completes at the first ``clk`` edge of ``rst_n``
has transferred. After that edge ``wb_valid`` is 0, and a word that was offered but not
taken is lost, so reset the weight buffer's input with the block.


Scan
----

The block has two modes, each with an SDC. In ``func``, ``scan_en`` is 0. In
``shift``, ``scan_en`` is 1 and both ``clk`` and ``pclk`` run at 100 MHz from their
ports. ``scan_en`` is also the test enable of the clock gates, so every register
shifts. ``scan_en`` has its own buffer tree. It is timed in the ``shift`` mode only,
because there are no capture-mode constraints, so you must run capture cycles at the
shift rate.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Bits of ``scan_in`` and ``scan_out``
     - Clock
     - Chains
     - Flops per chain
   * - ``5k + j``: chain ``j`` of lane ``k``
     - ``clk``
     - 30
     - 1,588
   * - 30 to 33: the top's chains
     - ``clk``
     - 4
     - 1,684
   * - 34: the top's chain
     - ``pclk``
     - 1
     - 678

The 35 chains are stitched by location after placement, and the final netlist holds the
stitched order. Every flop but those of the synchronizers is a scan flop, so the
chains also hold the quiet count (``u_control.quiet_count``) and the delayed data reset
(``u_control.u_apb.data_rst_n``) of *WDEC interface* (section Commands across a reset).
A full load takes
1,684 shift cycles (16.8 us at 100 MHz).
The project's scan check shifts a pattern through every chain of the final netlists of
both levels.


Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V typical. The IR figures assume the
chip's micro-bumps on a 50 um square pitch over the block, 13 columns by 5 rows with the
first pad centred at (22.91, 30.68) um and VDD and VSS alternating like a chessboard.
Each bump is a 16 um pad that feeds the one or two 2 um M9 straps of its own net lying
wholly under it, at five points 3.6 um apart along each strap. If your bumps lie
elsewhere, the IR figures below do not hold. The drop from the package to the bumps is
outside the block's budget.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Sign-off
     - Limit
   * - Power at the workload, whole block
     - 244.15 mW
     -
   * - Power of one lane
     - 37.83 mW
     -
   * - Static IR drop in the lane
     - 0.69%
     - 1.0%
   * - Static IR drop in the top, VDD / VSS
     - 1.85% / 1.86%
     - 2.0%
   * - Worst sum of lane and top, one rail
     - 2.54% (VSS)
     - 3%

The power is taken at the typical corner over the sign-off workload
(4,422.7 ns of simulated traffic). Of the whole block's power, the six lanes take
226.99 mW. The top's own cells take 2.56 mW in the clock tree, 5.75 mW in the registers
and 8.86 mW in the other cells.

Sign-off counts each SRAM at the power of its Liberty view at the workload's activity and
adds the 3 mW for each SRAM that the limits set (``power.macro_mw``). The lane's IR check
draws the same power at each SRAM. One lane's power splits as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of one lane
     - Power
     - Share
   * - Five SRAMs, Liberty power at the workload
     - 15.46 mW
     - 40.9%
   * - Five SRAMs, 3 mW each added by the limits
     - 15.00 mW
     - 39.6%
   * - Lane logic
     - 7.37 mW (clock tree 2.09, registers 3.10, other cells 2.18 mW)
     - 19.5%
   * - Whole lane
     - 37.83 mW
     - 100%

The top counts each lane at the power of the lane's own sign-off, so across the block the
30 SRAMs count 182.8 mW, 90.0 mW of it from the 3 mW
added for each.


What is an estimate
-------------------

* Timing through the SRAMs rests on their typical-only timing view, used at every
  corner with a 10% derate (0.90 early, 1.10 late), so every figure that includes an
  SRAM path is an estimate.
* The top is signed off on the lane's abstracts: the lane's Liberty, LEF and GDS. The
  project's own flat timing reads the lanes' netlists and parasitics and confirms
  setup and hold across the boundary, but sign-off itself did not time the block flat.
* The power and IR figures count each of the 30 SRAMs at the power that its typical-only
  Liberty view gives at the workload and the 3 mW that the limits add, so these figures
  are estimates.


Cell list
---------

Only the yield-approved cells may be used. The list is derived at build time by
``scripts/cell_list.py`` from the slow-corner Liberty files of the installed ASAP7 kit
(``$FLOW_HOME/platforms/asap7/lib/NLDM``). It bans cells of a fractional drive, AOI and
OAI cells of more than five inputs, the SRAM Vt flavour and the fake multi-bit flops, and
approves the other LVT, RVT and SLVT logic cells. Physical-only cells (taps, filler,
decap) have no Liberty view and are on neither list. The script writes
``build/cells/approved.txt`` (399 cells), ``build/cells/dont_use.txt`` (436) and
``build/cells/summary.txt``. Synthesis and every repair step use ``dont_use.txt``, the
cell-usage report counts banned cells in the final netlist, and the project's cell checks
fail on any banned cell in the synthesized, placed or final netlist of either level.


Rebuilding and sign-off
-----------------------

You need the installed ASAP7 kit and flow scripts (``$FLOW_HOME``), the sign-off command
``signoff``, OpenROAD, KLayout, Verilator, Python 3, and the synthesis, layout,
simulation and equivalence tools that ``tools/README.rst`` names with their versions.
The checkout must stand beside the locked limits that the sign-off's lock check compares.
Link ``build/`` to an empty folder outside the checkout, then run:

.. code-block:: sh

   make signoff THREADS=6 SIGNOFF_CORES=7 SIGNOFF_ARGS=--release RUN=<name>

The command builds and signs off every level from the RTL in the steps below, and ends
with a status other than 0 if any step fails.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Targets
     - Step
   * - ``lane-layout``
     - The lane from the RTL to its GDS and views, and rule V0.M1.AUX.3 over its whole
       GDS (``lane-aux3``)
   * - ``lane-signoff``, ``top-layout``, ``top8-layout``
     - The lane's sign-off, while the top and the eight-lane top are built on the lane's
       views, each with the rule over its whole GDS (``top-aux3``, ``top8-aux3``)
   * - ``top-signoff``, then ``top8-signoff``
     - Sign-off of the two tops, one after the other
   * - ``checks``, then ``checks-top8``
     - The project's own checks on the lane and the top, and on the eight-lane top

The router does not know rule V0.M1.AUX.3 and the sign-off DRC samples its windows, so
the rule is taken alone from the kit's deck and read over every GDS, and a single marker
fails the step. The tops are signed off one at a time because two top runs side by side
took more than 47 GB of memory (release-2). ``make views`` alone builds the views of
all three levels without sign-off. The sign-off reports are written to
``build/signoff/<level>/``.

At a fixed thread count the layouts repeat exactly, so a rebuild at ``THREADS=6`` gives
the same DEF and GDS files as the release run. Only SIGNOFF PASS from the sign-off
command counts as signed off.


Eight-lane top
--------------

The block is also delivered as ``wdec_top8``, which holds eight copies of the same lane
and 40 SRAM macros and writes 32 weights a cycle. It is built from a copy of ``rtl/``
with the patches in ``top8/`` and ``NUM_LANES`` set to 8 (``make top8-src``), so its
ports, registers and stream format are those of ``wdec_top``, except that ``scan_in``
and ``scan_out`` are 8 x 5 + 5 = 45 bits wide. You instantiate it as ``wdec_top8``
with the same connections as above and ``test_scan_in[44:0]`` and
``test_scan_out[44:0]``. The source starts with 16 chunk credits. ``make views``
builds its views in ``build/wdec_top8/views/`` under the file names of the table in
`Views`_, with ``wdec_top8`` as the level, so both tops' views can stand in one library.
Its pin positions and its clock, power and IR figures below come from release-8.

The die is 680.832 x 267.84 um (182,354 um², 2.54:1). The lanes stand in four columns
with the same orientations as in the six-lane top, the upper row at y = 162.0 um and the
lower row at y = 2.16 um, and the columns at x = 12.096, 179.568, 346.896 and 514.368
um. Lane ``k`` stands in column ``k/2``, in the upper row when ``k`` is even. The spine
runs from y = 105.84 to 162.0 um (56.16 um), and the channels are 11.81 and 11.95 um
wide. There are no spine ends beyond the lanes.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 22 32

   * - Ports
     - Edge
     - Layers
     - Span (um)
     - Notes
   * - ``s_axis_*``
     - west
     - M4, M6
     - y 109.45 to 146.19
     -
   * - ``wb_*``
     - east
     - M4, M6
     - y 117.71 to 153.90
     - ``wb_valid`` on M4 at y = 135.95, ``wb_ready`` on M6 at y = 136.08
   * - ``clk``, ``rst_n``
     - south
     - M7
     - x 9.872 and 5.648
     - at the south-west corner
   * - ``pclk``, ``presetn``
     - south
     - M7
     - x 228.88 and 202.77
     -
   * - ``apb_*``, ``irq``
     - south
     - M7
     - x 171.28 to 335.25
     - ``irq`` x 317.07
   * - ``scan_en``
     - south
     - M7
     - x 150.42
     -
   * - ``scan_in``, ``scan_out``
     - south
     - M7
     - x 15.12 to 648.72
     - each bit near the chain it feeds

The supply pins VDD and VSS are M9 straps (81 and 82 shapes). The port budgets, the
constraints of both modes and the clock scheme are those of the six-lane top. The
flat ``clk`` insertion and skew at the slow corner are
551.5 ps and 57.7 ps.

The IR figures assume the derivative's own bump map: 14 columns by 5 rows on the
50 um pitch, with the first pad centred at (15.2, 33.92) um and VDD and VSS alternating
as in the six-lane map, so that every VDD pad lies over two VDD straps. Power at the
workload is 330.9 mW for the whole block,
302.7 mW of it in the eight lanes. The static IR
drop of the top is 1.84% on VDD and on VSS against its
2.0%, and with the lane's drop the worst rail is
2.53% (VDD)
against the 3% of the two together.

``make checks-top8`` runs the project's checks on the eight-lane top. Its sign-off needs
about 30 GB of memory (top8-full-2), so it runs alone.
