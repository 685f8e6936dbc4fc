lane-equiv-1: equivalence of the placed lane
=============================================

The first ``make ci-equiv`` on the placed lane ended without an answer (exit 2)::

    diagnosis: 564 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Cause
-----

There were two causes. First, ``wdec_lane_decode.sv`` changed in ``rtl/`` between synthesis and the
writing of the reference, so the netlist and the reference came from different text. Second, the
reference's findings name three values that the RTL leaves open (``x Index in wdec_lane``, a read of
a bound in ``wdec_dec_symbol.sv`` that can pass the end of a 5-bit vector). Under ``golden_x: free``
the netlist must agree with every value of such an x, which no netlist can.

Fix
---

Synthesis now copies the RTL it reads into its own folder, and the equivalence check builds the
reference from that copy after comparing it with ``rtl/``. A file that changed since synthesis
fails the check at once. The job takes ``golden_x: dont_care`` where the findings name x, undriven
values, ``full_case`` or ``parallel_case``, as the reference writer's notes ask.

=======================================  ==============================
Netlist                                  Verdict
=======================================  ==============================
synthesized, ``golden_x: free``          INCONCLUSIVE after 5 minutes
synthesized, ``golden_x: dont_care``     EQUIVALENT in 40 s
placed and stitched (``ci-equiv``)       EQUIVALENT in 70 s
=======================================  ==============================

The first check of the top then ran out of its 20-minute budget without an answer, because the
stages of synthesis that guide the search name ``wdec_lane`` and do not declare it. The check now
appends the black boxes' port declarations from the reference to its copy of the stages, and the
top was proved equivalent in about a minute, with the eight lanes compared at their pins.

Not checked
-----------

The proof holds ``scan_en`` at 0 and leaves the scan outputs out, so shifting is not proved; a
scan shift simulation must cover it. The RTL's read past the end of a vector should still be
removed at its source, since simulation and the netlist may disagree there.
