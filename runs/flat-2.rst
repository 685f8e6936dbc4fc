flat-2: flat timing of both modes, and the top's thinnest hold paths
====================================================================

``make check-flat-timing`` now times the scan shift mode next to the functional mode, and in the
shift mode also the ``scan_en`` tree. It read the top's final netlist and the six lanes' final
netlists, linked them flat, read each lane's SPEF at its instance path and then the top's SPEF, and
timed each mode at the slow and the fast corner with propagated clocks. The layouts were top-route-16 and lane-route-3, built from the files of commit
672ae88. The check was run as::

    make check-flat-timing CHECKS=<scratch>/checks RESULTS=<scratch>/results CHECK_THREADS=4 \
        FLAT_WATCH=<scratch>/watch_pins.txt

with both folders outside ``build/``. The watch list named the fourteen endpoints of the last two
tables below. The four sessions took 63 s together, and the check passed::

    pass  func setup at slow: worst slack 36.3 ps, total negative slack 0.0 ps
    pass  func hold at fast: worst slack 3.1 ps, total negative slack 0.0 ps
    pass  shift setup at slow: worst slack 498.1 ps, total negative slack 0.0 ps
    pass  shift hold at fast: worst slack 3.1 ps, total negative slack 0.0 ps
    pass  shift scan_en hold into clk at fast: 74.1 ps, scan_en to u_in_skid.head_data[390]$_DFF_P_/SE
    pass  shift scan_en hold into pclk at fast: 132.9 ps, scan_en to u_control.u_apb.u_stage.g_word[5].g_byte[3].byte_value[3]$_DFF_P_/SE
    pass  clk insertion at most 488.7 ps (limit 595)
    pass  clk skew at slow 78.1 ps (limit 100)
    pass  clk skew at fast 56.5 ps (limit 100)

The same command without ``FLAT_WATCH`` gave the same verdict, without the watched endpoints.

Each mode and corner is timed in a session of its own, which reads only that corner's libraries
and parasitics. The constraints place the port budgets at the mean clock arrival of the registers,
and with two corners loaded that reference was chosen over both of them. Sign-off times one corner
at a time. The functional figures are those of the check's earlier two-corner session on the same
layouts, except the fast setup slack, which was 250.6 ps there. That path ends at the port
``scan_out[2]``, whose budget now counts from the fast corner's mean alone.
The two-corner session also passed over the A to Y arcs of four XOR and XNOR cells of the fast
library, which do not match those of the slow library. The one-corner sessions give no such
warning.

Figures
-------

All figures are from flat-2, in ps. Insertion is the clock arrival at every flip-flop and macro
clock pin (54,320 for ``clk``, 701 for ``pclk``), midway between early and late.

=============  ==============  ============  ==============  ========  ==============  =========
Mode, corner   Setup WNS/TNS   Hold WNS/TNS  clk insertion   clk skew  pclk insertion  pclk skew
=============  ==============  ============  ==============  ========  ==============  =========
func, slow     +36.3 / 0       +21.9 / 0     410.6 to 488.7  78.1      175.6 to 188.3  12.7
func, fast     +250.3 / 0      +3.1 / 0      257.4 to 313.9  56.5      102.9 to 113.9  11.0
shift, slow    +498.1 / 0      +21.9 / 0     410.6 to 488.7  78.1      175.6 to 188.3  12.7
shift, fast    +715.2 / 0      +3.1 / 0      257.4 to 313.9  56.5      102.9 to 113.9  11.0
=============  ==============  ============  ==============  ========  ==============  =========

The limits are 0 ps on every slack, and 595 ps insertion and 100 ps skew on ``clk`` in the
functional mode. The clock budgets of the specification (section Clock tree) name no limit for
the shift mode or for ``pclk``, so those figures are reported as info lines only. Both modes use
the same tree, and the case analysis on ``scan_en`` does not move any clock arrival.

Worst paths of the shift mode
-----------------------------

