lane-place-1: first placement of the lane
=========================================

This was the first run of the lane through synthesis, floorplan, scan insertion, power grid, both
global placements, scan stitching and placement on the full lane RTL (``make lane-place``). It set
the outline rule and the growth that the rule allows for.

Outline
-------

The floorplan sizes the core from the synthesized standard-cell area. The cells, grown by the
area expected after synthesis, must fill 48% of the core outside the five SRAMs and their 2 um
halos (5 x 20.72 x 25.6 = 2,652 um2), and the die is 1.5 times as wide as it is tall with a
2.16 um core margin. The floorplan log of this run read::

    Lane outline: cells 4974.4 um2, SRAMs with halos 2652.2 um2, core 15088.2 um2, die 157.248 x 105.840 um

At that time the expected growth was 20%. The placed lane then held 5,877 um2 of cells and taps,
18% over the synthesized 4,974 um2: the SDFH scan flip-flops replace DFFHQN (0.36 against
0.29 um2) on 37% of the area, and timing-driven placement and repair added buffers. The clock
tree and hold repair are still to come, so the growth was raised to 25% for the following runs.

Results
-------

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
Synthesized cells (with 5 SRAMs)       31,343, of which 8,444 registers
Utilization at placement               44.5%
Setup at the slow corner, ideal clock  met (WNS 0, TNS 0)
Worst hold, ideal clock                -9.2 ps (scan input to its first flip-flop)
Pointer loop (pointer to pointer)      met by 153 ps
=====================================  ==========================

The check of the floorplan (``make lane-check``) passed: halos clear, SRAM pins facing the logic,
all 1,066 signal pins on the south edge with ``clk`` at its centre, five chains of 1,688 to 1,689
flip-flops on ``clk``, grid and pins ending on M6.

Not checked
-----------

Timing is on placement estimates with ideal clocks. Hold is left for the clock tree stage, which
this flow does not reach.
