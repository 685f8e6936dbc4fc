# Eight-lane top settings

# The derivative takes the top's settings and changes the outline alone
source [file join [file dirname [info script]] wdec_top.tcl]

# Floorplan
# Four columns fill the width without spine ends, so the die is 680.83 um wide whatever the height.
# A spine of 56.16 um makes the die 267.84 um high (2.54:1, 182,354 um2), which gives the spine's
# buses and the dispatcher and output stages, no longer beyond the lanes, 18% more room than the
# top's 47.52 um. One more row step of 2.16 um would reach 270.0 um, where rounding of the height
# can add a step and pass the die-area goal.
set spine_height 56.16

# The spine no longer runs past the lanes, so the dispatcher is held between the first column's
# lanes and the APB logic at the centre, under the APB pins. Left free, the APB logic follows its
# staging area towards the dispatcher (top8-place-1). Other cells stay out of a region, so each is
# cut to about four times its unit's cell area (top8-place-2).
set spine_regions {
    u_dispatch {0.19 0.245}
    u_control.u_apb {0.47 0.53}
}