The shift mode's worst setup path is no scan path. It is a ``pclk`` to ``clk`` crossing, which
keeps its 909 ps bound in both modes. Scan paths have more than 5.5 ns of setup slack at the 10 ns
shift period. Hold in shift mode is the same as in the functional mode, because the scan input of
every flop is checked in both. The report lists, among others::

    shift setup at slow (worst): 498.1 ps, u_control.u_apb.u_stage.g_word[0].g_byte[3].byte_value[5]$_DFF_P_/QN to u_dispatch.bc_data[29]$_DFF_P_/D
    shift setup at slow (scan_in): 5614.9 ps, scan_in[1] to u_lane[0]/u_words.g_part[7].head_part[60]$_DFF_P_/SI
    shift setup at slow (scan_out): 5579.2 ps, u_lane[5]/g_beat[6].part_data[0]$_DFF_P_/QN to scan_out[28]
    shift hold at fast (worst): 3.1 ps, u_merge.g_column[2].u_stage.mw_ready[1]$_DFF_P_/QN to u_merge.u_out.g_spare[1].data[143]$_DFF_P_/SI
    shift hold at fast (worst): 13.4 ps, u_control.u_apb.u_stage.g_word[10].g_byte[3].byte_value[3]$_DFF_P_/QN to u_control.u_apb.u_stage.g_word[7].g_byte[3].byte_value[3]$_DFF_P_/SI
    shift hold at fast (scan_in): 20.2 ps, scan_in[25] to u_lane[5]/u_words.g_part[4].head_part[0]$_DFF_P_/SI
    shift hold at fast (scan_out): 46.6 ps, u_lane[3]/u_words.g_part[3].head_part[47]$_DFF_P_/QN to scan_out[16]
    shift hold at fast (scan_in): 52.5 ps, scan_in[34] to u_control.u_apb.u_stage.g_word[8].g_byte[2].byte_value[5]$_DFF_P_/SI

The thinnest link into a lane is ``scan_in[25]`` to the head of chain 0 of lane 5 (hold +20.2 ps at
the fast corner), and the thinnest link out of a lane is lane 3's chain 1 to ``scan_out[16]``
(+46.6 ps). The ``pclk`` chain (top chain 4) holds by +13.4 ps inside the APB stage and by +52.5 ps
from its port. A query of the fan-in and fan-out of every lane scan pin, run by hand in the same
flat design, found each lane chain between its own two scan ports, as the specification's scan
port mapping gives. No scan link runs from lane to lane or between a lane and a top flop.

Scan enable tree
----------------

Each shift session times the ``scan_en`` tree after every other figure of its report is written.
The case analysis on ``scan_en`` is lifted, and the port gets the budget of the other test ports of
the shift mode (4000 ps late, 0 ps early) at the mean clock arrival of ``clk``. The paths that
``clk`` captures are reported, and then the budget is moved to the mean arrival of ``pclk`` for the
paths that ``pclk`` captures. Each clock is timed alone because the 909 ps bound on the crossings
between ``clk`` and ``pclk`` would otherwise hide the paths into the other clock's registers. The
check fails if either slack into either clock is negative.

Every test-enable pin of the flat design is an endpoint of these paths. The clock gates' SE pins
are timed as clock gating checks against the gate's CLK pin, and they are counted with the rest::

    Flat timing: scan_en into clk reaches 55050 test-enable pins, 768 of them on clock gates
    Flat timing: scan_en into pclk reaches 742 test-enable pins, 65 of them on clock gates
    Flat timing: scan_en times 55792 of the 55792 test-enable pins

The table gives the worst path of each side, in ps. The tree delay runs from the ``scan_en`` port
pin, after the port's driving cell, to the SE pin at the path's end, and the cells are the buffers
and inverters on that branch, both read from the path reports in the sessions' logs. The register
suffix (``$_DFF_P_``, ``$_DFFE_PP_``) is left out.

