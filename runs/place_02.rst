place_02: the finished search core, as CI places it
===================================================

``make ci`` on a clean checkout of commit 60be29e, 8 threads, after the
search core was finished (accumulator ring in the allocator, early release
after a dump, registered capture enable). This is the run that CI repeats.

Synthesis gave 45,219 cells. The outline stayed as in ``place_01``::

   cells 44806, cell area 506920 um2, macros 2094777 um2
   die  3046.40 x 1904.00 um  (1.600:1)
   core 3005.18 x 1882.24 um at (20.24, 10.88), utilization 46.0%

49,008 cells were placed beside 46,325 taps and the ten macros, at 48.8%.

::

   high_rate   worst slack max 0.91   tns max 0.00   worst slack min 0.55
   low_rate    worst slack max 4.96   tns max 0.00   worst slack min 0.57
   scan_shift  worst slack max 10.23  tns max 0.00   worst slack min 0.57

   u_command_decoder.lead_difference[29]$_DFFE_PP0P_/D   11.18   10.26   0.91 (MET)

The worst path moved from the lanes' rotation to the decoder's start-lead
compare. The floorplan check passed 43 of 43 items, the early check passed
lock, sdc, constrained, exceptions and the tap rule in all three modes, and
the placed netlist was proved equal to the RTL.

A placement of the same RTL with the scan chains stitched (a trial of the
next step, 4 threads) gave -0.30 ns on the half-chip sums into a lane's dot
product, so the margin at placement is not yet robust against the chains'
extra wiring.
