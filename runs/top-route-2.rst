top-route-2: port buffers, clock gates and hold repair of the top
=================================================================

These runs took the six-lane top from placement to a routed database again, after the sign-off
run top-only-2 found three APB inputs without a port buffer, and after the RTL change
that reads the lanes' credit and idle bits through eight-entry vectors (the top was synthesized
again; the lane's netlist did not change). top-route-5 and top-route-9 were built by ``make
top-views``, and top-route-10 as well; the trials top-route-6 to top-route-8 ran the same stage scripts on copies of the
databases, each with one change, and were judged by the stage reports and by the project's flat
timing check (``make check-flat-timing`` on their final netlist and parasitics). All ran on 6
threads.

Port buffers
------------

top-only-2 failed ``electrical:port_buffers`` on ``apb_pwdata[16]``, ``[18]`` and ``[23]``. The
placed database of top-place-8 already had them unbuffered: placement buffers every port first,
and the setup repair after it takes buffers out as one of its moves. Each stage now looks for bare
ports after its repairs (an input whose net reaches a cell that is not a buffer, an output driven by
one) and buffers them again, and the repair on the routed top takes out no buffer. On top-place-8's
database the step found the three ports and buffered them::

    Port buffers: 3 bare ports buffered again: {apb_pwdata[16]} {apb_pwdata[18]} {apb_pwdata[23]}

In top-route-8 to top-route-10 the hold repair after the tree took the buffer off ``s_axis_tvalid``,
and the stage buffered it again (``Port buffers: 1 bare ports buffered again: s_axis_tvalid``).

Clock gates
-----------

top-route-5 met setup and hold in the flow (+29.1 ps at the slow corner, +9.4 ps hold at the fast
one), but flat timing measured 111.8 ps of clock skew over the block at the slow corner, against
the 100 ps of the specification. The latest clock pins were the data registers of column 0's merge
stage (489.7 ps, against 377.9 ps at the earliest SRAM pin). Their clock gate stood at x = 213 um,
by its enable logic, while its registers lie between x = 115 and 145 um, so the tree after it
began with a 117 um net and a first buffer of 81 ps::

     3   25.6   32.2   21.4  397.3 ^ u_merge.g_column[0].u_stage.u_word_gate.u_icg/GCLK
     8   30.3   42.7   81.2  478.5 ^ clkbuf_2_0__f__10710_/Y (BUFx12f_ASAP7_75t_L)
    33   24.8   33.4   43.2  521.7 ^ clkbuf_leaf_1__10710_/Y (BUFx12f_ASAP7_75t_L)

The clock tree stage of the top now moves each clock gate to the middle of the registers that it
clocks before the tree is built (77 gates). In top-route-6 the top's registers then lay within
15 ps of each other after the tree, and flat skew fell to 67.3 ps.

Hold repair
-----------

top-route-6 spent 14.8% of the cell area on hold buffers (10,709 cells, 6,167 of them before data
pins and 4,256 before scan inputs), against the specification's 10%. The repair's default pads ends
that meet hold narrowly and aims past the margin: after global routing its worst hold slack was
+7.2 ps, with 7,687 buffers for 983 failing endpoints. Repaired only where it was missed (top-route-7), the
share fell to 6.1%, and the flow met hold by +0.4 ps; flat timing, however, missed hold on the
stream inputs by up to 18.4 ps. The SDC counts a port's budget from the mean clock arrival of the
registers in the session: at the top alone those are its own registers, which are clocked about
19 to 24 ps after the mean of the whole block with the lanes' registers. The flow now pads every
clocked input 25 ps beyond the SDC, and repairs hold where it is missed, to 3 ps. top-route-8 padded only
the stream inputs, by 20 ps, and still missed hold in flat timing by 12.2 ps on one scan input
(``scan_in[31]`` to ``u_dispatch.bc_data[81]``); top-route-9 padded all clocked inputs by 20 ps, and
top-route-10 by 25 ps.

Global routing
--------------

Every run left a few gcell edges one track over the capacity that the top holds back for the
detailed router, each with free tracks, and the detailed router ended each with no violation. A
placement density of 0.45 in place of 0.50, and padding the cells by one or two sites (tried at the
global route of top-route-5), did not remove them. This stays open (``top_global_route``).

Figures
-------

=====================================  =========  =========  =========  =========  =========  =========
Figure                                 top-rt-5   top-rt-6   top-rt-7   top-rt-8   top-rt-9   top-rt-10
=====================================  =========  =========  =========  =========  =========  =========
Clock gates moved to their registers   no         yes        yes        yes        yes        yes
Hold repair                            default    default    missed, 0  missed, 3  missed, 3  missed, 3
Inputs padded beyond the SDC           none       none       none       stream 20  all 20     all 25
Global route overflow (edges)          8          11         8          1          1          2
Setup WNS, slow corner, flow (ps)      +29.1      +32.4      +56.1      +46.7      +46.7      +39.2
Hold WNS, fast corner, flow (ps)       +9.4       +7.0       +0.4       +3.3       +3.3       +3.1
Hold buffers, share of cell area       11.9%      14.8%      6.1%       3.0%       3.1%       6.0%
Flat setup WNS, slow corner (ps)       +29.1      +33.2      +36.3      +36.3      +36.3      +36.3
Flat hold WNS, fast corner (ps)        +3.4       +0.8       -18.4      -12.2      -0.5       +3.4
Flat clock skew, slow corner (ps)      111.8      67.3       68.0       76.9       76.9       72.6
Flat clock insertion, slow (ps)        489.7      475.7      475.4      496.8      496.8      537.9
Detailed route violations              0          0          0          0          0          0
=====================================  =========  =========  =========  =========  =========  =========

"All" inputs are the clocked ones: the stream inputs, ``wb_ready``, ``scan_en`` and the scan
inputs. top-route-9 missed flat hold at the fast corner by 0.5 ps on ``s_axis_tid[2]`` (five
endpoints, 5.2 ps in all), whose budget counted from a mean arrival 24 ps after the block's, so
top-route-10 pads them by 25 ps.

top-route-10 is the layout of the top's whole sign-off run top-full-3. Its flat timing (``make
check-flat-timing``, six lanes with each lane's parasitics) passed::

    PASS flat-timing: 6 lanes, WNS/TNS ps: slow setup 36.3/0.0 hold 20.0/0.0, fast setup 245.6/0.0
    hold 3.4/0.0, clk at 54320 pins: insertion 537.9 ps (at most 595), skew 72.6 ps (at most 100)

The lane was laid out again three times on the way, as the shared stage scripts changed, and came
out with the same DEF, LEF, Liberty views and parasitics each time; with the GDS written without
time stamps, its GDS too is the same (sha256 586030fa...). The lane's sign-off run lane-full-3 is on
that GDS.
