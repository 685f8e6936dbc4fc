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

# The APB logic is held at the centre of the spine's south half, under the APB pins. Left free, it
# followed its staging area towards the dispatcher (top8-place-1). The placer keeps every other cell,
# clock and hold buffers among them, out of a region, so the region is small and low: at full height
# it pushed the spine's stages out of their columns (top8-place-4). The dispatcher is left where the
# placer puts it, in the second column's stretch. Each region that held it at the west end missed:
# with the input skid buffer, the clock leaves stood outside and setup failed at the clock tree
# (top8-place-6), and alone, at the west edge or in the first column, the global route overflowed
# where the spine's buses crossed the region's edge (top8-place-8 to -10).
set spine_regions {
    apb {{u_control.u_apb} 0.46 0.54 0.0 0.5}
}

# Routing
# The repair on the routed design prices every net exactly. With the selective default it left the
# stream inputs' hold at +6.1 ps, while the full extraction of the stage's closing check found the
# same ends 4.9 ps short (input skid buffer, against the flow's padded input hold).
set routed_exact_extraction 1
