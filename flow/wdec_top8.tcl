# Eight-lane top settings

# The derivative takes the top's settings and changes the outline, the spine's regions and the
# clock trunk
source [file join [file dirname [info script]] wdec_top.tcl]

# Floorplan
# Four columns fill the width without spine ends, so the die is 680.83 um wide whatever the height.
# A spine of 56.16 um makes the die 267.84 um high (2.54:1, 182,354 um2), which gives the spine's
# buses and the dispatcher and output stages, no longer beyond the lanes, 18% more room than the
# top's 47.52 um. One more row step of 2.16 um would reach 270.0 um, where rounding of the height
# can add a step and pass the die-area goal.
set spine_height 56.16

# The spine no longer runs past the lanes, so the input skid buffer and the dispatcher are held at
# its west end, next to the stream pins, and the APB logic at the centre of its south half, under the
# APB pins. Left free, the APB logic followed its staging area towards the dispatcher (top8-place-1).
# The placer keeps other cells out of a region, so a full-height region at the centre pushed the
# spine's stages out of their columns (top8-place-4).
set spine_regions {
    west {{u_in_skid u_dispatch} 0.02 0.12 0.0 1.0}
    apb {{u_control.u_apb} 0.46 0.54 0.0 0.5}
}

# Clock tree
# The rule of double width and spacing reaches one level further than in the six-lane top, since the
# first tree's branches into the fourth column ran over 100 um on the default clock layers
# (top8-place-4).
set clock_trunk_levels 2
