verif-1: mutants and coverage of the testbench
==============================================

The sign-off command drew mutants and measured coverage on both configurations
(``signoff run signoff/<level>.toml --only mutants`` and ``--only coverage``, ``-j 4``), first on the
testbench of commit e3b7eff and again on that of commit 0dcb7d9.

Before the change, the lane's own draw missed its bar::

    FAIL  mutants      1 of 2 items passed, 2701 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

The testbench gained directed cases for each survivor, all from the specification: a length
mismatch in every lane, TLAST drops in both slots of every lane behind held chunks, back-to-back
headers into one lane with an ABORT in its last beat buffer, a table load while every slot is full,
an escape symbol with codes of 4, 5 and 8 bits, presetn during a table load, long trickling input,
reads of the write-only registers, and a throughput floor of 99.5% on every run whose chunks leave
the input port spare.

==========================================  ==============  ==============
Figure                                      e3b7eff         0dcb7d9
==========================================  ==============  ==============
Top mutants, all modules                    27 of 30        29 of 30
Top mutants, control logic                  14 of 20        20 of 20
Lane mutants, all modules                   25 of 30        26 of 30
Lane mutants, control logic                 18 of 20        20 of 20
Top line and branch coverage                99.84%, 99.75%  100%, 100%
Lane line and branch coverage               99.74%, 99.57%  100%, 100%
==========================================  ==============  ==============

Survivors that remain, each read from its replay:

- Top, ``wdec_merge_stage.sv`` partner reset value: it changes which lane of a column takes the first
  shared output slot, which reorders words of chunks that do not overlap. The specification leaves
  that order free.
- Lane, fetch mask bit 4 stuck at 1: bits at or above LENGTH in the last exponent word are no longer
  read as zero. Only weights that the specification leaves unspecified change.
- Lane, the head check of an ABORT: an ABORT always follows its own header in the lane, so the head is
  valid whenever one is handled, under any legal traffic.
- Lane, an inverted clock on one spill register's clock gate: the register loads half a cycle early
  with the same data, which a zero-delay simulation cannot see. Static timing covers that gate.
- Lane, the age compare of beat buffer 2 against buffer 0: it matters only for an ABORT in buffer 2
  whose last older payload beat is in buffer 0, which no run produced. It needs stimulus tuned to the
  allocator's internal order.

Not tested: the wrap of the 32-bit counters (about 4.3 x 10^9 events), and an error event in the
same clk cycle as its clear, which cannot be placed from the ports. The draw's numbering moved by
one between runs with no RTL change, so survivors are named here by their text.
