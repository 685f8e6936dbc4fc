signoff-3: sign-off of both levels from a clean checkout
========================================================

The top's layout changed for its global route and hold margin (run record top-route-3), and the
bench gained the reopened-slot case (verif-2). The top was signed off whole on the new layout with
``--record`` (top-full-8), and then both levels were rebuilt and signed off by ``make signoff`` in a
clean clone. Excerpts of the reports are in ``runs/signoff-3-excerpts.txt``.

=============  =======  ============================  ============================================
Run            Commit   Layouts                       Verdict
=============  =======  ============================  ============================================
top-full-8     8aed003  top-route-21                  SIGNOFF PASS, 28 checks passed
lane-full-6    52ea9b8  lane-route-3, rebuilt         SIGNOFF PASS, 29 checks passed
top-full-9     52ea9b8  top-route-21, rebuilt         SIGNOFF PASS, 30 checks passed
=============  =======  ============================  ============================================

top-full-8
----------

top-full-8 ran ``signoff run signoff/wdec_top.toml -j 8 --record --out build/signoff/wdec_top``
in a second checkout of commit 8aed003, whose build held the layout of top-route-21 and the lane of
lane-route-3 with the report of lane-full-5 (the lane's GDS and DEF have the same sha256 as those
that lane-full-5 judged). That checkout did not stand beside the locked limits, so its lock check
had nothing to compare (N/A). It wrote the top's figures into ``runs/signoff.csv``, committed in
52ea9b8.

==========================  ============  ============
Figure                      top-full-7    top-full-8
==========================  ============  ============
Setup, slow corner          +68.6 ps      +32.5 ps
Hold, fast corner           +1.7 ps       +3.4 ps
Power                       245.1 mW      246.0 mW
IR drop, VDD / VSS          1.83 / 1.85%  1.86 / 1.87%
Cell area                   5,133.6 um2   5,428.6 um2
Wire length                 868,224 um    874,558 um
==========================  ============  ============

The worst setup path runs from the port ``s_axis_tvalid`` into the enable of the input stage's
clock gate (``u_in_skid.u_head_gate.u_icg/ENA``). The three thinnest hold paths at the fast corner
are scan hops between top registers, as in flat-2::

    0.003395  g_broadcast[1].u_stage.out_data[360]/SI  from u_merge.g_column[1].u_stage.out_data[208]/QN
    0.004052  u_merge.g_column[1].u_stage.out_data[381]/SI  from u_merge.g_column[2].u_stage.out_data[319]/QN
    0.004590  u_in_skid.spare_data[27]/SI  from u_merge.g_column[0].u_stage.out_data[385]/QN

The IR drop moved by 0.02 points with the M7 band of top-route-17, and the worst points stayed at
the lanes' centre lines (13 mV at ``u_lane[5]`` and 13.1 mV at ``u_lane[1]``).

Rule V0.M1.AUX.3 over the whole GDS
-----------------------------------

The sign-off DRC samples 357 of the top's 1,782 windows. The deck's rule V0.M1.AUX.3, which the
router does not know, was run alone by hand in KLayout over the whole GDS of top-route-21, as for
signoff-2. It found no marker. The lane's GDS is unchanged from lane-route-3, where the same run
had found none after the placement ECO.

Clean checkout
--------------

A clone of commit 52ea9b8 beside the locked limits, with ``build/`` a link to an empty folder, ran
``make signoff THREADS=6 SIGNOFF_CORES=8``. It built the lane and the top from the RTL to their GDS
and views, ran the sign-off command on each (``--out build/signoff/<level>``, without
``--record``), and then the project's checks. The rebuilt layouts have the same sha256 as those of
lane-route-3 and top-route-21 (DEF and GDS of both levels).

The whole command ended with status 0 after 83 minutes (4,989 s)::

    SIGNOFF PASS wdec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks: 13 passed, 0 failed

Both levels' lock checks compared the locked limits, with the die-area goals, and passed. Both
record checks passed on the figures in ``runs/signoff.csv`` (25 at the lane, 26 at the top).
lane-full-6 equals lane-full-5 in every recorded figure (setup +49.3 ps, hold +7.1 ps, 38.1 mW, IR
0.69%, 27 of 30 lane mutants caught, line and branch coverage 100%), and top-full-9 equals
top-full-8 (setup +32.5 ps, hold +3.4 ps, 246.0 mW, IR 1.86% and 1.87%).

The project's checks ran on the rebuilt layouts, flat timing with one session per mode and corner.
Its worst path of each kind, in ps:

=================  =======  ========================================================================
Mode, check        Slack    Path
=================  =======  ========================================================================
func setup, slow   +25.0    ``u_merge.g_column[0].u_stage.out_data[497]`` to column 1's ``out_data[497]``
func hold, fast    +6.1     ``g_broadcast[2].u_stage.out_slot`` to its ``out_data[452]`` scan input
shift setup, slow  +505.0   APB register ``g_word[0].g_byte[3].byte_value[7]`` to ``u_dispatch.bc_data[31]``
shift hold, fast   +6.1     the same scan hop as in func
scan_in hold       +29.1    ``scan_in[15]`` into lane 3's chain 0, fast corner
scan_out hold      +66.4    lane 1's chain to ``scan_out[9]``, fast corner
scan_en setup      +3726.7  ``scan_en`` to an SE pin in lane 4, slow corner
scan_en hold       +34.1    ``scan_en`` to ``u_control.u_snapshot_bank.q[26]``, fast corner
=================  =======  ========================================================================

``clk`` reaches 54,320 clock pins with 410.4 to 493.3 ps of insertion and 83.0 ps of skew at the slow
corner (66.3 ps at the fast one), and ``pclk`` its 701 pins with 9.7 ps of skew. The other checks
gave: every scan chain shifts (5 of 5 in the lane, 35 of 35 at the top), no control output is X
after reset, hold-fix cells are 2.7% of the lane's cell area and 6.4% of the top's, SLVT cells 1.4%
and 2.7% of the instances, and the IR drops of the two levels add to at most 2.55% (VSS).

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit 8aed003 with an empty home folder passed in 908 s on
6 threads, with the coverage check now in its bench step. The mutants took 552 s at the top and
151 s at the lane.

Not run
-------

The sign-off DRC judged the sampled windows only; V0.M1.AUX.3 alone was run over the whole GDS.
