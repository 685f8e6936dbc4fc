sizing-1: lane count from the first full synthesis
==================================================

The specification sets NUM_LANES to 6 or 8, whichever brings the block nearer 222,000 placed
cells, counted at the first synthesis of the full RTL. The lane and the eight-lane top were
synthesized by ``make lane-synth top-synth`` in place-2, and the six-lane top by the same synthesis
script on a copy of that RTL whose package sets NUM_LANES to 6.

===========  ===============  =============  ============  ============
Lanes        Lane cells       Top cells      Total         From 222,000
===========  ===============  =============  ============  ============
8            29,148           23,880         257,064       +35,064
6            29,148           20,471         195,359       -26,641
===========  ===============  =============  ============  ============

Placed counts point the same way: the lane placed at 32,311 cells without taps, so eight lanes and
their top come to about 296,000 placed cells, and six lanes to about 225,000.

Six lanes are nearer, so NUM_LANES is 6. Each lane still decodes 4 weights a cycle, the block has
30 SRAM macros, and the top has three columns with the spine running past the lanes at both ends
to keep the 2.5:1 outline (specification, Floorplan). The eight-lane placement in place-2 stays as
the record of that trial.
