flat-1: flat timing of the routed top with its lanes
====================================================

``make check-flat-timing`` read the top's final netlist and each of the six lanes' final netlists,
linked them flat, read the top's SPEF and each lane's SPEF at its instance path, and timed the
functional mode at the slow and the fast corner with propagated clocks. It ran on top-route-3 and
lane-route-2, the layouts of commit 4f40d2b::

    pass  setup at slow: worst slack 36.3 ps, total negative slack 0.0 ps
    pass  hold at slow: worst slack 27.9 ps, total negative slack 0.0 ps
    pass  setup at fast: worst slack 258.2 ps, total negative slack 0.0 ps
    pass  hold at fast: worst slack 3.3 ps, total negative slack 0.0 ps
    info  clk at slow: 54324 clock pins, insertion 396.2 to 469.2 ps
    pass  clk insertion at most 469.2 ps (limit 595)
    pass  clk skew at slow 73.0 ps (limit 100)
    pass  clk skew at fast 53.5 ps (limit 100)

=================================  ==============  ==============
Figure                             Flat            Limit
=================================  ==============  ==============
Setup WNS, slow corner             +36.3 ps        0
Hold WNS, fast corner              +3.3 ps         0
clk insertion, slow corner         469.2 ps        595 ps
clk skew, slow / fast corner       73.0 / 53.5 ps  100 ps
=================================  ==============  ==============

Setup across the hierarchy is 13 ps worse than the lane alone signed off (+49.2 ps), because paths
from the spine registers into the lanes now see the lanes' own wires. The skew counts the SRAM
clock pins, which the flow clocks early on purpose, so the spread among registers alone is smaller.
Only the functional mode was timed.
