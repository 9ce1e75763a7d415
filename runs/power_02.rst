power_02: the release 2.0 RTL laid out, slot gates at the root or below the lanes
=================================================================================

The RTL of commit 3772e02 (the four changes of the release 2.0 plan,
*Specification*, section Power recovery) was laid out twice by ``make final
THREADS=5``, from the same scripts, once as committed, with each lane's slot
gate below its lane gate, and once with the slot gates fed by the root clock
like the other root gates. The review had proposed the first (*Design
review*, release 2.0, row G1), because it puts fewer gate pins on the switch
output's net. Each layout then went through ``make check-clocks`` and ``make
power-units``, which measured it as run power_01 measured release 1.2.1.

Clock tree and timing
---------------------

=====================================  ================  ==================  ==============
Figure                                 Slot gates below  Slot gates at root  Release 1.2.1
=====================================  ================  ==================  ==============
Insertion, high rate                   3.216 ns          3.131 ns            3.482 ns
Insertion, low rate                    3.153 ns          3.061 ns            3.361 ns
Core skew                              0.354 ns          0.315 ns            0.347 ns
Setup, high rate, ss (flow, no OCV)    +0.477 ns         +0.525 ns           +0.90 ns
Hold, ff (flow)                        +0.109 ns         +0.124 ns
Loads of the switch's combining gate   3                 2                   2
=====================================  ================  ==================  ==============

In both layouts the latest core sinks are lane registers
(``g_lane[1].u_lane.result_q[9]`` and ``g_lane[4].u_lane.stage2_valid``),
since the tree builder buffers the root net before the gates. The switch
output drove three loads with the slot gates below the lanes and two with
them at the root, so the review's concern did not come about. The worst
setup paths of both end in a lane's dot product and rotation, and in the
dump unit's power sum, as in flags_layout_01, at about +0.5 ns in the flow's
own timing against the target of +0.5 ns with the sign-off's OCV.

Power
-----

Standard-cell power in mW, each corner with its own extraction:

=========  =============  =============  ================  ==================
Window     Corner         Release 1.2.1  Slot gates below  Slot gates at root
=========  =============  =============  ================  ==================
Sustained  tt_025C_1v80   49.08          36.67             37.54
Idle       tt_025C_1v80   4.80           4.29              4.33
Fine       tt_025C_1v80   23.55          17.06             17.46
Sustained  ss_100C_1v60   40.03          30.11             30.81
Idle       ss_100C_1v60   4.25           3.82              3.86
Fine       ss_100C_1v60   19.36          14.18             14.51
=========  =============  =============  ================  ==================

By unit, sustained search and fine window at tt, with the slot gates at the
root (mW):

==========================  ==========  ========  ==========  ========  ============================
Unit                        Sustained             Fine                  Change
--------------------------  --------------------  --------------------  ----------------------------
..                          1.2.1       2.0       1.2.1       2.0
==========================  ==========  ========  ==========  ========  ============================
Window allocator            4.14        0.44      1.94        0.43      P1, ring gate
Half-chip sums              0.38        0.02      0.17        0.02      P1
Lanes (8)                   12.70       10.63     4.93        4.04      P2, slot gates
Block hand-off              1.81        0.17      1.70        0.13      P3, 2-bit buffers by groups
Sample front                0.10        0.12      0.10        0.12      P3, group gate enables
Clock tree                  14.80       11.17     7.06        5.18      all
Bank accumulators           7.15        7.04      2.88        2.84
Dump unit                   2.92        2.83      2.17        2.09
Other units                 5.07        5.10      2.58        2.62
==========================  ==========  ========  ==========  ========  ============================

The sustained search fell by 11.5 mW (23.5%), against the plan's estimate
of 10.8 mW, and meets the release's 44.0 mW and the 42.0 mW that the
sign-off's 103.8 mW needs. Idle fell by 0.47 mW, and its share rose from
9.8% to 11.5% of the sustained search, under 15%. The fine window at low
rate fell by 6.1 mW (26%). With the slot gates below the lanes the
sustained search takes 0.87 mW less, since their clock pins see no edge
while the lanes are shut.

Decision
--------

The slot gates are root gates (commit after 3772e02): 85 ps more insertion
margin, 0.04 ns less skew and 0.05 ns more setup slack count for more than
0.87 mW, because insertion and high-rate setup are the block's binding
limits, while both layouts meet every power target with margin.

What was not checked
--------------------

The sign-off command and the own checks were not run on these two layouts;
the development sign-off of the chosen one is run signoff_06. Synthesis
gave 44,074 cells (45,222 in release 1.2.1).
