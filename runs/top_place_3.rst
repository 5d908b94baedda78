hdn_top placement, run 3
========================

The top was synthesized from the release 2.0 RTL (a disabled lane leaves the
marker rules) and placed with the spare cells, then taken to global route.
The run decided how the lane enable logic is timed in the lane stage and
where the SRAM columns stand. The flow is that of commits 95a183d to
f04e1d1; the partition's views are release 1.2's.

Timing of the lane stage
------------------------

The first synthesis put the lookup's pop on the lead-limit path: a lane
that writes its own markers counted the pop of the same cycle as room, so
the pop reached the position, the lead-limit window and the held flop. The
next one left the pop out of that room but kept the ready's full test as
``count_next != 2``, which synthesis built with an adder behind the own
marker's write. Placed timing at ss with ideal clocks:

===  ==============================================================  =========
run  change                                                          WNS (ns)
===  ==============================================================  =========
v2   first RTL                                                        -1.162
v3   own markers wait for a free entry, the pop leaves their room     -2.484
v4   the ready's full test written with the pop as its last input     -0.245
v5   the review's fixes (marker and joining tests)                    +0.041
v6   the window flop and the shared pair subtractions                 -0.243
===  ==============================================================  =========

The worst path of v2 ran from a level-1 FIFO pointer through the credit
count, ``head_pop``, the own marker's write, the position and the lead-limit
multiplexers to ``held_q`` (12.81 ns of arrival against 11.65). From v4 on
the worst paths are the lookup's read select at the SRAM (``csb1``), which
was release 1.2's pop-to-issue path, moved by placement from run to run by
up to 0.6 ns.

Synthesis grew from 12,752 cells in release 1.2 to 15,026 in v2 and 14,362
in v6. Each lane stage went from 244 cells to 439 and then 368, and the
alignment from 953 to 1,669.

The strip beside the notch
--------------------------

Global routing failed in every placement with the SRAM columns where release
1.2 had them (GRT-0116). The router's own account named the strip between
the notch and the west column, 65 um wide, whose exits are its ends and the
mouth of channel 0/1. Release 1.2 took 491 nets out of it against 544
tracks. With the larger lane stages the placer moved the lane 4 and 5
buffer entries into the channel mouth (input nets crossing the strip's edge
went from 21 to 74), and repair buffers on the stages' own nets filled the
strip between the pairs.

======  ============================================================  ========  ==================
run     change                                                        overflow  nets / tracks out
======  ============================================================  ========  ==================
v6      release 1.2 guides, spares                                      2,728   626 / 543
v10     buffer entries guided to the strip's outer half                 4,403   578 / 479
v12     mouth boxes to 200 um, strip between the pairs soft-blocked     2,828   431 / 332
v13     v12 with layer adjustments below the platform's 0.2 raised      11,233  597 / 457
v14     lane stage boxes within their channel's height                  2,887   714 / 560
v15     v14 for lanes 4 and 5 only                                      3,514   680 / 554
v16     SRAM columns 30 um east, release 1.2 guides, spares               710   passes
======  ============================================================  ========  ==================

The overflow column is the final congestion report's total, which release
1.2 passed at 577. Run v13 was a mistake of direction: the adjustments were
set above the platform's 0.2, which removed capacity. Each of v10 to v15
moved the crowding to another corner of the strip (the row-0 SRAM's north-west
corner at 290 to 311% of capacity, the row-1 corner at 188 to 328%), because
the strip had to carry more nets than its width gives, wherever the stages
stood. In v16 the strip is 95 um wide, the tightest gcell is at 121%, and
0.6% of the die is above capacity.

Figures of v16
--------------

=====================  ========  ========  ===========
stage                  setup ss  hold ff   note
=====================  ========  ========  ===========
placement (ideal)       -0.575    +0.047   lookup ``csb1``
after the clock tree    +0.250    -0.000
global route            +0.070    +0.050   overflow 710, no error
=====================  ========  ========  ===========

All 52 spare groups were placed (988 cells, 9,824 um2), and no top flop was
left without a group within reach at global placement. The detailed route
and the sign-off of this layout follow in the release record.

Sign-off of the rebuilt top
---------------------------

Whole sign-off runs of the top on the routed layouts that followed, before
the bench followed the new function (its bench, coverage, mutant and gate
simulation groups failed on the release 1.3 cases in every run, and the
partition's report was stale, so ``levels`` and ``lvs`` failed too). They
decided the remaining changes to the flow and the RTL.

=======  =============================================  ==========  =========  ==========  ================  =========
run      change                                         setup (ns)  hold (ns)  area (um2)  own power (mW)    other
=======  =============================================  ==========  =========  ==========  ================  =========
v16      first routed layout, spares on the clock tree  +0.241      +0.051     280,820     24.43             ``scan_out[20]`` port unbuffered; 75 shift ends unconstrained
v17      spares off the tree, smaller spare cells,      +0.206      +0.073     274,540     23.76             ``s_axi_aresetn`` port unbuffered
         network position by trees of choices
v18      scan-out and input port buffers restored        +0.218      -0.029     276,260     23.91             ``hit_eoe[3]`` port unbuffered again
v19      input port buffers kept, setup repair keeps     -0.159      +0.070     279,710     24.03             lane 6 ready path
         its hold cells
v20      kept lane input buffers sized to buf_4         -0.175                                                lane 1 ready path
v23      marker tests off the lane's ready path          pass        pass                                     electrical and slack pass
=======  =============================================  ==========  =========  ==========  ================  =========

Release 1.2 read 252,067 um2 and 22.37 mW. The own-cell power rose mostly
in the clock network (8.90 mW in release 1.2, 10.38 in v16, 10.00 in v17):
the clock tree grew by 16 ``clkbuf_16``, 36 ``clkbuf_8`` and 36
``clkinv_8``, for the lane stages' new registers and the wider strip, and in
v16 also for the 52 spare clock gates as sinks. Taking the spares off the
tree gave back 0.38 mW of clock power and, with smaller spare cells and the
trees of choices, 6,300 um2. The area includes 8,600 um2 of spares (9,400 in
v16). Neither goal was met in these runs; the release record gives the
release figures.

In v16 the spare gates' enables were tied low with ``scan_en`` on the test
enable, which timing reads as a gate that is off in every mode, so the flop
after each spare flop in its chain had no launching clock in ``shift``. In
v17 the spares left the tree and the chains. The port buffer misses came
from repair that took out buffers behind input ports in later stages, so
from v19 every input port's buffer is kept, and from v20 the lane inputs'
buffers are sized up first, because a kept ``buf_1`` left the lane's ready
path 0.16 ns short. The ready path then still missed by 0.175 ns through the
new marker tests (a subtraction on the incoming tag), which v23 moved off it.
