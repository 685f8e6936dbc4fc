lane-route-1: clock tree and routing of the lane
================================================

These runs took the six-lane lane from placement to GDS (``make lane-gds lane-views``): clock tree,
repair of setup and hold at the slow and fast corners together, global and detailed routing, fill,
the final database, extraction and the views. Three clock tree runs and two routed runs decided the
flow.

SRAM clock pins
---------------

The tree builder would put the five SRAMs on a macro tree of their own, balanced to their insertion
delay. The clock tree stage therefore takes their clock pins off the clock while the tree is built
and hangs them on the register tree afterwards. lane-cts-1 hung each SRAM on the leaf net of its
wrapper's read-data register. Those registers are placed beside the logic that reads them, up to
90 um from the macro, so the macro's 25 fF clock pin sat at the end of a long leaf wire::

     11   49.4   54.1   44.6  211.4 ^ clkbuf_leaf_40_clk/Y (BUFx8_ASAP7_75t_L)
               222.7   96.4  307.7 ^ u_raw1.u_macro/clk (fakeram7_128x64)

The macro was clocked 140 ps after its neighbours, and hold repair then added 2,579 buffers, mostly
in front of the SRAM inputs. lane-cts-2 gave each SRAM a clock buffer of its own beside the pin, fed
from the net that feeds the nearest leaf buffer. Four of the five feeds it found were clock-gated
nets (``_08274_`` and the like), which would have gated the SRAM with an unrelated enable. lane-cts-3
takes only feeds that reach the clock port through tree buffers alone. The SRAMs are then clocked
between 138 and 228 ps at the slow corner, against 179 to 195 ps for the registers, and hold repair
needs 1,839 buffers after the tree.

Port buffers
------------

lane-route-1 routed clean, and the sign-off run on it (``--only
slack,electrical,clocks,placement,routing``) passed slack, placement and routing but failed one item
of electrical::

    FAIL  electrical   12 of 13 items passed, 893 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: bc_valid, scan_out[0], scan_out[1]

Repair had buffered most ports for slew or hold, but not these three. Placement now runs
``buffer_ports`` after the timing-driven global placement, which puts a buffer on every port (527
inputs and 538 outputs). The port paths have room for it: every lane port meets a flip-flop first,
and the lane keeps 60% of the period on its side.

Results
-------

Figures are from the extracted final layout, with both corners' Liberty and 5% derates.

====================================  ====================  ====================
Figure                                lane-route-1          lane-route-2
====================================  ====================  ====================
Clock insertion, registers (ps, SS)   188 to 204            179 to 195
Skew of the tree (ps, SS)             16.3                  15.6
Setup WNS, slow corner (ps)           +12.9                 +38.8
Hold, slow corner (ps)                +28.5                 +31.7
Setup WNS, fast corner (ps)           +379.3                +397.0
Hold, fast corner (ps)                +6.0                  +7.1
TNS setup and hold (ps)               0                     0
Global route overflow                 0                     0
Detailed route violations             0                     0
Hold buffers, share of cell area      3.5%                  2.7%
Standard cells (taps, fill)           34,736 (1,754)        35,026 (1,754, 236,070)
Cell area with taps (um2)             5,939                 5,958
Utilization                           52% (tool)            46.9% (specification)
====================================  ====================  ====================

Utilization by the specification's rule is cell and tap area over the core outside the SRAMs and
their halos (12,692 um2). The hold figures keep a 6 ps margin, because flat timing of the top sees
hold inside a lane up to 6 ps worse than the lane alone.

Not checked here
----------------

The flow's own timing reads one extraction for both corners, since the platform has one set of
rules. SRAM paths rest on the macro's typical-only view and are estimates. The fast RVT XOR2 and
XNOR2 views lack one arc group of the slow views, so the flow's fast-corner repair passes that group
by; sign-off times each corner alone.
