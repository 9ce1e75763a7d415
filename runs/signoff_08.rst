signoff_08: release 2.0 at three times the time-outs
====================================================

The whole sign-off ran once more on the layout of release 2.0 (the build of
run pins_01, byte for byte the layout of signoff_07), from commit cd7b482,
which sets ``patience = 3`` in the configuration and so triples every tool's
time-out. It ran as ``signoff run signoff/gps_correlator.toml -j 6
-D build=...``, and the project's CI ran beside it for its first 24
minutes.

.. code-block:: text

   SIGNOFF FAIL gps_correlator (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

The record check passed (24 of 24 figures equal to ``runs/signoff.csv``),
and every other check passed as in signoff_07. The rtl check failed after
3,758 s exactly as in both runs of signoff_07:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 3758 s
           fail registers: 1360 of 6490 registers' next states differ from the RTL: u_block_handoff.block_available_number[0], ...
           note: 2756 registers of the RTL have no partner: u_correlator_core.g_lane[0].u_lane.slot_code[28], u_correlator_core.table_doppler[273], ...
           note: 2756 registers of the final netlist have no partner: u_block_handoff.held_number[0][0], ...

The check's folder shows its steps by the times of its files. The reading
of the RTL as written started at 23:55 and had written its netlist by
00:03. The comparison with it then ran until 00:51, when a second reading
of the RTL (the optimised one) started, and the check ended at 00:57.
signoff_07's first run took the same steps in 7, 28 and 8 minutes.

What it decided
---------------

Three times the time-outs did not make the check pass in a whole run, so
the pass of the check alone at ``patience = 3`` (2,212 s, recorded in
signoff_07) was not evidence of a fix. In that lone run the same 9,246
registers were compared, and the 2,756 that have no partner by name were
paired by the check's own search. In the whole runs they stay unpaired,
and the 1,360 next states that depend on them count as different.

The pending row ``rtl`` was given a reason that starts with 'tool:'. The
study in `rtl_check_01 <rtl_check_01.rst>`_ found the cause in the
project's synthesis instead: the names of the 2,756 array registers. The
row was removed with that fix, and the release run signoff_09 passed the
check.
