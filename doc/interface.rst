==============
WDEC interface
==============

This document specifies everything that can be seen at the ports and registers of
``wdec_top``, and the ports and protocols of the lane partition ``wdec_lane``. Bit
ranges are written ``[msb:lsb]``, and stream bit ``i`` counts from 0. ``N`` stands
for ``NUM_LANES``, which is 6 and always even.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 52

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - stream, decode and output clock
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain and the lanes, active low, asserted
       asynchronously
   * - ``pclk``
     - in
     - 1
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - reset of the ``pclk`` domain, active low, asserted asynchronously
   * - ``s_axis_tdata``
     - in
     - 512
     - stream beat
   * - ``s_axis_tvalid``
     - in
     - 1
     -
   * - ``s_axis_tready``
     - out
     - 1
     - registered, 0 while the ``clk`` domain or any lane is in reset
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a packet
   * - ``s_axis_tid``
     - in
     - 3
     - packet stream of the beat
   * - ``s_axis_credit``
     - out
     - 1
     - one chunk credit returned for each cycle at 1
   * - ``wb_data``
     - out
     - 512
     - output word
   * - ``wb_addr``
     - out
     - 16
     - weight-buffer row of the word
   * - ``wb_valid``
     - out
     - 1
     - registered, 0 in reset
   * - ``wb_ready``
     - in
     - 1
     - reaches only registers inside
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits ``[1:0]`` ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     -
   * - ``apb_pwdata``
     - in
     - 32
     -
   * - ``apb_pstrb``
     - in
     - 4
     - byte strobes, honoured by ``CTRL``, ``TABLE_INDEX`` and ``STAGE`` and
       ignored by the command registers
   * - ``apb_pprot``
     - in
     - 3
     - accepted and ignored
   * - ``apb_prdata``
     - out
     - 32
     -
   * - ``apb_pready``
     - out
     - 1
     -
   * - ``apb_pslverr``
     - out
     - 1
     -
   * - ``irq``
     - out
     - 1
     - level interrupt in the ``pclk`` domain
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``
     - in
     - 5N + 5 (35)
     - scan chain inputs
   * - ``scan_out``
     - out
     - 5N + 5 (35)
     - scan chain outputs

Chain ``j`` (0 to 4) of lane ``k`` is bit ``5k + j`` of ``scan_in`` and
``scan_out``. Bit ``5N + j`` is top chain ``j``, where chains 0 to 3 hold ``clk``
flops and chain 4 holds ``pclk`` flops.


Chunk format
------------

A chunk is 1,024 weights, sent as one AXI4-Stream packet whose beats all carry
the same ``s_axis_tid``. Beat 0 is the header. The raw byte plane (16 beats) and the
exponent stream (``E`` beats, ``E = ceil(LENGTH / 512)``) follow, alternating while
both remain::

   header, raw0, exp0, raw1, exp1, ..., raw(E-1), exp(E-1), rawE, ..., raw15

The packet has ``17 + E`` beats, and ``s_axis_tlast`` is 1 on the last beat only.
For beat ``i >= 1``, if ``i <= 2E``, an odd ``i`` is raw beat ``(i-1)/2`` and an
even ``i`` is exponent beat ``i/2 - 1``. Beyond ``2E``, beat ``i`` is raw beat
``i - E - 1``. A Huffman chunk of ``LENGTH`` = 2,500 has ``E`` = 5 and 22 beats,
with raw beats 5 to 15 in beats 11 to 21. A raw-exponent chunk has ``E`` = 16 and 33
beats, and its last beat is exponent beat 15.

Header
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - ``TAG``
     - must be ``8'hC5``
   * - ``[9:8]``
     - ``MODE``
     - 0 Huffman, 1 raw exponents, 2 and 3 invalid
   * - ``[13:10]``
     - ``TABLE``
     - code table index, 0 to 15, ignored in raw mode
   * - ``[27:14]``
     - ``LENGTH``
     - exponent stream length in bits, 1,024 to 8,192 in Huffman mode and
       8,192 in raw mode
   * - ``[43:28]``
     - ``BASE``
     - weight-buffer row of the chunk's first word
   * - ``[511:44]``
     - reserved
     - ignored

Raw byte plane
~~~~~~~~~~~~~~

Weight ``w`` (0 to 1023) has the raw byte ``R[w]`` = bits
``[8(w%64)+7 : 8(w%64)]`` of raw beat ``w/64``. ``R[w][7]`` is the sign and
``R[w][6:0]`` the mantissa.

Exponent stream
~~~~~~~~~~~~~~~

Stream bit ``i`` is bit ``i%512`` of exponent beat ``i/512``. Bits at or above
``LENGTH`` in the last exponent beat are ignored, and the decode rule reads them
as 0.

