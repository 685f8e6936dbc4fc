================
WDEC integration
================

WDEC is delivered as the hardened top level ``wdec_top``, which contains
``NUM_LANES`` placed copies of the lane partition ``wdec_lane``. You place it where
the fetch unit's stream arrives at the west edge and the weight buffer takes the
output at the east edge, with the clock entering at the southwest corner. The ports,
registers and stream format are specified in *WDEC interface*, and the floorplan and
clocking in *WDEC specification*.


Instantiation
-------------

Instantiate the top without a parameter override. ``NUM_LANES`` defaults to the
value in the package ``wdec_pkg``, which is 6, and the delivered views are built for
that value. The scan buses are ``5 x NUM_LANES + 5`` bits wide (35 at six lanes).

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


Clocks and resets
-----------------

``clk`` runs at 909 ps in the functional mode and ``pclk`` at 10 ns. The two are
asynchronous, and you need no phase relation between them. The block's clock tree
has an insertion delay of up to 595 ps at the slow corner from the ``clk`` port. The
Liberty view carries it, and you balance the chip's clock tree to the block's mean
register arrival rather than to the port.

``rst_n`` and ``presetn`` are active low and may be asserted at any time, independent
of their clocks. Keep both clocks running while the resets are low, because the flops behind
the reset synchronizers reset synchronously. Hold ``rst_n`` low for at least 16
``clk`` cycles, which covers the reset pipeline through the spine to the farthest
lane, and ``presetn`` low for at least 4 ``pclk`` cycles. The two resets may be
released in either order. The APB port answers from the fifth rising ``pclk`` edge
after ``presetn`` rises.

A reset of the ``clk`` domain alone drops all chunks in flight and restores the
chunk credits, so reset the stream source with ``rst_n``. At power-up you bring the
block up as follows:

1. Assert ``rst_n`` and ``presetn`` with both clocks running, then release them.
2. Wait until ``STATUS.CLK_RESET`` reads 0.
3. For each code table, write ``STAGE[0]`` to ``STAGE[15]`` and ``TABLE_INDEX``,
   write 1 to ``TABLE_LOAD`` and wait until ``STATUS.LOAD_BUSY`` reads 0.
4. Set ``CTRL.IRQ_ENABLE`` if you use ``irq``.
5. Start the stream with ``2 x NUM_LANES`` (12) chunk credits.


Port timing
-----------

Each budget is the part of the cycle used outside the block, counted from the mean
clock arrival at the block's port registers. The minimum input delay is 0 ps on all
inputs, and the block pads its inputs for hold.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Interface
     - Ports
     - Input delay
     - Output delay
   * - Stream
     - ``s_axis_*``
     - 410 ps
     - 410 ps
   * - Output
     - ``wb_*``
     - 365 ps
     - 365 ps
   * - APB
     - ``apb_*``, ``irq``
     - 5 ns
     - 5 ns
   * - Other ports, ``func`` mode
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 410 ps
     - 410 ps
   * - All ports, ``shift`` mode
     -
     - 4 ns
     - 4 ns

The block's timing assumes each input driven by a ``BUFx4_ASAP7_75t_R`` and each
output loaded with 10 fF. ``rst_n`` and ``presetn`` are asynchronous inputs.


Stream source
-------------

The source must keep to these rules, which *WDEC interface* (sections Chunk format
and Stream rules) states in full:

* Send each chunk as one packet in the beat order of the chunk format, with TLAST on
  the last beat only.
* Keep at most eight packets open, one for each TID, and send the beats of one TID
  in order. Start a TID's next packet only after its TLAST beat.
* Hold ``2 x NUM_LANES`` credits after the ``clk`` domain leaves reset, spend one on
  each header, and add one for each cycle in which ``s_axis_credit`` is 1. A header
  sent without a credit is legal but stalls all TIDs until a slot frees.
* After ``rst_n``, reset the credit count and start each TID again with a header.
* Keep at least ``NUM_LANES`` packets open for full throughput.

At six lanes a stream of Huffman chunks with five exponent beats each takes about
264 bits a cycle, and a stream of raw-exponent chunks keeps the 512-bit port busy
77% of the time.


Output
------

At full throughput the block makes three words in four cycles at six lanes, so the
weight buffer must accept a word in three cycles of four on average. Words of one row
leave in the header order of their chunks, and words of chunks that do not share a row may
interleave. ``rst_n`` drops ``wb_valid`` without a transfer, so reset the weight
buffer's input with the block or discard the word it offered.


Scan
----

The block has two modes, each with an SDC. In ``func``, ``scan_en`` is 0. In
``shift``, ``scan_en`` is 1 and both ``clk`` and ``pclk`` run at 100 MHz from their
ports. ``scan_en`` is also the test enable of the clock gates, so all registers
shift.

Each chain holds the flops of one clock domain, at most about 2,500. Chain ``j`` of
lane ``k`` is bit ``5k + j`` of ``scan_in`` and ``scan_out``. Bits
``5 x NUM_LANES`` to ``5 x NUM_LANES + 3`` are the top's ``clk`` chains and bit
``5 x NUM_LANES + 4`` its ``pclk`` chain. The chains are stitched after placement,
and the delivered netlist holds the stitched order. Only the two modes are timed, so
run capture cycles at the shift rate.


Power
-----

The block has one supply pair, VDD and VSS. In the top's views the supply pins are on
the M9 mesh, at micro-bump sites on a 50 um square pitch with VDD and VSS
alternating. The static IR budget is 3% per rail from those bump sites to the cells,
1.0% in the lane and 2.0% in the top, with each of the 30 macros drawing 3 mW. The
drop from the package to the bumps is outside this budget. M8 and M9 over the block
hold its power mesh, so keep chip signals off them.


Views
-----

``make views`` builds the hand-off views of each level in ``build/<level>/views/``
(``build/wdec_lane/views/`` and ``build/wdec_top/views/``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - layout with the standard cells and macros merged in
   * - LEF
     - abstract with pins, blockages and supply pins
   * - Liberty
     - one timing model for each corner (slow and fast)
   * - Netlist
     - gate-level Verilog with the scan chains stitched
   * - SPEF
     - parasitics of the routed design
   * - SDC
     - one constraint file for each mode (``func`` and ``shift``)
   * - Cell-usage report
     - instance count by cell and the count of banned cells

The SRAM macros have a typical-only timing view, so paths through a macro, and
figures that include one, are estimates.


Status
------

Nothing is signed off yet. The run records so far cover placement of the lane and of
an eight-lane top. The measured results, and the figures that still miss a target,
are kept in the run records under ``runs/``, which ``runs/runs.csv`` lists. Check
there which views have been built from a routed database and which checks have
passed before you use them.
