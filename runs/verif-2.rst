verif-2: a reopened slot behind an ABORT
========================================

The lane's mutants check of the sign-off command (``signoff run signoff/wdec_lane.toml --only mutants``,
``-j 4``) was run on the testbench of commit 58af5a8 and again with the case below added to the errors
run. The RTL is the frozen one in both runs, so the draw is the same.

Before the change, the survivor in the age compare of beat buffer 2 against buffer 0 was still there::

    PASS  mutants      2 of 2 items passed, 279 s
            note: survivor 28 (all): rtl/wdec_lane_capture.sv:129: u_beats.entry_valid[0] inverted in
            'entry_older[entry] & entry_valid', in the logic of u_capture.is_oldest

The mutant lets an ABORT in buffer 2 start while the older raw beat in buffer 0 is still being written.
It changes nothing unless a new header reopens the same slot before that write ends. The errors run now
holds every slot but the two of one lane, sends that lane a header, the whole packet of a second chunk
and the rest of the first chunk with TLAST on its fourth raw beat after the exponent stream. A third
chunk follows at once. The dropped chunk's slot is then the only free one, so the third header reopens
it right behind the ABORT. This is done once in each lane. By *WDEC interface* (sections Errors and
Slots), the dropped chunk delivers no word and sets ``EARLY_TLAST``, and the other two deliver all their
words, which the scoreboard checks against the bench's model.

The mutant was also made by hand in a copy of the RTL outside the repository, active in ``u_lane[0]``
only, and the errors run failed on it and passed on the unmodified RTL::

    BENCH FAIL cycle 46058: a chunk in the slot of a drop did not drain in 8000 cycles: 1 chunks in
    flight (first chunk 249 in the slot of a drop (base 1ba0), next word 0), 11 credits, source idle 1

In the sign-off draw, mutant 28 is now caught by ``test=errors`` with the same drain failure at cycle
41977.

==========================================  ==============  ==============
Figure                                      before          after
==========================================  ==============  ==============
Lane mutants, all modules                   26 of 30        27 of 30
Lane mutants, control logic                 20 of 20        20 of 20
Errors run, cycles (``FIGURE cycles``)      38,190          46,355
==========================================  ==============  ==============

With the new case, the bench checks of both levels pass all eleven runs
(``signoff run signoff/wdec_top.toml --only bench`` and ``signoff run signoff/wdec_lane.toml --only
bench,coverage``), and lane line and branch coverage stay at 100% (777 of 777 lines, 233 of 233
branches). The errors run took 5.2 s in the top's bench check.

Survivors that remain are the three that verif-1 describes: fetch mask bit 4 stuck at 1, the head check
of an ABORT, and the inverted clock on one spill register's clock gate.

The case reaches the early ABORT only through the lane's buffer allocation and credit timing. A monitor
in a scratch build showed buffer 2 with its last older beat in buffer 0 in all six lanes at the default
seed, but in only four lanes at ``+seed=2``. A change to the stream or credit timing can move the ABORT
to another buffer without any failure, so this case should be checked again after such a change. The
top's mutants check and the gate-level runs were not repeated.