In Huffman mode the stream holds 1,024 codewords back to back, weight 0 first. The
first stream bit of a codeword is the most significant bit of its code. An escape
codeword is followed at once by 8 raw exponent bits, least significant bit first.

In raw mode the exponent of weight ``w`` is stream bits ``[8w+7:8w]``, with stream
bit ``8w`` as exponent bit 0, so the stream is a plain byte array.

Weights and words
~~~~~~~~~~~~~~~~~

Weight ``w`` is the BF16 value ``{R[w][7], exponent[7:0], R[w][6:0]}``. Word ``k``
(0 to 31) of a chunk carries weight ``32k + j`` in ``wb_data[16j+15:16j]`` and has
``wb_addr = (BASE + k) mod 65536``. The words of one chunk leave in the order
``k`` = 0 to 31.


Code tables
-----------

A code table is 512 bits, written through the staging registers and loaded into the
block by a table load (see `Commands`_).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - ``[9L-1 : 9L-9]``, L = 1 to 8
     - ``LIMIT[L]``, 9 bits, 0 to 256 (bits ``[71:0]``)
   * - ``[72+8(L-1)+7 : 72+8(L-1)]``, L = 1 to 8
     - ``OFFSET[L]``, 8 bits (bits ``[135:72]``)
   * - ``[136+8s+7 : 136+8s]``, s = 0 to 31
     - ``SYMBOL[s]``, the exponent of symbol ``s`` (bits ``[391:136]``)
   * - ``[396:392]``
     - ``ESC_SYMBOL``
   * - ``[397]``
     - ``ESC_ENABLE``
   * - ``[511:398]``
     - reserved, ignored (bits ``[511:508]`` carry the index in a table beat)

A codeword at stream position ``o`` is decoded as follows:

1. Take ``v``, the 8 stream bits ``o`` to ``o+7`` read as a number with bit ``o``
   as its most significant bit.
2. Take ``L``, the smallest length from 1 to 8 with ``v < LIMIT[L]``, or 8 if there
   is none.
3. Take the symbol ``s = ((v >> (8-L)) + OFFSET[L]) mod 32``, which is the low 5 bits
   of the 8-bit sum.
4. If ``ESC_ENABLE`` is 1 and ``s`` equals ``ESC_SYMBOL``, the exponent is stream
   bits ``o+L`` to ``o+L+7`` with bit ``o+L`` as exponent bit 0, and the codeword is
   ``L + 8`` bits long. Otherwise the exponent is ``SYMBOL[s]`` and the codeword is
   ``L`` bits long.

A canonical code gives the codes of one length consecutive values in symbol order,
with ``first_code[1] = 0`` and ``first_code[L+1] = (first_code[L] + count[L]) << 1``,
where ``count[L]`` is the number of codes of length ``L``. With ``first_sym[L]``, the
index of the first symbol of length ``L``, the table holds::

   LIMIT[L]  = (first_code[L] + count[L]) << (8 - L)
   OFFSET[L] = (first_sym[L] - first_code[L]) mod 256

Codes are at most 8 bits long, for at most 32 symbols (31 exponents and the escape).
For a table built this way, the bits after a codeword do not change how it decodes.

Example
~~~~~~~

This code has four exponents and an escape. Symbol 4 is the escape
(``ESC_SYMBOL`` = 4, ``ESC_ENABLE`` = 1), and the other ``SYMBOL`` entries are 0.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Exponent
     - Code
   * - 0
     - ``0x7F``
     - ``0``
   * - 1
     - ``0x7E``
     - ``10``
   * - 2
     - ``0x80``
     - ``110``
   * - 3
     - ``0x7D``
     - ``1110``
   * - 4
     - escape
     - ``1111``

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - L
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``count``
     - 1
     - 1
     - 1
     - 2
     - 0
     - 0
     - 0
     - 0
   * - ``first_code``
     - 0
     - 2
     - 6
     - 14
     - 32
     - 64
     - 128
     - 256
   * - ``first_sym``
     - 0
     - 1
     - 2
     - 3
     - 5
     - 5
     - 5
     - 5
   * - ``LIMIT``
     - 128
     - 192
     - 224
     - 256
     - 256
     - 256
     - 256
     - 256
   * - ``OFFSET``
     - 0
     - 255
     - 252
     - 245
     - 229
     - 197
     - 133
     - 5

Bits ``[399:0]`` of the table form one hexadecimal number, most significant digit
first::

   2400000000 0000000000 0000000000 0000000000 0000000000
   000000007d 807e7f0585 c5e5f5fcff 0080402010 0803818080

