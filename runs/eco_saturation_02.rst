eco_saturation_02: clock slew of the new leaves, and kept tree wires
====================================================================

These are the development layouts that followed run signoff_04, each built
by ``make saturation THREADS=8`` on the rebuilt database of release 1.1
(the same database as signoff_04's), with the code of commits 3d91e85 and
f9545b0. They decided how the new leaf buffers are sized and how the tree
nets that take them are routed. Each was judged by the sign-off command on
the checks named below only; the run of record is signoff_05.

Sizing the leaf buffers for clock slew
--------------------------------------

In signoff_04 the sign-off's clock check failed on one pin: bank 3's clip
register had 162.5 ps of clock slew at tt against 150 ps. Its leaf buffer,
52.7 um from the register, had been sized by arrival alone and took
``clkbuf_1``. Read with that layout's extraction, the new registers' clock
pins had these rising slews at ss: 266 ps (bank 3, ``clkbuf_1``), 152 to
182 ps (banks 0, 4 and 5, ``clkbuf_1``), 59 to 132 ps for the rest; at tt
bank 3's was 162.5 ps, 0.61 times the slow corner's. Bank 3's pin had read
216 ps at ss with the placement's estimate, so the routed leaf was 23%
slower than its estimate.

Each size must now hold the worst rising or falling slew at its registers'
clock pins, estimated at ss, to 150 ps, besides the arrival rules. The bound
is the sign-off's limit at tt applied at ss, which at 0.6 times and with the
estimate 23% low still leaves about 35 ps at tt.

===========================================  ===================================================
Attempt                                      Result
===========================================  ===================================================
Slew bound, sizes ``clkbuf_1``,              the layout step stopped at the dump's clip buffer
``clkbuf_2`` and three delay buffers         (73 um from its register): ``clkbuf_2`` 150.7 ps,
                                             ``clkbuf_1`` 315 ps, the delay buffers 255 to 276 ps
The same with ``clkbuf_4``, and              11 leaf buffers took ``clkbuf_4`` (closest to the
``clkinv_2`` for the other polarity          net's own leaves) and one ``clkdlybuf4s15_1``;
                                             estimated slews 58 to 115 ps. Sign-off (clocks,
                                             frozen, slack only): clocks 21 of 21 passed, worst
                                             clock slew 104.3 ps at tt on an existing pin;
                                             frozen passed (296 added, 7 removed, 174 resized,
                                             0 moved, 1,337 nets rerouted); setup +1.050 ns,
                                             hold +0.085 ns
===========================================  ===================================================

Keeping the wires of the touched tree nets
------------------------------------------

In every layout up to then the router routed each tree net that took a new
leaf buffer anew, and its sinks moved by far more than the buffer's input
predicted. Compared with the release's wiring, the twelve touched nets of
the signoff_04 layout kept their length within 4.2% once routed again, but
had 1.1 to 2.8 times as many met3 and met4 segments:
``clknet_6_13__f__000647_`` went from 1,225 to 1,275 um and from 24 to 66
segments on met3 and met4, and its registers moved by +24 to +29 ps. In the
second attempt above, routed anew too, its extracted resistance at ss was
572 ohm against the release's 490.

The ECO layout now keeps the wire of every touched tree net, and the router
joins the new buffer's input to it. The extraction shows each touched net in
one piece with all its pins, with 17 to 27 ohm more than the release's (a
stub), against 26 to 82 ohm more when routed anew.

Registers on the leaves of each touched net, with the start's extracted
wires and the new leaf estimated before routing, and extracted at the end of
the layout step (before the timing ECO), in ps:

======================================  =================  ===============  ==================
Tree net                                Before routing     Routed anew      Wire kept
======================================  =================  ===============  ==================
``clknet_8_0__f__000646_``              +5.0 to +5.7       +12.3 to +14.0   +6.3 to +7.7
``clknet_6_4__f__000647_``              +3.7               +6.9 to +7.3     +3.3 to +3.7
``clknet_6_5__f__000647_``              +2.5 to +2.7       +5.9 to +6.9     +4.2 to +5.2
``clknet_6_3__f__000647_``              +3.2 to +3.4       +14.6 to +17.4   +7.1 to +8.5
``clknet_6_13__f__000647_``             +2.6 to +2.9       +23.8 to +28.9   +6.1 to +8.2
``clknet_6_8__f__000647_``              +4.6 to +5.1       +12.6 to +13.5   +8.6 to +9.3
``clknet_6_10__f__000647_``             +2.6 to +2.7       +6.2 to +6.8     +4.4 to +4.9
``clknet_6_9__f__000647_``              +3.2 to +3.6       +10.3 to +11.7   +5.4 to +6.4
``clknet_6_0__f__000647_``              +4.5 to +4.6       +5.5 to +5.7     +5.0 to +5.1
``clknet_7_0__f__000646_``              +5.2 to +5.5       +13.3 to +13.9   +12.3 to +13.2
``clknet_4_4__f__000649_``              +4.3 to +4.8       +10.2 to +11.9   +6.4 to +7.9
``clknet_4_1__f__000649_``              +2.4 to +2.9       +9.5 to +13.3    +4.6 to +5.2
Any start sink                          5.7                28.9             13.2
======================================  =================  ===============  ==================

On the finished layout with kept wires, the clock-sink check (existing
``core_clk`` sinks in ``high_rate`` at ss, each layout with its own
extraction) gave 13.7 ps at most, 1,170 of 8,777 sinks beyond 5 ps, a median
of 0.9 ps and a 90th percentile of 6.0 ps; signoff_04 gave 29.4 ps and
1,733. The sign-off's routing, LVS, antenna, clocks and frozen checks on
that layout all passed: 256 cells added, 7 removed, 183 resized in place,
0 moved, 1,259 nets rerouted, worst clock slew 104.4 ps at tt. The flow's
setup in ``high_rate`` at ss, without OCV, was +0.90 ns.

Still above the estimate: ``clknet_7_0__f__000646_``, the parent of the two
flags' buffer, moves by 12 to 13 ps against an estimate of 5.5 ps, and so
do the registers on its leaves, which are the check's worst sinks. The
buffer's input is 2.1 fF and the survey measured about 2 ps per fF on that
net, so the stub that the router drew carries several fF; it was not
traced further.

Found on the way
----------------

The clock-sink check's make rule sent the check's verdict through ``tee``,
so make saw ``tee``'s status: in signoff_04 the check printed FAIL and its
stage passed. The floorplan script's rule had the same form. Both now fail
their stage when their script fails, and ``make saturation-sinks`` was seen
to stop on this layout's 13.7 ps (commit 333fbca).

What went unchecked
-------------------

- The layouts of this record were not run through the whole sign-off; run
  signoff_05 did that for the code that they led to.
- The timing of the attempt with kept wires was read only in the flow's
  report (+0.90 ns without OCV), not by the sign-off.
