verif-6: two decode faults, in the lane's exponent fetch and in the table injection
=====================================================================================

Two inputs that *WDEC interface* allows gave wrong weights with no error. The testbench gained a
sequence for each, and each was seen to fail on the RTL before its mend and to pass after it.

LENGTH_MISMATCH chunk followed by a chunk in its slot
-----------------------------------------------------

The mismatch sequence loads table 1 with a uniform 3-bit code, sends one chunk per lane whose LENGTH
runs 1,500 to 5,100 bits past its 3,072-bit stream, and, once they have completed, one chunk in each
of their slots with the beats of all packets interleaved 2 to 9 cycles apart. Two of its five rounds
end those chunks with TLAST one beat late. The testbench now also fails a word that leaves before its
chunk's last beat has transferred at the port. On the RTL before the mend (commit 557b643), in the
errors run that now carries the sequence::

    BENCH FAIL cycle 62630: chunk 383 after a LENGTH past the stream (base 0940): word 0 left when 3 of its 23 beats had transferred
    BENCH FAIL cycle 62630: chunk 383 after a LENGTH past the stream (base 0940) word 0 (row 0940): weight 0 is 3d0e, expected 3e8e, 28 of 32 weights wrong
    BENCH FAIL cycle 65422: chunk 395 TLAST one beat late (base 1940): word 0 left when 3 of its 24 beats had transferred, and its beat 22 drops it

The exponent fetch sized its walk of the exponent buffer from the slot's live LENGTH and mode, and
a walk runs on to LENGTH after the chunk's 1,024th codeword, while the pointer skips the rest. A chunk
that ends far below LENGTH outputs its last word and frees its slot with the walk still running, and
the next header in that slot moved the walk's end. Where the walk had passed the new end, it ran on
to word 127, wrapped to 0 and marked that word as a chunk's first half, and the pointer started the
next chunk from buffers that held only part of it. The fetch now holds the length and mode from the
start of each walk (commit ed2f569).

The other units that read per-slot state were read for the same hazard. The symbol decode compares
the end position with the slot's LENGTH at the chunk's last group, the word assembly reads the slot's
base when a word starts, and the capture sizes the exponent beats of the chunk that it is filling.
All three read before the chunk's last word has left, which is when the slot is freed. The window
decode reads the slot's table for every half-word, also for the halves that the pointer skips after
a chunk's end, whose results are not used.

Header sent before a TABLE_LOAD write
-------------------------------------

The reload sequence loads table 3 with a 4-bit code A and stages code B, with the same lengths and
every exponent one higher. A raw chunk fills its lane at full rate, the header of a Huffman chunk on
table 3 follows 8 to 23 of its beats, and the TABLE_LOAD write is aimed to end 1 to 3 ``clk`` cycles
after that header has transferred. Each beat count first runs once per lane pair to measure the
header's delay. On the RTL before the mend, in the tables run that now carries the sequence::

    BENCH FAIL cycle 50366: a chunk on table 3 whose header transferred 8 raw beats into the stream and 1.9 clk cycles before the TABLE_LOAD write ended was not decoded with the old code A
    BENCH FAIL cycle 115014: 24 of 72 chunks whose header transferred before the TABLE_LOAD write ended were not decoded with the old code A

The dispatcher injected the TABLE beat as soon as every lane had a beat credit, ahead of the beats
that still waited in the input skid buffer. A header that transferred at the port before the write,
but waited there behind a beat without a beat credit, reached its lane after the TABLE beat and copied
the new table. The dispatcher now counts the beats that stand in the skid buffer when the load
request reaches ``clk`` and injects only after they have been passed on (commit f9c9fc1). With the
mend, 54 of the 72 headers transferred within 5 ``clk`` cycles before the write ended, and all decoded
with code A.

Runs
----

The run list of the sign-off configuration is held to 12 runs, so the two sequences run at the end
of the tables and errors runs (commit bda4125), and ``+test=reload`` and ``+test=mismatch`` run them
alone.

=====================================  =================================  =============================
Check, six-lane top                    Before the mends (commit 557b643)  After (commit bda4125)
=====================================  =================================  =============================
tables run                             fails (24 of 72 on code B)         passes
errors run                             fails (words before the last beat  passes
                                       and wrong)
Bench, sign-off check                  (not run)                          16 of 16 items passed
Coverage, lines and branches           (not run)                          100%, 100%
Mutants, all draw / control draw       (not run)                          29 of 30, 20 of 20
=====================================  =================================  =============================

The sign-off checks were run with ``--only lock,design,bench,coverage,mutants`` on the top. The one
survivor is mutant 16, on the merge stage's reset value, as in ``runs/verif-3.rst``. The eight-lane
bench and the lane's checks run in the sign-off runs of release-6. Reset skew, metastability and
``clk`` and ``pclk`` periods other than the bench's own were not simulated.