The exponents
``0x7F``, ``0x80``, escape with ``0x85``, ``0x7E``, ``0x7F``, ``0x7D`` give the
23-bit stream below, followed here by zeros. Bits ``[23:0]`` of exponent beat 0 are
``0x3985F6``.

::

   stream bit  0         1         2
               01234567890123456789012
               01101111101000011001110

.. list-table::
   :header-rows: 1

   * - ``o``
     - ``v``
     - ``L``
     - ``s``
     - Exponent
     - Length
   * - 0
     - 111
     - 1
     - 0
     - ``0x7F``
     - 1
   * - 1
     - 223
     - 3
     - (6 + 252) mod 32 = 2
     - ``0x80``
     - 3
   * - 4
     - 250
     - 4
     - (15 + 245) mod 32 = 4, escape
     - bits 8 to 15 = ``0x85``
     - 12
   * - 16
     - 156
     - 2
     - (2 + 255) mod 32 = 1
     - ``0x7E``
     - 2
   * - 18
     - 112
     - 1
     - 0
     - ``0x7F``
     - 1
   * - 19
     - 224
     - 4
     - (14 + 245) mod 32 = 3
     - ``0x7D``
     - 4

With raw bytes ``0x00``, ``0x80``, ``0x40``, ``0x00``, ``0x00``, ``0x81`` these six
weights are ``0x3F80``, ``0xC000``, ``0x42C0``, ``0x3F00``, ``0x3F80`` and
``0xBE81``.


Stream rules
------------

Interleave
~~~~~~~~~~

You may keep up to eight packets open, one for each ``s_axis_tid``, and interleave
their beats in any order. The beats of one TID must be in order, and a TID starts
its next packet only after its TLAST beat. Full throughput needs at least ``N``
packets open.

Chunk credits
~~~~~~~~~~~~~

After the ``clk`` domain leaves reset you hold ``2N`` (12) credits. You spend one on each
header beat and get one back for each cycle in which ``s_axis_credit`` is 1. The
block returns a credit when a chunk completes or is dropped. Several returns in one
cycle are queued and pulsed on consecutive cycles.

You must send every header with a credit. A good header sent without one waits,
with ``s_axis_tready`` low, until a slot is free, which may never happen. The
chunks that hold the slots can all be held by their wait masks behind an open chunk
whose remaining beats are queued behind that header, and the stream then stalls until
``rst_n``. A header that fails a check or carries TLAST takes no slot, so it is
dropped at once and returns a credit like any other drop.

Slots
~~~~~

Each lane has two slots, and slot id ``m`` = 2 x lane + slot. A good header takes a
free slot of the next lane that has one, in round-robin order starting from the lane
after the last one chosen. Within a lane, slot 0 is taken first. A bad header takes
no slot. Each lane decodes its chunks in header order.

The slot for the next header is chosen a cycle ahead, so a good header that reaches
the dispatcher in the cycle after a slot was assigned waits one cycle.

Completion
~~~~~~~~~~

A chunk completes in the cycle in which its last word (``k`` = 31) is accepted at the
output (``wb_valid`` and ``wb_ready`` both 1), or in the cycle in which the
dispatcher drops it. Its slot and its credit are released at completion, so a slot
id stays with its chunk until the last word has left the block. The dispatcher frees
the slot, clears the chunk's bit in the wait masks and queues the credit one cycle
after it sees the completion or decides the drop.

Output order
~~~~~~~~~~~~

The rows of a chunk are ``BASE`` to ``BASE + 31`` modulo 65536. Two chunks overlap
when ``(B1 - B2) mod 65536 < 32`` or ``(B2 - B1) mod 65536 < 32``. For example, a
chunk at ``0xFFF0`` overlaps one at ``0x0000``, and a chunk at ``0x0100`` overlaps
one at ``0x0110`` but not one at ``0x0120``.

At each good header the dispatcher records a wait mask, with one bit for each slot
id whose chunk is in flight (assigned and not completed) and overlaps the new chunk.
While the mask is not zero the new chunk is held. A held chunk is captured and
decoded, but its first word stays in its lane and is not offered to the output. The
completion or drop of chunk ``m`` clears bit ``m`` in all masks.

As a result, the words of each row reach the output in the header order of their
chunks. Words of chunks that do not overlap may interleave in any order.

Output handshake
~~~~~~~~~~~~~~~~

A word transfers in each cycle in which ``wb_valid`` and ``wb_ready`` are both 1.
While ``wb_valid`` is 1 and ``wb_ready`` is 0, ``wb_data`` and ``wb_addr`` hold. The
one exception is ``rst_n``, which drops ``wb_valid`` at the first ``clk`` edge of the
reset (see `Resets`_).


Errors
------

Errors are sticky bits in the ``clk`` domain, read in ``ERROR``.

