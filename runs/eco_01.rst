eco_01: what the timing ECO cost, read with extracted wires
===========================================================

In signoff_02 the ECO's own report read setup at ss falling from +1.722 to
+0.863 ns while it repaired hold of -0.039 ns (ss) and -0.059 ns (ff). It
added 146 cells (94 ``buf_1``) and downsized 15 drivers, so it looked as if a
hold fix had spent half the setup margin. This run measures the routed
database before and after that ECO again, with each corner's own extraction,
finds why the report read otherwise, and rewrites the stage.

Measurement
-----------

Both databases of signoff_02 (``5_2_route_unrepaired.odb`` and the ECO's
``5_2_route.odb``, layout of commit a5528bb) were extracted once per corner
with the kit's maximum (ss) and minimum (ff) RC rules and the cut
resistances of the final stage, written as SPEF, and timed in one session per
mode and corner, as the final reports do. Slack in ns, without the sign-off's
OCV derates:

=============  ======  ===============  ===============  ===============  ===============
Mode           Corner  Setup before     Setup after      Hold before      Hold after
=============  ======  ===============  ===============  ===============  ===============
high_rate      ss      +0.862           +0.862           +0.469           +0.469
high_rate      ff      +4.399           +4.399           +0.107           +0.107
low_rate       ss      +3.212           +3.212           +0.469           +0.469
low_rate       ff      +5.000           +5.000           +0.107           +0.107
scan_shift     ss      +6.633           +6.632           +0.435           +0.435
scan_shift     ff      +8.071           +8.071           +0.104           +0.104
=============  ======  ===============  ===============  ===============  ===============

No endpoint failed hold before the ECO, in any mode, and no endpoint came
within 0.08 ns of it. The ECO cost no setup at all. Its "before" line was
read without wires: in the router an extraction reaches the timer only
through a SPEF that is written and read back, so the ECO timed the
unrepaired database as if no net had any resistance or capacitance. The
same database timed that way reproduces the report (setup +1.722 ns at ss,
+4.477 ns at ff, hold -0.025 and -0.064 ns). The hold misses of that reading
were scan paths (``scan_in[15]`` into ``u_block_handoff.buffer[0][64]``,
the chain ends at ``scan_out[9]``, ``[0]`` and ``[13]``) and lane result
flops fed by the crossbar, which with their wires have 0.10 ns or more.

What the cells were
-------------------

The 146 cells were the router's own repair command at work, not hold
buffers for real misses. It found 78 nets into the SRAMs that coupling from
switching neighbours could flip, and put a buffer beside 97 of their pins
(the 97 cells named ``wire*``, mostly ``buf_1``). It found 36 more nets ahead
of reset pins or into macros and repaired them with 37 buffers
(``load_slew*``) and 30 resizes, of which the 15 downsizings stood in the
end. It added 11 tie cells where one tie held too many SRAM pins, and one
antenna diode. No limit of the specification asks for the coupling repair,
and none of it moved setup or hold by more than 1 ps.

Fix
---

``flow/eco.tcl`` now uses OpenROAD's commands only. It extracts each corner
with its own rules, writes and reads the SPEF per corner, reports both
corners before, runs ``repair_design``, ``repair_timing -setup`` and
``repair_timing -hold`` with a 0.05 ns hold margin on those parasitics, and
routes again only the nets of cells that it added or resized
(``global_route -start_incremental``, the wires of those nets removed,
``global_route -end_incremental``, ``detailed_route``, ``check_antennas``),
before it extracts and reports both corners after. On the unrepaired
database of signoff_02 it added one slew buffer and 15 hold buffers for
endpoints under its margin, and took 27 s on 4 threads::

   Before the ECO
     slow: setup 0.862 ns, hold 0.469 ns
     fast: setup 4.399 ns, hold 0.107 ns
   After the ECO
     slow: setup 0.862 ns, hold 0.469 ns
     fast: setup 4.399 ns, hold 0.132 ns
   ECO: 16 cells added, 0 removed, 1 resized

Its figures agree with the single-corner sessions above to 1 ps, so the
report now reads what the final reports read. The release's ECO report
(``build/eco/eco.txt``) is quoted in its sign-off record.

Not checked
-----------

The ECO's report times the flow's constraints, which hold every mode's
clocks at once; the per-mode table above was made by hand for this run and
is not part of the flow. Coupling capacitance is extracted and counted as
ground in both readings.
