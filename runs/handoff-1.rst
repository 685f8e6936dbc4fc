handoff-1: stand-alone SDC views, a required checks.mk, and what the power figures count
=========================================================================================

handoff-1 made three fixes for release 1.1 on the layouts of release-1. The build folder was a
copy of a complete build of release 1.0, whose final DEF files have the sha256 of release-1
(``c305c8fc...`` for the lane and ``c0aa994c...`` for the top). Every command ran from a clone
of commit 5dffecb with the fixes on top, at 3 threads.

SDC views
---------

The SDC views of release 1.0 were copies of ``constraints/``, which source the sign-off
command's SDC helper from its install path for the port budgets' reference pin. ``make views``
now runs ``flow/write_sdc.tcl`` for each mode. It reads the final database, the slow-corner
Liberty and SPEF and then the constraints with the tree built, and writes them with
``write_sdc``, so each budget names its reference pin. Each view is then read alone by the new
check ``sdc-views``, which is also run by ``make checks``.

The clone's files are newer than the copied build, so make would have redone the flow from the
cell list. The four SDC views were therefore made with the layouts and the other views marked
old::

    make THREADS=3 CHECK_THREADS=3 -o <final DEF, view netlist and slow SPEF of each level,
        lane LEF and Liberty views> build/wdec_lane/views/wdec_lane_{func,shift}.sdc \
        build/wdec_top/views/wdec_top_{func,shift}.sdc
    make check-sdc-views CHECK_THREADS=3 CHECKS=<scratch>

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 46 20

   * - View
     - Mode
     - Lines
     - Path timed at the slow corner
     - Setup slack
   * - wdec_lane
     - func
     - 3,220
     - ``bc_data[396]`` to ``g_beat[6].part_data[12]$_DFF_P_/D``
     - +307.7 ps
   * - wdec_lane
     - shift
     - 3,220
     - the same
     - +5,762.7 ps
   * - wdec_top
     - func
     - 3,675
     - ``s_axis_tdata[36]`` to ``u_in_skid.head_data[36]$_DFF_P_/D``
     - +55.0 ps
   * - wdec_top
     - shift
     - 3,673
     - the same
     - +5,556.0 ps

No view contains a ``source`` line. The lane's budgets count from
``u_decode.u_assemble.gen_raw[0].value_n[39]$_DFF_P_/CLK``, the top's ``clk`` budgets from
``u_in_skid.spare_data[499]$_DFF_P_/CLK`` and its ``pclk`` budgets from
``u_control.u_apb.u_stage.g_word[13].g_byte[1].byte_value[4]$_DFF_P_/CLK``. The check passed::

    PASS sdc-views: 4 of 4 views read alone, setup wdec_lane_func.sdc +307.7 ps (bc_data[396] to ...

The check was first run on release 1.0's views, before they were replaced. It failed, both on
the views' text and in each session, where the check refuses any file that a view sources::

    Error: wdec_lane_func.sdc, 31 sdc view: the constraints source /opt/signoff/sdc.tcl
    Error: wdec_top_func.sdc, 41 sdc view: the constraints source /opt/signoff/sdc.tcl
    FAIL sdc-views: wdec_lane_func.sdc: line 31 sources a file and 25 more

The first check of the new top ``func`` view also failed, on the warning that the lanes'
``scan_en`` pins are tied, which the layout runs allow for the same reason. That message and
the one for a session without LEF are now the only ones allowed, and ``make`` deleted the
failed view until it passed.

Required checks.mk
------------------

The Makefile now includes ``checks.mk`` without the dash, and ``make signoff`` calls the checks
in every case. With ``checks.mk`` moved away, ``make -n signoff`` and ``make -n views`` both
stopped at once (exit 2)::

    Makefile:213: checks.mk: No such file or directory
    make: *** No rule to make target 'checks.mk'.  Stop.

Under release 1.0's Makefile the same call went on, and its ``signoff`` recipe simply had no
``make checks`` line. ``checks.mk`` was restored after both calls.

Power and IR
------------

The documents said that the SRAMs have no power view and draw 3 mW each. Two power-only
sign-off runs were made to see what the figures count::

    signoff run signoff/wdec_lane.toml --only power,ir -j 3 --out build/so_lane_power   # handoff-power-lane
    signoff run signoff/wdec_top.toml --only power,ir -j 3 --out build/so_top_power     # handoff-power-top

handoff-power-lane passed both checks with the figures of release-1 (``power_mw=38.073``, IR
drop 0.692% on VDD and 0.681% on VSS). Its ``power/instances.tsv`` gives each SRAM its Liberty
power at the workload, and the IR script draws 6.09 mW at each::

    instance        cell             internal_w             switching_w            leakage_w              total_w
    u_exp0.u_macro  fakeram7_128x64  0.0029580197297036648  2.5688029836601345e-6  0.00012889999197795987  0.003089488483965397
    u_raw1.u_macro  fakeram7_128x64  0.002957702148705721   1.7529424439999275e-5  0.00012889999197795987  0.0031041314359754324

    ir/VDD.tcl: "u_exp0.u_macro" "0.006089488483965397" ... "u_raw1.u_macro" "0.0061041314359754325"
    note: the power of fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - Documents before
     - handoff-power-lane
   * - One SRAM
     - 3 mW, no power view
     - 3.09 mW from Liberty and 3 mW from the limits, 6.09 mW
   * - Five SRAMs (``macro_power_mw``)
     - 15 mW
     - 30.46 mW
   * - Lane logic
     - not given
     - 7.61 mW
   * - Whole lane (``power_mw``)
     - 38.07 mW
     - 38.07 mW

The release's figures stay as they were. Only the statements of what they count changed, in
the README, the specification, *WDEC integration* and the release notes.

handoff-power-top did not count the lanes. Its power check passed, but every ``wdec_lane``
instance has 0 W in ``instances.tsv`` and the note names only what Liberty and
``power.macro_mw`` give for the lane, which is nothing. The top counts a lane's own run only
where that run says PASS (``signoff help levels``), and a power-only run says PARTIAL. The run
had handoff-power-lane linked as ``build/signoff/wdec_lane``. A first attempt without that
link was stopped after its power check, with the same 0 W for every lane. The figures of
handoff-power-top are therefore the top's own cells alone::

    PASS  power        4 of 4 items passed, 368 s
    PASS  ir           2 of 2 items passed, 1082 s
    figures: power_mw=17.607
    ir: 0.48043 % (at most 2), 3.36 mV at clkbuf_6_0__f_clk (75.816, 79.11)
    ir: 0.53071 % (at most 2), 3.71 mV at clkbuf_6_0__f_clk (75.816, 78.84)

The 17.61 mW (2.53 mW of it in the clock tree) confirms the top's own share of release-1's
246.0 mW, whose other 228.4 mW are the six lanes at 38.07 mW each. With the lanes' 30.46 mW of
SRAM power each, the 30 SRAMs count 182.8 mW of the block's 246.0 mW. The IR drop of 0.48% and
0.53% leaves out the lanes' current, so it does not replace release-1's top figures.

Not run
-------

No full sign-off of either level was run, so the top's 246.0 mW and its IR drop of 1.86% and
1.87% stand on release-1 alone. Of ``make views`` only the four SDC view targets ran, and of
``make checks`` only ``check-sdc-views``. The views were read in the layout tool only, at the
slow corner only, and no hold path was timed from them. CI was not run.
