constraints_01: the crossing exceptions in every layout stage
=============================================================

The floorplan stage reads the flow's constraints and then swaps every flop
for its scan twin. The swap renames the old instance ``*_unscanned``,
creates the twin under the old name and destroys the old one, and an
exception whose points were pins of a destroyed flop is dropped with it.
Nine of the flow's exception commands had such points (the synchronizer
inputs, the block and FIFO word copies, the rate handshake), so the
floorplan wrote constraints with 5 exception commands where the flow's
constraints hold 14. The placement stages read those, and placement wrote
a copy of the floorplan's constraints, which also lack the two that bound
the scan chains' lockup latches, since the latches are made after the
floorplan. From the clock tree on, the stage hooks read the flow's
constraints again, so the tree, routing and ECO stages had all of them.

The check
---------

After each stage the flow now reads the constraints that the stage wrote,
the flow's constraints and each mode's constraints on the stage's database,
writes each set back as the timer holds it (``flow/write_exceptions.tcl``)
and compares their exceptions point by point (``scripts/check_exceptions.py``):
every start, ``-through`` point and end of each command, with its options
and value. The stage fails when its points differ from those of the flow's
constraints read afresh, when a mode holds a point that the stage lacks, or
when the stage holds a point that no mode holds. The only points allowed
to differ are the modes' own output bounds (``scan_out`` in the two
mission modes, the mission outputs in scan shift), which the flow times
against the tester's and the host's output delays, and the flow's false
path from ``test_mode``, which every mode holds by case analysis. CI builds
the floorplan and placement stages, and so runs the check at four stages;
make signoff runs it at the five later ones too.

On the flow of release 2.0 (its final build, read again) the check failed:

.. code-block:: text

   stage 2_1_floorplan: 5 exception commands, 9 points
   flow constraints read afresh: 14 commands, 519 points
   points of the flow's constraints that the stage lacks: 510
   mode high_rate read afresh: 14 commands, 550 points
   points of mode high_rate that the stage lacks: 510
   exceptions 2_1_floorplan: FAIL

With the floorplan fixed, it failed once more at legal placement, on the
lockup latches:

.. code-block:: text

   stage 3_5_place_dp: 14 exception commands, 519 points
   flow constraints read afresh: 16 commands, 527 points
   points of the flow's constraints that the stage lacks: 8
       set_false_path -hold -through pin:scan_lockup_0_0/Q
       ...
   exceptions 3_5_place_dp: FAIL

The fix
-------

``flow/bind_constraints.tcl`` reads the flow's constraints again on the
netlist as it stands. The scan swap calls it at its end, the global
placement and resizing stages before they start, and legal placement
before it starts and then writes the placed design's constraints
(``flow/write_place_constraints.tcl``) in place of the stock flow's copy of
the floorplan's. An exception that is read twice stays one exception. Every
stage from the floorplan to the final database then holds the 16 commands
(527 points) of the flow's constraints, and the check passes at all nine
stages (run signoff_09):

.. code-block:: text

   exceptions 2_1_floorplan: PASS
   exceptions 2_floorplan: PASS
   exceptions 3_5_place_dp: PASS
   exceptions 3_place: PASS
   exceptions 4_cts: PASS
   exceptions 5_1_grt: PASS
   exceptions 5_2_route_eco: PASS
   exceptions 5_route: PASS
   exceptions 6_final: PASS

The scan stitch also had a fault, which the new netlist of release 2.0.1
showed: its guard against ending a chain on a synchronizer's first stage
looked its table up in the global scope, but the flow sources the hook
inside a procedure, so the guard never acted. Chain 1 ended on
``u_block_handoff.g_hand_sync[1].u_hand_sync.stages[0]``, which the chain
check found. The guard now reads the caller's table.

What it changed
---------------

Three layouts on the same outline, pins and macros: release 2.0 (run
signoff_07), the same synthesized netlist laid out with the constraints
bound (build ``constraints_bound``), and release 2.0.1 with the new
synthesis as well (run signoff_09). ``make exception-cells`` counts the
buffers, inverters and delay cells between each exception point and the
next other cell:

.. code-block:: text

   Group                          release_2.0          constraints_bound    release_2.0.1
                                  cells  um2   hold    cells  um2   hold    cells  um2   hold
   asynchronous inputs               23  234.0    0       29  294.0    0       24  229.0    0
   asynchronous outputs              60  329.1   15       53  317.8    8       65  347.8    4
   block copies (fe_clk)            250 1522.7  250      281 1340.1  281      377 1545.4  377
   command words (host_clk)          19   71.3   19        0    0.0    0        0    0.0    0
   result words (core_clk)            0    0.0    0        0    0.0    0        0    0.0    0
   scan lockup latches                3   22.5    0        4   20.0    0        3   12.5    0
   synchronizer first stages         33  166.4   29       18   93.8   15       18   77.6   13
   total                            388 2346.1  313      385 2065.8  304      487 2212.3  394

With the exceptions bound, the hold buffers on the command words' paths
went (19 to 0), and those before the synchronizers' first stages and on
the outputs halved. The block copies keep theirs, and have more in release
2.0.1: those paths are also launched and captured by ``scan_clk``, which
the exceptions from ``fe_clk`` do not cover, and the kit's scan flop checks
hold on its D pin in shift too, so the flow and the sign-off's
``scan_shift`` mode both time them (before the clock tree's repair 96 of
them stand; global routing's repair adds the rest). The sign-off's figures:

=====================================  ==============  ==================  ==============
Figure                                 release 2.0     constraints_bound   release 2.0.1
=====================================  ==============  ==================  ==============
Power on the workload (mW)             100.44          100.10              99.08
  registers, clock, logic              12.40, 9.53,    12.37, 9.40, 6.93   12.30, 8.56,
                                       7.10                                6.81
Standard-cell area (um2)               583,672         575,387             574,915
Cells placed                           50,968          50,433              50,272
Setup, high rate at ss                 +0.870 ns       +0.575 ns           +0.748 ns
Hold, worst (scan shift, ff)           +0.099 ns       +0.084 ns           +0.080 ns
Core insertion, high and low rate      3.339, 3.273    3.153, 3.027        3.166, 3.122
Sustained and idle, tt (own check)     37.70, 4.50     37.20, 4.25         35.80, 4.24
ECO cells added, resized               16, 3           28, 0               5, 0
=====================================  ==============  ==================  ==============

The layout moved as a whole, since timing-driven placement saw other
constraints, so a figure's change is not the exceptions' alone. High-rate
setup fell by 0.3 ns in ``constraints_bound``, on the half-chip sums' paths
to the lanes, which no exception touches.
