top8-place-1 to top8-place-4: trial of the eight-lane top before routing
========================================================================

The eight-lane top ``wdec_top8`` was synthesized, placed and given its first clock tree on the
released lane's views, from ``make top8-place`` and the clock tree stage at 8 threads. The lane was
rebuilt first from the same sources and gave the released DEF (sha256 ``c305c8fc…``).

Synthesis
---------

Synthesis gave 23,967 cells, of which 8 are lane instances, so the top's own cells are 23,959
against the limit of 28,000 (``build/wdec_top8/synth/cells.rpt``). The six-lane top had 20,471.

Placement
---------

The die is 680.83 x 267.84 um (2.54:1, 182,354 um2) with a 56.16 um spine. Four columns of lanes
fill the width, so the lanes stand 9.9 um from the core's west edge and 8.9 um from its east edge,
moved 0.43 um east of the centred position so that every lane's centre line meets the M7 supply
pairs as in the six-lane top. Timing at placement is at the slow corner with ideal clocks, scan
flops and clock gates in, 5% OCV derates and 27 ps setup uncertainty.

==============  =====================================================  ===========  ==========
Run             Change                                                 WNS (ps)     TNS (ps)
==============  =====================================================  ===========  ==========
top8-place-1    first placement, no regions                            +26.6        0
top8-place-2    dispatcher (0 to 0.25 of the width) and APB (0.4 to    -219.5       -11,482
                0.6) regions, made at the floorplan
top8-place-3    the same regions, members added after scan insertion   -189.4       -2,894
top8-place-4    regions cut to 0.19 to 0.245 and 0.47 to 0.53          +33.1        0
==============  =====================================================  ===========  ==========

In top8-place-1 the APB logic followed its staging area towards the dispatcher (cells between x =
106 and 157 um, against a die centre of 340 um), and the dispatcher spread over the first two
columns (x = 112 to 311 um). In top8-place-2 the regions held almost no cells, because scan
insertion replaces the flip-flops that the floorplan had put in them (the placer's log gives 0.26
um2 of cells in the dispatcher's region), while other cells were still kept out of both. The
regions' cells are therefore added at the first global placement. In top8-place-3 the units sat in
their regions, but the placer keeps every other cell out of a region, so the first column's merge
stage and the input skid buffer were pushed east of the dispatcher. The worst paths were lane
outputs into the first column's merge stage and lane scan outputs::

    -189.4 u_lane[3] -> scan_out[18]
    -133.2 u_lane[0] -> u_merge.g_column[0].u_stage.out_data[329]$_DFF_P_

Cut to about four times their units' cell area, the regions leave the spine to the other units.
In top8-place-4 the dispatcher's cells lie between x = 132 and 163 um (10th to 90th percentile),
inside the first column (x = 12.1 to 167.6 um), the APB logic between 328 and 357 um, and the
output stage between 573 and 672 um. The worst path is the input skid buffer's TID into the
dispatcher, +33.1 ps. The broadcast stage of the third column stands at x = 269 to 315 um, in the
second column's stretch of the spine, where the placer found its timing best.

First clock tree
----------------

The clock tree stage repaired hold at both corners and left setup at +0.3 ps and hold at +6.1 ps in
its own report, with placement-estimated wires. Flat timing of the top's tree over the released
lane's routed netlist and parasitics, with the top's wires estimated from the placement
(``scripts/flat_timing.tcl`` and ``scripts/flat_timing.py``, functional mode):

=======  =============  =============  ==========  ==========
Corner   Setup (ps)     Hold (ps)      Insertion   Skew
=======  =============  =============  ==========  ==========
slow     +14.9          +22.6          438.6 to    86.3 ps
                                       524.8 ps
fast     +172.1         +6.1           266.6 to    60.7 ps
                                       327.3 ps
=======  =============  =============  ==========  ==========

The latest clock pin at the slow corner is the ``clk`` reset synchronizer in its fence at the
southwest corner, which the tree balances against the lanes, and the earliest is an SRAM clock pin
of lane 2, which may be clocked early. Both stay within the 595 ps insertion and 100 ps skew
limits. The clock tree stage loads both corners, so its latency report's earliest lane pin (177.5
ps) is a fast-corner figure. At the slow corner its setup report has lane 0's clock pin at 335.3
ps.

Later placements
----------------

The review of this floorplan found that the full-height APB region pushed the spine's stages out
of their columns, and that the dispatcher's region lay at the east end of the first column. The
placements that followed, top8-place-5 to top8-place-11, are recorded with the first route in
``runs/top8-route-1.rst``.

Not yet done
------------

Static IR of the first grid needs extracted wires, so it is judged on the first routed layout
(``runs/top8-route-1.rst``). The trial's flat figures use estimated top wires and are replaced by
the project's flat timing check on the routed layout.
