# Cells that the placement ECO stage moves, by level
#
# Each is an OR2x2 where the detailed router crossed the short horizontal stub of pin B with an M1
# wire between two VIA12 on the net, over the cell's own V0. M1 then covers the V0 on no two opposite
# sides only, which the sign-off deck's rule V0.M1.AUX.3 forbids. Moving the cell by a site puts the
# pin on other M1 tracks, and the router reaches it another way. The list was read from the markers
# of that rule in the routed layout of each level, and holds for that layout only: a changed layout
# needs its markers read again.
set eco_cells {
    wdec_lane {_39412_}
    wdec_top {}
}