.. list-table::
   :header-rows: 1
   :widths: 6 20 37 37

   * - Bit
     - Name
     - Cause
     - Outcome
   * - 0
     - ``BAD_TAG``
     - ``TAG`` is not ``8'hC5``
     - Chunk dropped.
   * - 1
     - ``BAD_MODE``
     - ``MODE`` is 2 or 3
     - Chunk dropped.
   * - 2
     - ``BAD_TABLE``
     - Huffman mode and ``TABLE_VALID[TABLE]`` is 0
     - Chunk dropped.
   * - 3
     - ``BAD_LENGTH``
     - ``LENGTH`` out of range for its mode
     - Chunk dropped.
   * - 4
     - ``EARLY_TLAST``
     - TLAST on a good header, or before the derived last beat
     - Chunk dropped.
   * - 5
     - ``LATE_TLAST``
     - TLAST is 0 on the derived last beat
     - Chunk dropped. The beats of that TID are discarded up to and including its
       TLAST beat.
   * - 6
     - ``LENGTH_MISMATCH``
     - the 1,024th codeword of a Huffman chunk ends anywhere but at stream bit
       ``LENGTH``
     - All 32 words delivered. A weight whose codeword ends within the first
       ``LENGTH`` bits follows the decode rule. The other weights are unspecified.
       Later chunks, in the same slot or any other, are not affected.

The header checks are made in the order of the table, and one header sets only the
first bit that fails. A header that fails a check and also carries TLAST sets only
that check's bit, and its packet ends with it.

A dropped chunk delivers no word. Its credit returns, it completes for the overlap
rules (so chunks waiting on it are released), it counts in ``CHUNKS_DROPPED``, and
the rest of its packet is discarded up to TLAST. When a chunk that took a slot is
dropped for TLAST, the beat that fails the check (the early TLAST beat, or the
derived last beat without TLAST) is sent to the lane as an ABORT beat in its place.
A lane therefore never receives ABORT for a slot whose capture is complete. Packets
that follow, on any TID, are handled normally.


APB registers
-------------

The registers are in the ``pclk`` domain, 32 bits wide, at word addresses
(``apb_paddr[1:0]`` is ignored).

.. list-table::
   :header-rows: 1
   :widths: 13 17 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x5744_4543``
     - block identifier
   * - ``0x004``
     - ``CTRL``
     - RW
     - 0
     - ``[0] IRQ_ENABLE``
   * - ``0x008``
     - ``STATUS``
     - RO
     - ``[3:1]`` 0, ``[0]`` see `Resets`_
     - ``[0] CLK_RESET`` (``clk`` domain in reset, synchronized),
       ``[1] LOAD_BUSY``, ``[2] SNAPSHOT_BUSY``, ``[3] CLEAR_BUSY``
   * - ``0x00C``
     - ``ERROR``
     - RO
     - 0
     - ``[6:0]`` the sticky error bits, synchronized from the ``clk`` domain
   * - ``0x010``
     - ``ERROR_CLEAR``
     - WO
     -
     - ``[6:0]`` write 1 to clear the error bit, a mask of 0 does nothing
   * - ``0x014``
     - ``TABLE_INDEX``
     - RW
     - 0
     - ``[3:0]`` index of the next table load
   * - ``0x018``
     - ``TABLE_LOAD``
     - WO
     -
     - ``[0]`` write 1 to load the staging area into ``TABLE_INDEX``
   * - ``0x01C``
     - ``SNAPSHOT``
     - WO
     -
     - ``[0]`` write 1 to take a snapshot
   * - ``0x020``
     - ``TABLE_VALID``
     - RO
     - 0
     - ``[15:0]`` from the last snapshot
   * - ``0x024``
     - ``CHUNKS_DONE``
     - RO
     - 0
     - from the last snapshot, chunks completed with words
   * - ``0x028``
     - ``CHUNKS_DROPPED``
     - RO
     - 0
     - from the last snapshot, chunks dropped
   * - ``0x02C``
     - ``WORDS_OUT``
     - RO
     - 0
     - from the last snapshot, words accepted at the output
   * - ``0x100 + 4n``, n = 0 to 15
     - ``STAGE[n]``
     - RW
     - 0
     - staging area bits ``[32n+31:32n]``

Other addresses are unmapped. The counters are 32 bits wide, wrap, and are cleared
by ``rst_n``. Bits not listed are reserved. They read as 0 and ignore writes.

Access rules
~~~~~~~~~~~~

``apb_pready`` is 1 in the access phase (no wait states), except around a reset of
the ``pclk`` domain. It is 0 from the first rising ``pclk`` edge after ``presetn``
falls, and the block sets it to 1 at the fifth rising edge after ``presetn`` rises,
three cycles after the reset synchronizer releases. An access that waits for it
completes at the sixth edge. ``apb_pslverr`` is 1 for an unmapped address, a write to
a read-only register, and a refused write. A refused access has no effect,
and its read data is 0. A read of a write-only register completes without an error
and reads 0.

