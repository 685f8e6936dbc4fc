=================
WDEC release 1.0
=================

Release 1.0 of WDEC is commit e26d0d4, tagged ``v1.0``. It is the six-lane top
``wdec_top`` with its lane partition ``wdec_lane``, built on ASAP7 with the approved cell
list at 1.1 GHz, and signed off at both levels by the sign-off command with ``--release``.
The release run release-1 is described in ``runs/release-1.rst``.

What the release contains
-------------------------

* The RTL in ``rtl/`` (frozen at commit 4e85b8e), the testbench in ``tb/`` and the
  reference model in ``model/``.
* The constraints of both modes in ``constraints/``, the layout flow in ``flow/`` and
  the Makefile, which rebuild both levels from the RTL to GDS and to the hand-off views
  (``make views``). The tool-specific parts are in ``tools/``.
* The sign-off configurations in ``signoff/`` and the project's own checks
  (``checks.mk``, ``scripts/``).
* The documents: *WDEC specification*, *WDEC interface*, *WDEC integration* and *WDEC
  design review*.

The views themselves are build products. release-1 built them from a clean clone of the
release commit with ``make views THREADS=6 RUN=release-1``. The sha256 sums of its
layouts are:

==================================  ==================================================================
File                                sha256
==================================  ==================================================================
``wdec_lane/final/wdec_lane.def``   c305c8fc69d631bfb1eec6396d51975a263f7d720d78d6a3944232bae399cd3d
``wdec_lane/final/wdec_lane.gds``   ecf164d79a3ae4c275f02da79973f5a70cc6e04b561117b0d39e895f89415a0a
``wdec_top/final/wdec_top.def``     c0aa994c45beb80d7ae348a1eaeb28ce7665ab45ce825735d0f07fb3b89301f3
``wdec_top/final/wdec_top.gds``     9ebd783a6556e8bc8d4eb8871a1ba6c3448e3d1f559184c4590bb7f54c9b3171
==================================  ==================================================================

Sign-off
--------

Both levels passed every check of the sign-off command with ``--release``, and the project's
13 checks passed on the same layouts::

    SIGNOFF PASS wdec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks: 13 passed, 0 failed

===========================================  ==========================  ====================
Figure                                       release-1                   Limit
===========================================  ==========================  ====================
Throughput at the workload                   101.5%                      at least 99.5%
Lane setup / hold, func (E)                  +49.3 / +7.1 ps             0 ps
Top setup / hold, func (E)                   +32.5 / +3.4 ps             0 ps
Flat setup / hold, func (E)                  +25.0 / +6.1 ps             0 ps
``clk`` insertion and skew, slow corner      493.3 ps and 83.0 ps        595 ps and 100 ps
Power at the workload, lane / top (E)        38.1 / 246.0 mW             none set
Static IR drop, lane / top / sum (E)         0.69% / 1.87% / 2.55%       1.0% / 2.0% / 3%
Hold-fix share of cell area, lane / top      2.68% / 6.40%               under 10%
SLVT share of instances, lane / top          1.35% / 2.67%               at most 35%
Banned cells                                 0                           none
===========================================  ==========================  ====================

Figures marked (E) are estimates, for the reasons below. An earlier sign-off of the top,
top-full-7, gave 245.1 mW before the top's final repair.

Open and estimated
------------------

Nothing is on the pending list, and no check was waived. These items are estimated, thin or
not covered:

* Timing through the SRAMs rests on their typical-only timing view, used at every corner with a
  10% derate.
* The top is signed off on the lane's abstracts. The project's flat timing check reads the
  lanes' netlists and parasitics, but sign-off did not time the block flat.
* Power and IR drop count each of the 30 SRAMs at 6.09 mW, the 3.09 mW of its Liberty view
  at the workload and the 3 mW that the limits add. The power-only run handoff-power-lane
  on the release's lane layout gave the same 38.07 mW, of which the five SRAMs take
  30.46 mW.
* Hold at the top's fast corner is met by 3.4 ps in sign-off, and the top's IR drop uses 1.87%
  of its 2.0% share.
* The sign-off DRC samples its windows. Rule V0.M1.AUX.3 was run over both whole GDS files by
  hand on these layouts (signoff-3) and found no marker.
* There are no capture-mode constraints, so ``scan_en`` is timed in the shift mode only and
  capture must run at the shift rate.
* The SDC views of this release need the sign-off command's SDC helper at
  ``/opt/signoff/sdc.tcl``. ``make views`` now writes them with every reference pin named,
  so views built after the release need no other file (run record handoff-1).
* The mutant checks pass their bars with survivors (three at the lane, one at the top), and one
  lane mutant is caught only through the lane's buffer allocation and credit timing.

*WDEC integration* gives the views, the pin map, the budgets and the clock, reset, scan and
power figures that the chip needs.
