clock-1: the lane's SRAM clocks, and the flat clock skew of both tops
======================================================================

Release-6 failed the project's flat timing check at both tops: the whole block's ``clk`` skew at the
slow corner was 102.2 ps at the top and 107.5 ps at the eight-lane top, against 100 ps, and three
outputs of the eight-lane top missed their budget by up to 16.8 ps. This run found the cause in the
lane's SRAM clocks and changed the lane's clock tree script (commit 1d84998).

All layouts here were built in a working checkout at 6 threads, each level from its floorplan, with
``build/`` a link to a folder outside it.

The layouts of release-6
------------------------

A build of commit d23c9b2, whose code is that of fc13f5a, gave the same sha256 as release-6 for the
lane (DEF ``2be297cd…``, GDS ``4e24ae76…``), and ``make check-flat-timing`` on its tops gave the
same figures as release-6: skew 102.2 ps and func setup +1.2 ps at the top, skew 107.5 ps and func
setup -16.8 ps at the eight-lane top.

The arrival of ``clk`` at every clock pin of the lane was read at the slow corner from the lane's
final database with its slow SPEF and its functional SDC, with propagated clocks, by this query
(not part of the project; run in the layout tool with ``ODB``, ``SPEF`` and ``OUT`` set)::

    source $::env(FLOW_DIR)/platform.tcl
    foreach lib [corner_libs SS] { read_liberty $lib }
    read_liberty $sram_lib
    read_db $::env(ODB)
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    set out [open $::env(OUT) w]
    foreach pin [get_pins -hierarchical */CLK] { puts $out "[get_full_name $pin] [get_property $pin arrival_max_rise]" }
    foreach pin [get_pins -hierarchical */clk] { puts $out "[get_full_name $pin] [get_property $pin arrival_max_rise]" }
    close $out

The 126 clock gates (97 to 100 ps) are left out below, since the flat check counts flip-flops and
macros only. The same query on the SRAM clock buffers' pins gave their delays and slews.

=======================  ======================  ============================================
Lane layout              7,940 flip-flops        SRAMs (raw0, raw1, exp0, exp1, tables)
=======================  ======================  ============================================
release-6                182.5 to 209.3 ps       217.7, 147.7, 219.0, 221.1, 237.6 ps
clock-1a                 182.0 to 209.1 ps       218.4, 227.8, 219.8, 226.0, 237.4 ps
clock-1b (commit         181.1 to 211.1 ps       198.4, 208.4, 200.4, 206.1, 215.7 ps
1d84998)
=======================  ======================  ============================================

In release-6's lane, the clock tree script fed each SRAM's own clock buffer from the input net of
the nearest ungated leaf buffer. That net of ``u_raw1`` was ``clknet_1_1__f_clk``, two levels from
the root, whose leaf buffer feeds clock gates, so ``u_raw1`` was clocked 35 ps before the earliest
flip-flop. The other SRAMs came 8 to 28 ps after the latest flip-flop, because their BUFx4f clock
buffers took 53 to 55 ps with 82 ps of slew into the SRAM's 25 fF clock pin, where a leaf buffer
and its flip-flops take about 25 ps. ``u_tables`` was fed from a net behind another leaf buffer.

The lane's timing view carries these as its clock tree paths (113.7 and 203.9 ps at the slow
corner). The top's clock tree balances its own registers to the lane pin's arrival and its
``max_clock_tree_path``, so the latest SRAM, not the lane's flip-flops, set the tops' register
arrival, and the tops' own registers came last in the whole block.

clock-1a fed each SRAM buffer from the input net of the nearest leaf buffer that is ungated, drives
no clock gate or tree buffer, and whose input the clock reaches within 10 ps of the median of such
leaf buffers (31 of them, 149.0 to 184.2 ps at the clock tree stage, median 174.3 ps). That moved
``u_raw1`` to a net reached at 174.0 ps, and made every SRAM late. clock-1b also gave each SRAM a
BUFx12f in place of the BUFx4f. The lane's clock pins then span 34.6 ps (181.1 to 215.7 ps) against
89.9 ps (147.7 to 237.6 ps), within the 40 ps that *WDEC specification* gives a lane. The view's
clock tree paths became 135.2 and 182.9 ps. The lane has no V0.M1.AUX.3 marker over its whole GDS,
so its placement ECO names no net.

The tops
--------

Both tops were built on the lane of clock-1b. At the clock tree stage, the tree's estimated latency
span was 294.0 to 507.4 ps at the top (320.4 to 542.8 ps on release-6's lane) and 368.7 to 571.3 ps
at the eight-lane top (385.6 to 604.7 ps). ``make check-flat-timing`` and the same target with the
eight-lane top's settings passed:

=============================================  ==================  ==================
Figure, slow corner unless named               top                 eight-lane top
=============================================  ==================  ==================
``clk`` insertion, earliest to latest          427.0 to 492.4 ps   493.8 to 551.5 ps
``clk`` skew, slow / fast                      65.4 / 51.6 ps      57.7 / 35.3 ps
Func setup, worst                              +22.1 ps            +5.1 ps
Func hold, fast corner                         +6.2 ps             +6.2 ps
=============================================  ==================  ==================

The layouts have DEF sha256 ``5ba00ae0…`` (lane), ``8f36a789…`` (top) and ``8b4aca18…``
(eight-lane top). Their sign-off is release-7, from a clean clone.
