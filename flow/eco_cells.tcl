# Cells and nets that the placement ECO stage changes, by level
#
# Each marks an OR2x2 where the detailed router crossed the short horizontal stub of pin B with an M1
# wire between two VIA12 on the net, over the cell's own V0. M1 then covers the V0 on no two opposite
# sides only, which the sign-off deck's rule V0.M1.AUX.3 forbids. Moving the cell by a site puts the
# pin on other M1 tracks, and the router reaches it another way. Where a move leaves a net of the
# cell open, because that net has many pins and cannot be routed again from scratch among fixed
# wires, only the net on pin B is routed again in place. A cell may be given with the one step to
# move it by, as {name step}. The lists were read from the markers of that rule in the routed layout
# of each level, and hold for that layout only: a changed layout needs its markers read again.
set eco_cells {
    wdec_lane {}
    wdec_top {}
}

# Nets routed again in place
set eco_nets {
    wdec_lane {}
    wdec_top {}
}

# Hold margin of one more repair on the extracted wires of the routed top. Sign-off extracts each
# straight wire as one resistor with its coupling at one end, where the flow's extraction splits it
# every 50 ohms, so sign-off reads the long clock trunks to the input skid buffer's gates slower. On
# the top of run top-eco-1 it read hold at the fast corner up to 12.0 ps thinner than the flow on hops
# into u_in_skid, and 0.7 ps thinner on average. The repair aims 3 ps past that. The eight-lane top
# has no such repair: its sign-off met hold by 2.2 ps on the same kind of hop, and the repair cost
# the top 19 ps of setup, which the eight-lane top, at +0.4 ps in sign-off, does not have.
set eco_hold_margin {
    wdec_top 15
}
