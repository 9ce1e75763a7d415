clock_tree_01: core_clk insertion delay
=======================================

The layout of record (signoff_01, commit 32acb2c) missed the core_clk
insertion limit: 3.847 ns from the switch inputs against 3.5 ns. These runs
took that delay apart and tried six ways to cut it. Each was judged at the
clock tree stage, from the same placed design of the RTL of commit 6e52a54,
at ss_100C_1v60 in ``high_rate`` with placement parasitics, before timing
repair. The runs used 4 to 6 threads, and each took about a minute.

Where the time went
-------------------

The stage-by-stage report of the record's latest sink (``flow/clock_paths.tcl``)
reads, from the input of the switch's PLL gate::

   u_clock_switch.u_pll_gate > u_combine    and3b_4 > or3_4         0.674
   u_correlator_core.u_bank_gate.u_cell     sdlclkp_4       42 um   1.147
   clkbuf_0__000647_                        clkinv_16      123 um   1.376
   clkbuf_2_0_0__000647_                    inv_16         630 um   1.601
   clkbuf_3_0_0__000647_                    buf_12          10 um   1.878
   clkbuf_4_0_0__000647_                    clkinv_16      652 um   2.078
   clkbuf_5_1_0__000647_                    inv_16         354 um   2.297
   clkbuf_6_2_0__000647_                    clkinv_4       403 um   2.620
   clkbuf_7_5_0__000647_                    bufbuf_16      528 um   3.330
   clkbuf_8_8__f__000647_                   clkinv_16      458 um   3.545
   clkbuf_leaf_35__000647_                  buf_8          138 um   3.845

The switch took 0.67 ns, 0.32 ns of it in the three-high PMOS stack of its
OR gate, and the bank gate 0.47 ns. The tree below the gate had nine levels
at 0.2 to 0.3 ns each, with a 0.7 ns ``bufbuf_16`` and a 0.27 ns ``buf_12``
on 10 um of wire, which only pad the branch. The bank gate's 1,076 sinks
(the SRAM clock pins and the bank accumulators) were spread over the whole
west half of the channel, so its tree, the deepest, set the latency that
every other branch was padded to.

Attempts
--------

=====  ======================================================================  ===========
Run    Change                                                                  Insertion
=====  ======================================================================  ===========
base   stock tree on the new RTL                                               3.79 ns
A      own trunk for the bank gate: a root, west and east spine buffers and    3.81 ns
       a tap per macro column and half, all ``clkbuf_16``; the tree builder
       then builds the rest and buffers the trunk nets again
B      as A, with the tree builder limited to the taps' nets                   5.44 ns
C      as B, with a repeater per macro column on the core's middle line        5.91 ns
D      own tree for every clock net: fanout-four levels of ``clkbuf_16`` over  6.78 ns
       recursive halves of the sinks, then padding at the gate inputs
E      as D with ``clkinv_16`` levels of even depth                            5.27 ns
F      stock tree with clock-gate copies                                       3.71 ns
G      stock tree, leaf clusters of 30 sinks within 150 um                     3.58 ns
H      G, and each bank's accumulator held in a strip at its macro             3.43 ns
I      H, and the switch's output stage as two levels of NAND gates            see below
=====  ======================================================================  ===========

A to E show why the hand-built trees lost. A ``clkbuf_16`` takes 0.4 ns at
the slow corner into 0.2 pF, against 0.21 ns for a ``clkinv_16``, and a
buffer that drives 1.3 to 2.3 mm of star-connected trunk took 0.55 to
0.9 ns with slews of 0.4 to 0.66 ns. Trees of uniform fanout four also
grouped the twenty SRAM clock pins, which lie up to 2.6 mm apart, into
leaves that each drove over 1 mm of wire. The tree builder's own trees of
inverter pairs travel and fan out in the same stage, at about 0.22 ns a
stage. Gate copies (F) saved 0.08 ns and nothing on top of G. Leaf clusters of
30 sinks within 150 um (G) took one level off the deepest branches, while 40
within 200 um gave slower leaves (3.75 ns).

The bank strips (H) put each bank accumulator's 97 cells into a strip of 30
rows along its macro's channel edge, so that the bank gate's sinks form one
cluster at each bank. Placed timing improved too (+0.94 ns against +0.78 ns).
The routed layout of H gave 3.439 ns with the flow's nominal extraction but
3.518 ns with the maximum RC rules that sign-off uses at the slow corner, so
the final reports and the check now use that extraction.

The NAND output stage (I) came from the rate-switch work (run
rate_switch_timed). It cut the switch from 0.67 to 0.36 ns. The routed
layout then read, with the slow corner's extraction::

   PASS  high_rate core_clk insertion from u_clock_switch.u_pll_gate/C: 3.028 to 3.391 ns (at most 3.5)
   PASS  low_rate core_clk insertion from u_clock_switch.u_fe_gate/C: 2.999 to 3.361 ns (at most 3.5)

and the latest path::

   u_clock_switch.u_pll_gate > u_combine    nand3b_4 > nand3_4      0.358
   u_correlator_core.u_bank_gate.u_cell     sdlclkp_4       11 um   0.692
   clkbuf_0__000647_                        clkbuf_8       152 um   1.039
   clkbuf_2_0_0__000647_                    clkinv_16     1204 um   1.389
   clkbuf_3_0_0__000647_                    clkinv_16     1100 um   1.788
   clkbuf_4_0_0__000647_                    clkinv_16     1112 um   2.129
   clkbuf_5_1_0__000647_                    buf_2            7 um   2.581
   clkbuf_6_1__f__000647_                   inv_16         562 um   2.954
   clkbuf_leaf_13__000647_                  buf_4           62 um   3.389

The run of record with these changes is signoff_02.

What is left
------------

The tree builder still pads: the ``buf_2`` at level 5 (0.44 ns on 7 um) and
the ``buf_4`` leaf exist only to balance the branch with the others, and
the margin to the limit is 0.11 ns. The trees of attempts A to E are not
kept in the repository; they are described here only.
