flags_layout_01: the flags in the RTL, laid out anew
====================================================

The first layouts of the release 2.0 tree, with the saturation flags in the
RTL (commit cda9bef) and no power change yet, built by ``make final
THREADS=4`` and ``THREADS=6`` on a development build. They show what the
release's scripts give for the new netlist before any release 2.0 change,
and they decided one flow change. Timing is the flow's own report at ss with
the slow extraction, and insertion is ``make check-clocks``. Neither layout
went through the sign-off command.

First layout
------------

Synthesis gave 45,046 cells and the frozen outline. Placement, tree and
routing ran without error, and the flow's timing met, but the core clock's
insertion missed:

::

    FAIL  high_rate core_clk insertion from u_clock_switch.u_pll_gate/C: 3.213 to 3.516 ns (at most 3.5)
    PASS  low_rate core_clk insertion from u_clock_switch.u_fe_gate/C: 3.141 to 3.445 ns (at most 3.5)

The latest sink was a crossbar register on the bank gate's branch. Its path
shows two differences from release 1.2.1, where the switch drove the bank
gate directly (``nand3_2``, fanout 2, 0.447 ns) and the gate was a
``sdlclkp_4`` (0.342 ns):

::

    u_clock_switch.u_pll_gate > u_clock_switch.u_combine nand3b_2 > nand3_2      1       26   0.450   0.001  0.175   0.450
    clkbuf_0__000646_                                    buf_16            4      597   0.372   0.007  0.244   0.823
    u_correlator_core.u_bank_gate.u_cell                 sdlclkp_1         1       15   0.474   0.001  0.275   1.304

The tree builder had put a ``buf_16`` in front of the root gates and resized
the bank gate to ``sdlclkp_1``. Synthesis and placement left it at
``sdlclkp_4``; the resize came with the tree (database ``4_1_cts``).

Root gates held at their size
-----------------------------

The clock tree's preparation script now marks the core's root gates
(``u_correlator_core.u_*_gate`` and the lane gates) ``dont_touch``, so that
they keep the size of their wrapper. With the same netlist:

=============================  ==============  ==============
Figure                         First layout    Gates held
=============================  ==============  ==============
Insertion, high rate           3.516 ns        3.302 ns
Insertion, low rate            3.445 ns        3.232 ns
Core skew                      0.304 ns        0.313 ns
Setup, high rate, ss (flow)    +0.93 ns        +0.50 ns
Hold, ff (flow)                +0.130 ns       +0.114 ns
=============================  ==============  ==============

Insertion now has 0.2 ns of margin, but the root net is still buffered: the
lane gates sit behind four buffer levels (1.795 ns to the lane gate), and the
latest sink is a lane register (3.302 ns). Setup fell to +0.50 ns, with a
lane's dot-product register as the worst endpoint
(``g_lane[2].u_lane.stage2_i_dot[9]``) and the dump unit's power sum close
behind. Release 2.0 targets at least +0.5 ns at ss with the sign-off's 5%
OCV, so the tree's root and the lane paths are the first closure items of
the 2.0 layout.

What was not checked: the sign-off command, the own checks and the
extraction-based power were not run on these layouts.