Writes to ``CTRL``, ``TABLE_INDEX`` and ``STAGE`` honour ``apb_pstrb``. Writes to
the command registers (``ERROR_CLEAR``, ``TABLE_LOAD`` and ``SNAPSHOT``) ignore it
and take ``apb_pwdata`` as it is.

Commands
~~~~~~~~

A command crosses to ``clk`` by a four-phase request and acknowledge handshake with
its data held stable. Its busy bit in ``STATUS`` is 1 from the write until the
handshake ends. `Commands across a reset`_ gives how a reset of one domain alone
ends a busy command. A command write is refused while its busy bit is 1 or while
``STATUS.CLK_RESET`` is 1. Writing 0 to the command bit, or a mask of 0 to
``ERROR_CLEAR``, is accepted and does nothing, even while the busy bit or
``STATUS.CLK_RESET`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Command
     - Action in the ``clk`` domain
   * - ``TABLE_LOAD``
     - Waits until the stream beats that transferred at the port before the write
       have left the input buffer, and until all lanes have a free beat buffer.
       Those beats can wait there for a free beat buffer in their lane, so the
       load waits with them. Then injects one TABLE beat into the broadcast
       pipeline (the staging area with ``TABLE_INDEX`` in bits ``[511:508]``) and
       sets ``TABLE_VALID[index]`` in the same cycle. The injection holds the
       stream for two cycles. ``LOAD_BUSY`` falls after that. Writes to ``STAGE``
       and ``TABLE_INDEX`` are refused while ``LOAD_BUSY`` is 1.
   * - ``SNAPSHOT``
     - Copies ``TABLE_VALID`` and the three counters at one ``clk`` edge. When
       ``SNAPSHOT_BUSY`` has fallen, the ``pclk`` side holds the copies until the
       next snapshot.
   * - ``ERROR_CLEAR``
     - Clears the error bits written as 1. ``CLEAR_BUSY`` falls no earlier than
       ``ERROR`` shows the result of the clear.

A header that transferred at the port before the ``TABLE_LOAD`` write uses the old
table, and a header sent after ``LOAD_BUSY`` reads 0 uses the new one. For a header
sent while ``LOAD_BUSY`` is 1 the order is free. To use a table, you load it and wait
until ``LOAD_BUSY`` reads 0 before you send the header. Loading an index that is in
use is allowed.

Interrupt
~~~~~~~~~

``irq`` is ``CTRL.IRQ_ENABLE`` and (``ERROR`` not 0), registered in the ``pclk``
domain. It falls once the error bits are cleared or ``IRQ_ENABLE`` is written 0.


Resets
------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - What resets
     - What is kept
   * - Both
     - everything
     - nothing (the SRAM contents remain, but no table is valid)
   * - ``rst_n`` alone
     - The ``clk`` domain and all lanes. Chunks in flight are dropped with no
       words and no credit pulses. The table-valid bits, the counters and the
       sticky errors are cleared, and ``ERROR`` reads 0 after synchronization.
       ``s_axis_tready``, ``wb_valid`` and ``s_axis_credit`` are 0 from the first
       ``clk`` edge of the reset until the ``clk`` domain and all lanes have left
       it.
     - The ``pclk`` domain. ``TABLE_VALID``, ``CHUNKS_DONE``, ``CHUNKS_DROPPED``
       and ``WORDS_OUT`` keep the last snapshot until you take a new one. A
       command that is busy when ``rst_n`` is asserted ends as `Commands across a
       reset`_ gives. New commands are refused while ``STATUS.CLK_RESET`` is 1.
   * - ``presetn`` alone
     - The ``pclk`` domain: ``CTRL``, the snapshot copies and the busy bits at the
       first rising ``pclk`` edge of the reset, and ``STAGE``, ``TABLE_INDEX`` and
       the held clear mask one edge after the requests have fallen. ``irq`` is low. ``apb_pready`` is 0 while
       the domain is in reset.
     - The ``clk`` domain runs on. Its errors, counters and table-valid bits are
       kept, and they show again in ``ERROR`` and at the next snapshot.

After ``rst_n`` alone the source must reset its credit count to ``2N`` with the
block, and start each TID again with a header, because the block has dropped the
packets it held.

The minimum reset widths are given in *WDEC integration*, section Resets.

Commands across a reset
~~~~~~~~~~~~~~~~~~~~~~~

A command's data is never taken while it can change, so a reset of one domain alone
ends a busy command in one of the ways below, and the registers tell you which.

After a reset of ``clk`` alone, the ``clk`` domain takes no command for a quiet
period of 64 ``clk`` cycles. A command that is already requested when ``rst_n``
rises is taken at the 67th rising ``clk`` edge after that, or at the 68th if
``rst_n`` rises close to an edge, and a later one when its request arrives. An
acknowledge that the reset cut short is either seen in ``pclk`` or not seen at all.
If it is seen, the ``pclk`` side copies the snapshot and drops the request within one
``clk`` cycle and two ``pclk`` cycles after the first ``clk`` edge of the reset. The
quiet period outlasts that, so the snapshot bank does not change while the ``pclk``
side can still copy it.

After a reset of ``pclk`` alone, the requests fall at the first rising ``pclk`` edge
of the reset. ``STAGE``, ``TABLE_INDEX`` and the clear mask keep their values until
one ``pclk`` edge after the load and clear requests have fallen, which is the second
to fourth edge of the reset. The ``clk`` side has stopped reading them five ``clk``
cycles after that ``pclk`` edge, counting the one-cycle delay of the crossing.

Both rules hold while a ``pclk`` cycle lasts from 6 to 21 ``clk`` cycles. These are
safe figures rather than limits. At the specified clocks a ``pclk`` cycle lasts 11
``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Busy command
     - ``rst_n`` alone
     - ``presetn`` alone
   * - ``TABLE_LOAD``
     - If the ``pclk`` side saw the acknowledge, the table was loaded before the
       reset, and the reset has cleared its ``TABLE_VALID`` bit. Otherwise the load
       is carried out once after the quiet period and sets ``TABLE_VALID[index]``.
       A snapshot taken after ``LOAD_BUSY`` falls tells you which.
     - The load is cancelled and writes nothing, unless the dispatcher has already
       requested the injection, which it does in the cycle before it injects the
       TABLE beat. Such a load injects the whole table and sets
       ``TABLE_VALID[index]``. A snapshot tells you which, unless the index was
       already valid. In that case load the table again, which is harmless.
   * - ``SNAPSHOT``
     - The snapshot is taken exactly once. It holds the counts from before the
       reset if the ``pclk`` side saw the acknowledge. Otherwise it is taken after
       the quiet period and holds the counts since the reset, with ``TABLE_VALID``
       at 0 unless a table was loaded since. No register says which of the two
       you have.
     - The copies reset to 0. A snapshot that the ``clk`` side took is not copied,
       so ``TABLE_VALID`` and the counters read 0 until you take another.
   * - ``ERROR_CLEAR``
     - The reset clears every error bit. A clear whose acknowledge was not seen is
       carried out after the quiet period, and clears the bits written as 1 of
       errors raised since the reset.
     - The clear acts if the ``clk`` side had taken the request, and not otherwise.
       ``ERROR`` shows the result.

After a reset of ``clk`` alone the busy bit falls within 71 ``clk`` cycles and five
``pclk`` cycles after ``rst_n`` rises, or six ``pclk`` cycles where a ``pclk`` cycle
lasts less than 7 ``clk`` cycles. At the specified clocks that is 12 ``pclk``
cycles. A table load can wait longer, as at any time (see `Commands`_). A ``rst_n``
pulse of the minimum width can end before ``STATUS.CLK_RESET`` samples it, so that
bit need not show the reset. After a reset of ``pclk`` alone the busy bits read 0 by
the time ``apb_pready`` rises.

Releases before 1.1 have neither the quiet period nor the held data, so there a busy
command can take data that is changing (see *WDEC release notes*).

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset ended
     - Access in the first cycle after
   * - ``rst_n``
     - A stream beat offered in the first cycle after ``rst_n`` rises waits until
       ``s_axis_tready`` rises, then transfers normally. ``s_axis_tready`` rises
       at rising ``clk`` edge ``4 + N/2`` after ``rst_n`` rises (the seventh at six
       lanes and the eighth at eight), or one edge later if ``rst_n`` rises close
       to an edge, and by then every lane has left reset.
       ``wb_valid`` stays 0 until the first word of a chunk sent after the reset,
       and ``wb_ready`` is ignored until then. An APB command write is refused
       until ``STATUS.CLK_RESET`` reads 0, and after that it is carried out once
       the quiet period of `Commands across a reset`_ has ended.
       Other APB accesses are not affected by ``rst_n``.
   * - ``presetn``
     - An APB access begun in the first cycle after ``presetn`` rises waits in its
       access phase. ``apb_pready`` rises at the fifth rising ``pclk`` edge after
       ``presetn`` rises, and the access completes normally at the sixth. By then
       the synchronizers have refilled, so ``STATUS.CLK_RESET`` and ``ERROR`` show
       the ``clk`` domain's state. The stream and output ports are not affected by
       ``presetn``.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Chunks in flight whose rows overlap
     - A chunk that overlaps an older chunk in flight offers no word until the
       older chunk has completed or was dropped, so each shared row leaves in
       header order (see `Output order`_).
   * - A completion and a good header at the dispatcher in the same cycle
     - The completing chunk is still in flight for the new header. The new chunk
       records it in its wait mask, and the release one cycle later clears that
       bit.
   * - A credit pulse on ``s_axis_credit`` and a header at the dispatcher
     - The slot behind a credit is free for headers from the cycle before its
       pulse at the latest, so a header sent with that credit never waits for a
       slot, apart from the one cycle of the rule in `Slots`_. Each completion and
       each drop returns exactly one credit, and returns of one cycle are queued,
       so no credit is lost or doubled.
   * - A table load and chunks in flight that use its index
     - A header that transferred at the port before the ``TABLE_LOAD`` write uses
       the old contents, or is dropped with ``BAD_TABLE`` if the index was not
       valid. A header sent after ``LOAD_BUSY`` reads 0 uses the new contents. For
       a header sent while ``LOAD_BUSY`` is 1 the order is free. A chunk keeps the
       copy of the table that its header took in its lane, so a load never changes
       a chunk that is being captured, decoded or held.
   * - A TABLE beat and a header copy on one lane's table store
     - The lane handles its beats in arrival order. A header copies its table with
       the writes of all TABLE beats that reached the lane before it, and with none
       of those that came after it.
   * - ``ERROR_CLEAR`` and an error on a bit it clears
     - The clear acts at one ``clk`` edge, the second after the ``clk`` side has
       taken the request, and ``CLEAR_BUSY`` falls after it. An error that sets
       its bit at that edge or later is kept, and one that set it before is
       cleared. For an error raised while ``CLEAR_BUSY`` is 1 the order is
       therefore free, and an error raised after ``CLEAR_BUSY`` reads 0 is kept.
   * - ``ERROR_CLEAR`` and an error on another bit
     - The clear does not change the bits written as 0, so the error is kept.
   * - A command, or a write to ``STAGE`` or ``TABLE_INDEX``, while the busy bit
       that guards it is 1
     - The write is refused with ``apb_pslverr`` (see `Commands`_). The busy bit
       is taken in the setup phase of the write. Reads of ``STAGE`` and
       ``TABLE_INDEX`` are not refused.
   * - Two different commands busy at once
     - Both are carried out. The order of their effects in the ``clk`` domain is
       free, so a snapshot taken while a load is busy may or may not show the new
       index as valid.
   * - ``SNAPSHOT`` while events are counted
     - The copies are taken at one ``clk`` edge. A word counts in ``WORDS_OUT``
       from ``clk`` cycle ``3 + N/2`` after the cycle in which it transfers (the
       sixth at six lanes and the seventh at eight), and its chunk counts in
       ``CHUNKS_DONE`` one cycle later, so a snapshot can hold that word without
       its chunk. A drop counts in ``CHUNKS_DROPPED`` from the fourth cycle after
       the beat that decides it transfers at the port, or later if that beat waits
       inside the block.
   * - An APB read and a change of the register it reads
     - The read returns the value of its setup phase, or of the last cycle before
       ``apb_pready`` rises if the access waits. A change at the edge that ends
       that cycle, or later, shows in the next read. A write is seen by the
       transfer that follows it.
   * - ``CTRL.IRQ_ENABLE`` written in the cycle ``ERROR`` changes
     - ``irq`` follows both one ``pclk`` cycle later, so the order does not
       matter. It is 1 from the cycle after ``IRQ_ENABLE`` is 1 and ``ERROR`` is
       not 0.
   * - ``wb_ready`` low while more words are on their way
     - The offered word holds, the following words wait inside the block in
       order, and no word is lost.
   * - ``rst_n`` asserted while a beat or a word is offered
     - The port outputs keep their values until the first ``clk`` edge of the
       reset. A beat or a word whose handshake completes at that edge has
       transferred. The beat is lost with its packet, and the word is the last one
       before the reset.
   * - ``presetn`` asserted in the access phase of an APB transfer
     - ``apb_pready`` is still 1 at the first ``pclk`` edge of the reset, so the
       transfer completes there with the response decided in its setup phase. A
       read returns its data, and a write starts no command. A write to ``STAGE``,
       ``TABLE_INDEX`` or ``ERROR_CLEAR`` there can be stored for a cycle before the
       reset clears it, so it has no lasting effect.


Lane partition
--------------

The lane partition ``wdec_lane`` has no parameters, and all copies are identical.
Each lane input is registered at the lane's edge before any logic, and each lane
output comes straight from a flop. Each lane port is timed with 364 ps of input or
output delay.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already pipelined, registered once more
       inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and test enable of the clock gates
   * - ``scan_in``
     - in
     - 5
     -
   * - ``scan_out``
     - out
     - 5
     - tied low in the RTL, stitched in the layout
   * - ``bc_valid``
     - in
     - 1
     - a beat for this lane (a TABLE beat goes to all lanes)
   * - ``bc_kind``
     - in
     - 3
     - 0 HEADER, 1 RAW, 2 EXP, 3 TABLE, 4 ABORT
   * - ``bc_slot``
     - in
     - 1
     - slot of the chunk, not used for TABLE
   * - ``bc_data``
     - in
     - 512
     - the beat, with the table index in bits ``[511:508]`` of a TABLE beat
   * - ``bc_hold``
     - in
     - 2
     - hold level of slot 0 and slot 1, valid in each cycle
   * - ``bc_credit``
     - out
     - 1
     - one pulse for each freed beat buffer
   * - ``mw_valid``
     - out
     - 1
     - word offered
   * - ``mw_data``
     - out
     - 512
     -
   * - ``mw_addr``
     - out
     - 16
     -
   * - ``mw_slot``
     - out
     - 1
     - slot of the word's chunk
   * - ``mw_last``
     - out
     - 1
     - word ``k`` = 31
   * - ``mw_ready``
     - in
     - 1
     - take strobe from the column's merge stage
   * - ``st_error``
     - out
     - 1
     - pulse for a ``LENGTH_MISMATCH`` of a chunk in this lane

Beats and credits
~~~~~~~~~~~~~~~~~

The lane has four beat buffers. The dispatcher holds four credits for each lane
after reset, spends one for each beat it sends to the lane (HEADER, RAW, EXP, ABORT
and TABLE) and gets one back for each ``bc_credit`` pulse.

``bc_kind``, ``bc_slot`` and ``bc_data`` are valid in a cycle in which ``bc_valid``
is 1. There is no ready signal, because the dispatcher sends a beat only with a
credit. The lane handles its beats in arrival order:

* A TABLE beat with index ``t`` is written to table store words ``8t`` to ``8t+7``.
* A HEADER copies its table (``LIMIT``, ``OFFSET``, ``SYMBOL``, ``ESC_SYMBOL`` and
  ``ESC_ENABLE``, 398 bits) into the slot's table registers, with its ``MODE``,
  ``LENGTH`` and ``BASE``. A raw-exponent header loads the table registers with
  zeros, because its index may name a table that was never loaded.
* A RAW or EXP beat goes into the slot's raw or exponent SRAM (see *WDEC
  specification*, section Memories).
* An ABORT cancels the slot's capture and frees the slot. It takes the place of the
  beat on which the dispatcher found the TLAST error, so it always meets a slot whose
  capture is incomplete.

A slot is captured when its 16 RAW beats and ``E`` EXP beats are written. It is
decoded once the lane's older slot, in header order, is done.

The hold level of each slot travels through the broadcast pipeline with the same
latency as the beats, so the lane sees it no later than the chunk's header. The lane
does not offer the first word of a chunk while that slot's hold level is 1.

Merge handshake
~~~~~~~~~~~~~~~

A word transfers in cycle ``t`` when ``mw_valid`` and ``mw_ready`` are both 1 in that
cycle, and the merge stage captures ``mw_data``, ``mw_addr``, ``mw_slot`` and
``mw_last`` at the end of it. ``mw_ready`` comes from a top flop, and ``mw_valid``
and the word from lane flops.

The lane registers ``mw_ready`` at its edge. When that copy is 1 in cycle ``t+1``
and the lane offered a word in cycle ``t``, the word was taken, and the lane offers
its next word (or drops ``mw_valid``) from cycle ``t+2``. A word offered and not
taken stays on ``mw_data`` with ``mw_valid`` at 1.

The merge stage sets ``mw_ready`` from a decision made in the cycle before. It does
not count ``mw_valid`` in the cycle right after a transfer, because the lane still
shows the taken word then. The next word is counted in cycle ``t+2`` and taken in
cycle ``t+3`` at the earliest, so a lane hands over at most one word in three cycles.

.. list-table:: Back-to-back transfers
   :header-rows: 1
   :stub-columns: 1

   * - Cycle
     - t
     - t+1
     - t+2
     - t+3
     - t+4
   * - ``mw_valid``
     - 1
     - 1
     - 1
     - 1
     - 1
   * - word
     - A
     - A
     - B
     - B
     - B
   * - ``mw_ready``
     - 1
     - 0
     - 0
     - 1
     - 0
   * - transfer
     - A
     -
     -
     - B
     -
