# Eight-lane top settings

# The derivative takes the top's settings and changes the outline and the spine's regions
source [file join [file dirname [info script]] wdec_top.tcl]

# Floorplan
# Four columns fill the width without spine ends, so the die is 680.83 um wide whatever the height.
# A spine of 56.16 um makes the die 267.84 um high (2.54:1, 182,354 um2), which gives the spine's
# buses and the dispatcher and output stages, no longer beyond the lanes, 18% more room than the
# top's 47.52 um. One more row step of 2.16 um would reach 270.0 um, where rounding of the height
# can add a step and pass the die-area goal.
set spine_height 56.16

# The dispatcher is held at the spine's west end and the APB logic at the centre of its south half,
# under the APB pins. Left free, the APB logic followed its staging area towards the dispatcher
# (top8-place-1), and with the APB logic held the dispatcher and input skid buffer followed it to the
# second column (top8-place-7). The placer keeps every other cell, clock and hold buffers among them,
# out of a region, so the regions are kept small: a full-height region at the centre pushed the
# spine's stages out of their columns (top8-place-4), and one region for the input skid buffer and
# dispatcher left their clock leaves outside it and missed setup and skew at the clock tree
# (top8-place-6).
set spine_regions {
    dispatch {{u_dispatch} 0.03 0.085 0.0 1.0}
    apb {{u_control.u_apb} 0.46 0.54 0.0 0.5}
}