=============  =====  ==============================================================  =======  ==========  =====
Clock, corner  Check  Endpoint (SE pin)                                               Slack    Tree delay  Cells
=============  =====  ==============================================================  =======  ==========  =====
clk, slow      setup  ``u_lane[4]/u_decode.u_assemble.gen_raw[1].value_n[10]``        +3586.4  2234.5      26
clk, slow      hold   ``u_in_skid.head_data[8]``                                      +146.1   248.2       4
pclk, slow     setup  ``u_control.u_apb.clear_mask[6]``                               +4785.3  1080.2      13
pclk, slow     hold   ``u_control.u_apb.u_stage.g_word[15].g_byte[3].byte_value[5]``  +248.6   279.8       5
clk, fast      setup  ``u_lane[4]/u_words.g_part[2].head_part[17]``                   +4770.0  1121.8      26
clk, fast      hold   ``u_in_skid.head_data[390]``                                    +74.1    139.4       4
pclk, fast     setup  ``u_control.u_apb.u_snapshot_copy.q[72]``                       +5386.0  532.1       13
pclk, fast     hold   ``u_control.u_apb.u_stage.g_word[5].g_byte[3].byte_value[3]``   +132.9   161.9       5
=============  =====  ==============================================================  =======  ==========  =====

The thinnest of these is hold into ``clk`` at the fast corner, +74.1 ps on a branch of four
buffers to the input skid buffer. The longest branch runs through 26 cells into lane 4 and takes
2234.5 ps at the slow corner, with 3586.4 ps of setup slack left at the 10 ns shift period. That
branch is also more than twice as long as the 909 ps functional period.

The worst clock gating checks on the gates' SE pins, from the same sessions' path reports:

=============  =====  ============================================================  =======  ==========
Clock, corner  Check  Clock gate                                                    Slack    Tree delay
=============  =====  ============================================================  =======  ==========
clk, slow      setup  ``u_lane[4]/g_beat[7].u_gate.u_icg``                          +3773.1  1975.7
clk, slow      hold   ``u_in_skid.u_spare_gate.u_icg``                              +362.0   314.7
pclk, slow     setup  ``u_control.u_apb.u_stage.g_word[9].g_byte[2].u_gate.u_icg``  +4801.1  1033.1
pclk, slow     hold   ``u_control.u_apb.u_stage.g_word[1].g_byte[0].u_gate.u_icg``  +325.4   297.1
clk, fast      setup  ``u_lane[4]/g_beat[7].u_gate.u_icg``                          +4870.7  987.0
clk, fast      hold   ``u_in_skid.u_spare_gate.u_icg``                              +191.9   173.6
pclk, fast     setup  ``u_control.u_apb.u_stage.g_word[9].g_byte[2].u_gate.u_icg``  +5389.1  516.0
pclk, fast     hold   ``u_control.u_apb.u_stage.g_word[1].g_byte[0].u_gate.u_icg``  +177.5   165.3
=============  =====  ============================================================  =======  ==========

Thinnest hold paths of the top
------------------------------

The sign-off run top-full-7 lists the slack of every endpoint of the top. Its ten thinnest hold
endpoints in the functional mode at the FF corner are all scan hops between two top registers in
the merge and broadcast stages on ``clk``. None of them is a port path, and none crosses a lane
boundary. Each is a direct QN to SI connection whose capture clock comes from a later branch of the
tree than its launch clock. The skew column gives the capture arrival less the launch arrival in
the flat session, before and after the common-path pessimism is removed. The ``$_DFF_P_`` suffix
of every register is left out.

==  =============================================  =============================================  ========  ====  ===========
#   Endpoint (SI pin)                              Startpoint (QN pin)                            Sign-off  Flat  Skew
==  =============================================  =============================================  ========  ====  ===========
1   ``u_merge.u_out.g_spare[1].data[422]``         ``u_merge.g_column[2].u_stage.out_data[282]``  +1.7      +3.8  48.3 / 28.0
2   ``u_merge.u_out.g_spare[1].data[457]``         ``u_merge.u_out.g_spare[0].data[457]``         +2.0      +3.3  43.0 / 22.7
3   ``u_merge.u_out.g_spare[1].addr[2]``           ``u_merge.g_column[2].u_stage.out_addr[2]``    +2.1      +3.8  46.1 / 25.8
4   ``u_merge.u_out.g_spare[1].data[378]``         ``u_merge.g_column[2].u_stage.out_data[487]``  +2.1      +3.6  38.5 / 18.2
5   ``u_merge.u_out.g_spare[1].data[151]``         ``u_merge.u_out.g_spare[0].data[151]``         +2.2      +3.2  43.4 / 23.1
6   ``u_merge.g_column[1].u_stage.out_data[106]``  ``g_broadcast[1].u_stage.out_data[274]``       +2.3      +4.7  51.2 / 24.8
7   ``u_merge.u_out.g_spare[1].data[283]``         ``u_merge.u_out.g_spare[0].data[398]``         +2.4      +3.7  43.5 / 23.2
8   ``u_merge.g_column[1].u_stage.out_data[212]``  ``g_broadcast[1].u_stage.out_data[164]``       +2.4      +4.3  51.0 / 24.6
9   ``u_merge.u_out.g_spare[1].data[463]``         ``u_merge.u_out.g_spare[0].data[358]``         +2.4      +3.6  43.9 / 23.6
10  ``u_merge.u_out.g_spare[1].data[143]``         ``u_merge.g_column[2].u_stage.mw_ready[1]``    +2.4      +3.1  41.7 / 21.4
==  =============================================  =============================================  ========  ====  ===========

