# Eight-lane top settings

# The derivative takes the top's settings and changes the outline alone
source [file join [file dirname [info script]] wdec_top.tcl]

# Floorplan
# Four columns fill the width without spine ends, so the die is 680.83 um wide whatever the height.
# A spine of 56.16 um makes the die 270.0 um high (2.52:1, 183,825 um2), which gives the spine's
# buses and the dispatcher and output stages, no longer beyond the lanes, 18% more room than the
# top's 47.52 um.
set spine_height 56.16
