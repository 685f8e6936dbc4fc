place-2: both levels placed at eight lanes
==========================================

These runs placed the lane and then the top on the lane's abstract (``make lane-place lane-check
lane-views top-place top-check``), while the RTL was still changing. They give the cell counts by
which the lane count is chosen, and they changed the flow three times.

Changes
-------

The RTL that top-place-5 read gates the APB staging registers with clock gates on ``pclk``, whose
test enable is ``scan_en``. Paths from ``scan_en`` to those gates were bounded to 909 ps by the
constraints' clk-to-pclk crossing bound, which outranks a multicycle::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_control.u_apb.u_stage.g_word[4].g_byte[2].u_gate.u_icg
                                -180.9   slack (VIOLATED)

The flow now bounds every path from ``scan_en`` by a 10 ns maximum delay, the shift period, in
place of the multicycle of ``runs/top-place-1.rst``. A path from a port is more exact than the
clock-to-clock bound, so it takes precedence.

top-place-6 then missed by 51.9 ps on ``scan_out`` ports of the lanes' chains again. Setup repair
ran before legalization, and a second repair on the legal places met all three ends. Placement now
legalizes, repairs setup and legalizes again.

The lane's outline had come out at 41.7% after placement, under the band that the growth allows,
because the die was rounded up in both directions and the SRAM halos outside the core were counted.
The floorplan now counts only the halo inside the core and rounds the die to the nearest step.

===========  ====================================  ===========  ============
Run          Change                                WNS (ps)     TNS (ps)
===========  ====================================  ===========  ============
top-place-5  new RTL with pclk clock gates         -180.9       -114,901
top-place-6  ``scan_en`` bounded by 10 ns          -51.9        -84
top-place-7  setup repair after legalization       0            0
===========  ====================================  ===========  ============

Cell counts
-----------

Counts are standard cells of lane-place-3 and top-place-7. The synthesized lane also holds its five
SRAMs and the synthesized top its eight lanes, which are not counted. Placed counts include scan
flip-flops and repair buffers and leave the taps out.

=====================  ============  ============  =============
Level                  Synthesized   Placed        Specification
=====================  ============  ============  =============
Lane                   29,148        32,311        26,000
Top                    23,880        37,487        14,000
8 lanes and the top    257,064       295,975       222,000
=====================  ============  ============  =============

With taps, the placed total is 8 x 34,065 + 43,081 = 315,601. Both levels are larger than planned:
the lane holds 7,926 registers, and placement of the top put about 13,600 buffers on the spine's
wide buses. Six lanes with the eight-lane top would give 6 x 32,311 + 37,487 = 231,353 placed cells,
nearer the 222,000 of the specification, and a six-lane top would be smaller still.

Outlines and timing
-------------------

Timing is at the slow corner on placement estimates, with ideal clocks, 27 ps of setup uncertainty
and 5% derates.

================================  ========================  ========================
Figure                            Lane                      Top
================================  ========================  ========================
Die (um)                          155.520 x 103.680         677.376 x 261.360
Aspect ratio                      1.50                      2.59
Utilization                       44.3%                     17.0%
Worst setup slack                 +28.0 ps                  +68.2 ps
WNS, TNS                          0, 0                      0, 0
Worst hold slack                  -9.2 ps                   +28.4 ps
SLVT share of cells               1.0%                      0.8%
Cells outside the approved list   0                         0
Equivalence with the RTL          proved                    proved
================================  ========================  ========================

The lane's outline comes from 4,755 um2 of synthesized cells, grown by 25%, at 48% of the core
outside the SRAMs and their halos (2,331 um2 inside the core). The placed cells already take 44.3%,
and with the clock tree and hold repair still to come the lane should end near 47%. The top's outline
follows the lane: four columns of 155.52 um with 10.8 um channels, two rows of 103.68 um around a
47.52 um spine, and 2.16 um core margins. Its width is set by the rows rather than by the 2.5:1 aspect
ratio, which would give 653 um.

The pointer loop of the lane closes with 201.8 ps to spare::

    Startpoint: u_decode.u_pointer.pointer[4]$_DFFE_PP_
    Endpoint: u_decode.u_pointer.pointer[1]$_DFFE_PP_
                          652.0   data arrival time
                  -28.2  853.8   library setup time
                          201.8   slack (MET)

That is 680 ps with the setup time, 75% of the period against the 85% allowed. The worst path out
of the pointer register ends one stage later, at ``u_pointer.group_code2[1]``, with 39.0 ps to spare
(834 ps, 92% of the period): the pointer's selection feeds the group registers in the same cycle.

Not checked
-----------

The clock tree, hold repair, routing and parasitics are not part of these runs. The lane's hold
misses (-9.2 ps) lie between the scan inputs and the first flip-flop of each chain. At the top, the
clk reset synchronizer sits about 350 um from the ``rst_n`` pin, and in top-place-4 the reset reached
it through 20 buffers in 688 ps of its 909 ps bound. The top was placed on a lane abstract written
from the lane's placement, not from a routed lane, so its lane arcs are estimates.
