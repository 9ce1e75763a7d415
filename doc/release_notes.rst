Release 1.0
===========

Release 1.0 of gps_correlator holds the RTL, testbench and reference model,
the constraints of the three modes, the layout flow with its floorplan,
power grid, scan, clock tree, routing and ECO scripts, and the make targets
that build the layout and its hand-off views (GDS, LEF abstract, Liberty by
mode at ss and ff, netlists with and without power pins, SPEF and SDC by
corner).

Its layout was built and judged by ``make signoff`` from a clean checkout of
commit a5528bb (run signoff_02). The sign-off command gives SIGNOFF PASS in
all three modes, and all own checks pass but the rate-switch pulse width
with delays, which misses 6.11 ns by 7 ps at ss and 13 ps at ff. That item
is listed in ``signoff/pending``, so the block is not signed off. The other
open items are listed in the README.
