top-place-8: six-lane top floorplan
===================================

This run placed the top at six lanes on the lane's placed views (``make top-place top-check``). The
floorplan script sizes the outline from the lane and the 2.5:1 aspect ratio, so the change of
NUM_LANES needed no new numbers. The three columns of 155.52 um with 10.8 um channels are 488.2 um
wide, and the 2.5:1 outline of 654.9 x 261.4 um leaves 81 um of spine past the lanes at each end for
the dispatcher and input stages (west) and the output stages (east). The spine is 47.52 um high.

Reset synchronizer
------------------

In place-2 the clk reset synchronizer (``u_control.u_clk_reset``) sat about 350 um from the
``rst_n`` pin, and the reset reached it through 20 buffers in 688 ps of its 909 ps bound. Placement
pulls it towards the spine, where its output fans out. The floorplan now holds its two flip-flops in
an exclusive 8.64 um fence at the south-west corner of the core, next to the pin::

    - u_control.u_clk_reset.meta$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 9396 9990 ) FS ;

    Endpoint: u_control.u_clk_reset.rst_n_sync$_DFF_PN0_
                    28.3    0.7   38.4 ^ u_control.u_clk_reset.rst_n_sync$_DFF_PN0_/RESETN
                                  880.7   slack (MET)

The first placement also failed the floorplan check on one APB pin. The pin placer put the unused
``apb_paddr[0]`` 16 nm outside the centre span, because pins snap to tracks past the end of a
region. The region now stops a micron short of the span at both ends.

=====================================  ====================  ====================
Figure                                 place-2 (8 lanes)     top-place-8
=====================================  ====================  ====================
Die (um)                               677.4 x 261.4         654.9 x 261.4
Spine past the lanes, each end (um)    8.6                   81.2
Reset pin to synchronizer (ps)         688                   38.4
Worst setup slack, slow corner (ps)    +68.2                 +73.1
Worst hold slack, slow corner (ps)     +28.4                 +21.0
Standard cells, taps                   43,081                30,297 and 7,976
=====================================  ====================  ====================

Timing is at the slow corner on placement estimates with ideal clocks. The floorplan check
(``make top-check``) passes: pin edges, the spine pins on M4 and M6, ``clk`` and ``rst_n`` within
10 um of the south-west corner, APB at the centre, the lanes' orientations and all 35 scan chains.