The capture flops are spare register 1 of the output stage (rows 1 to 5, 7, 9 and 10) and
column 1's merge stage (rows 6 and 8). In each path the launch flop's clock-to-output delay of
about 45 ps covers the remaining skew, the 8 ps hold uncertainty and the hold time with 3 to 5 ps
to spare in the flat session. Hold padding on these SI pins, or a chain order that does not step
from an early to a late branch, could widen them.

The flat session finds every one of these paths 0.7 to 2.4 ps wider than sign-off. The cause is
the top's parasitics and not the lane model. A top-alone session in the same timer, on the lane's
FF timing view as sign-off sees it, was run by hand twice. With the flow's SPEF it gave exactly
the flat figures on these ten paths. With the SPEF of sign-off's own extraction in top-full-7 it
matched sign-off within 0.07 ps on all ten (+1.70 ps on row 1). The two extractions load the
clock trunk differently (17.99 against 16.99 fF on the net of ``clkbuf_2_0_0_clk``, 16.59 against
15.87 fF on that of ``clkbuf_3_0_0_clk``). On row 1 this delays sign-off's launch clock by 7.0 ps
and its capture clock by 8.4 ps.

The thinnest paths that cross a lane boundary and that start at a port come further down the
sign-off list:

===============================================  ==========================  ========  =====  =========
Endpoint                                         Startpoint (sign-off)       Sign-off  Flat   Top alone
===============================================  ==========================  ========  =====  =========
``u_merge.g_column[1].u_stage.out_data[239]/D``  ``u_lane[3]/mw_data[239]``  +3.4      +6.7   +7.0
``u_merge.g_column[1].u_stage.out_data[96]/D``   ``u_lane[3]/mw_data[96]``   +6.6      +8.8   +9.1
``u_merge.g_column[1].u_stage.out_data[307]/D``  ``u_lane[3]/mw_data[307]``  +6.8      +9.0   +9.3
``u_in_skid.head_data[470]/D``                   ``s_axis_tdata[470]``       +22.5     +13.0  +26.0
===============================================  ==========================  ========  =====  =========

The top-alone column uses the flow's SPEF and the lane's timing view. On the lane boundary the
flat session, which sees lane 3's own output flop and wires, is 0.3 ps thinner than the timing
view, so the estimated lane-side wire costs little. The 3.3 ps against sign-off again come from
the top's extraction, because the top alone on sign-off's SPEF gives +3.3 ps. The port path is
9.5 ps thinner flat than in sign-off. Its input delay counts from a reference register chosen at
the mean clock arrival of all registers, and flat those include the lanes' flops. The reference
arrives 13.1 ps earlier in the flat session (266.0 against 279.1 ps top alone at the fast corner).
Port figures of the flat check are therefore not comparable with sign-off's.

Not timed
---------

- The switch of ``scan_en`` between shift and capture is not timed, because there are no
  capture-mode constraints. The functional mode holds ``scan_en`` low by case analysis, and its
  tree is timed in the shift mode only.
- The typical corner, which sign-off times, is left out. The SRAM has one typical timing view,
  read at both corners.
- 103 outputs (the CON pins of full adders in the lanes) drive no load and have no parasitics.
- Crosstalk, pulse width, minimum period, slew and capacitance limits are not part of the check.
