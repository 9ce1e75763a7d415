Runs
====

One row per run that decided something. Slacks are at ss_100C_1v60 in
``high_rate`` unless a mode is named; hold is at ss with ideal clocks until a
clock tree exists. Area is standard-cell area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `place_01 <place_01.rst>`_
     - f2c9dee
     - detailed placement and repair
     - +0.74 (low_rate +4.98, scan_shift +10.13)
     - 0
     - +0.44
     - not routed
     - not routed
     - 507,284
   * - `place_02 <place_02.rst>`_
     - 60be29e
     - detailed placement and repair
     - +0.91 (low_rate +4.96, scan_shift +10.23)
     - 0
     - +0.55
     - not routed
     - not routed
     - 506,920
   * - `route_01 <route_01.rst>`_
     - 0dbd47b
     - whole sign-off (trial)
     - +0.60
     - 0
     - +0.083
     - 0
     - 0
     - 619,898
   * - `signoff_01 <signoff_01.rst>`_
     - 32acb2c
     - whole sign-off, SIGNOFF PASS
     - +0.84 (low_rate +4.11, scan_shift +6.39)
     - 0
     - +0.101
     - 0
     - 0
     - 622,331

   * - `clock_tree_01 <clock_tree_01.rst>`_
     - 6e52a54 to a5528bb
     - clock tree stage, eleven attempts
     - see record
     - 0
     - see record
     - not routed
     - not routed
     - see record
   * - `rate_switch_timed <rate_switch_timed.rst>`_
     - a5528bb, a05f93b
     - timed rate-switch simulation
     - +0.86 (low_rate +3.21, scan_shift +6.63)
     - 0
     - +0.10
     - 0
     - not measured
     - not measured
   * - `signoff_02 <signoff_02.rst>`_
     - a5528bb
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +0.96 (low_rate +3.19, scan_shift +6.52)
     - 0
     - +0.078
     - 0
     - 0
     - 626,516
   * - `eco_01 <eco_01.rst>`_
     - a5528bb
     - ECO stage read again with each corner's extraction
     - +0.86 (low_rate +3.21, scan_shift +6.63), before and after the ECO
     - 0
     - +0.104
     - 0
     - not measured
     - not measured
   * - `signoff_03 <signoff_03.rst>`_
     - a05f93b
     - whole sign-off from a clean checkout, SIGNOFF PASS (release 1.1)
     - +0.87 (low_rate +3.12, scan_shift +6.33)
     - 0
     - +0.081
     - 0
     - 0
     - 627,820
   * - `eco_saturation_01 <eco_saturation_01.rst>`_
     - up to f1c4790
     - ECO layouts of release 1.2 on the rebuilt release 1.1, flow figures
     - +0.91 (flow, without OCV)
     - 0
     - +0.47 (ss)
     - 0
     - not checked
     - n/a
   * - `signoff_04 <signoff_04.rst>`_
     - 65a3a25
     - whole sign-off from a clean checkout of both layouts, release 1.1 SIGNOFF PASS, ECO SIGNOFF FAIL (clocks, one pin's slew)
     - +1.03 (low_rate +3.13, scan_shift +6.33)
     - 0
     - +0.084
     - 0
     - 0
     - 630,081
   * - `eco_saturation_02 <eco_saturation_02.rst>`_
     - 3d91e85, f9545b0
     - ECO layouts: clock slew of the new leaves, kept tree wires; partial sign-off
     - +1.050 (sign-off, slew-sized leaves, wires routed anew)
     - 0
     - +0.085
     - 0
     - not checked
     - n/a
   * - `signoff_05 <signoff_05.rst>`_
     - 333fbca
     - whole sign-off from a clean checkout of both layouts, release 1.1 SIGNOFF PASS (record compared), ECO SIGNOFF PASS (release 1.2.1)
     - +1.047 (low_rate +3.13, scan_shift +6.33)
     - 0
     - +0.083
     - 0
     - 0
     - 629,962
   * - `flags_layout_01 <flags_layout_01.rst>`_
     - cda9bef, 10d27df
     - final layout of the flags RTL (no power change), flow timing only; root gates held at size
     - +0.93, then +0.50 (flow, no OCV); insertion 3.516 ns, then 3.302 ns
     - 0
     - +0.130, then +0.114 (ff)
     - 0
     - not checked
     - not measured
   * - `power_01 <power_01.rst>`_
     - 333fbca (layout), de9463e (scripts)
     - power by unit and kind of release 1.2.1 in three windows, clock tree by gate, registers clocked while holding
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 629,962 (release 1.2.1)
   * - `power_02 <power_02.rst>`_
     - 3772e02 and the slot gates at the root
     - final layouts of the release 2.0 RTL, slot gates below the lanes or at the root; power by unit
     - +0.477 or +0.525 (flow, no OCV); insertion 3.216 or 3.131 ns
     - 0
     - +0.109 or +0.124 (ff)
     - 0
     - not checked
     - see signoff_06
   * - `signoff_06 <signoff_06.rst>`_
     - e9e74e4 (RTL), e10a71e (scripts)
     - development sign-off of the release 2.0 RTL, pins placed freely: 29 passed, record failed (figures moved on purpose), goals 7 of 7
     - +0.712 (low_rate +4.17, scan_shift +6.54)
     - 0
     - +0.080
     - 0
     - 0
     - 579,588
   * - `pins_01 <pins_01.rst>`_
     - fd61510
     - final layout with the pins held at release 1.2.1's places; flow timing, pin, floorplan, chain and clock checks
     - +0.690 (flow, no OCV); insertion 3.339 ns
     - 0
     - +0.119 (ff)
     - 0
     - not checked
     - not measured
   * - `signoff_07 <signoff_07.rst>`_
     - 15d4974 (release 2.0; RTL e9e74e4)
     - make signoff from a clean checkout, twice: 28 passed, rtl failed (2,756 array registers unpaired), goals 7 of 7; timed pulse open
     - +0.870 (low_rate +4.137, scan_shift +6.199)
     - 0
     - +0.099
     - 0
     - 0
     - 583,672
   * - `power_03 <power_03.rst>`_
     - 15d4974
     - power of release 2.0 by unit and kind, clock tree by gate, against release 1.2.1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff_08 <signoff_08.rst>`_
     - cd7b482 (layout of signoff_07)
     - whole sign-off at patience 3: 29 passed, rtl failed the same way
     - +0.870
     - 0
     - +0.099
     - 0
     - 0
     - 583,672
   * - `rtl_check_01 <rtl_check_01.rst>`_
     - 354d836 to c5ee2d4
     - the rtl check's reading and search measured; array register names fixed in synthesis; rtl check 7 of 7 at the default time-outs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `constraints_01 <constraints_01.rst>`_
     - 354d836 to b38395f
     - crossing exceptions bound after the scan swap, checked at every stage; layout with only that change
     - +0.575
     - 0
     - +0.084
     - 0
     - 0
     - 575,387
   * - `signoff_09 <signoff_09.rst>`_
     - b16350b (release 2.0.1; RTL e9e74e4)
     - make signoff from a clean checkout: SIGNOFF PASS, 28 passed, goals 7 of 7; timed pulse open (own check)
     - +0.748 (low_rate +4.051, scan_shift +6.713)
     - 0
     - +0.080
     - 0
     - 0
     - 574,915
   * - `spares_01 <spares_01.rst>`_
     - development states before f2da112, then f2da112
     - spare groups from the plan to the release layout: four layouts, spare check, hop at the reach, the check's own tests
     - +0.76 (flow's report)
     - 0
     - n/a
     - 0
     - n/a
     - n/a
   * - `base_01 <base_01.rst>`_
     - a2621f4, 6fe50f0
     - base record of release 2.1, two clean rebuilds compared, the check's moved-cell test
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff_10 <signoff_10.rst>`_
     - 6fe50f0 (release 2.1; RTL e9e74e4)
     - make signoff from a clean checkout beside the working one: SIGNOFF PASS, 29 passed (lock too), goals 7 of 7; spare and base record checks pass; timed pulse open (own check)
     - +0.979 (low_rate +4.099, scan_shift +6.499)
     - 0
     - +0.064
     - 0
     - 0
     - 607,359
   * - `clock_switch_01 <clock_switch_01.rst>`_
     - cd2dc51, 4868236
     - the clock switch's quick-return fault, the token switch, the rate-switch check's re-switches on both (RTL)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff_11 <signoff_11.rst>`_
     - 69dedcc (release 2.2; RTL 4868236)
     - make signoff from a clean checkout beside the working one: SIGNOFF PASS, 29 passed, goals 7 of 7; a first run of 5795858 failed the crossings check; timed pulse open (own check)
     - +1.245 (low_rate +3.953, scan_shift +6.624)
     - 0
     - +0.092
     - 0
     - 0
     - 607,580
   * - `duty_cycle_01 <duty_cycle_01.rst>`_
     - 1be954c to c71e4b8
     - the core_clk duty cycle of release 2.2: cause, the ECO on its routed database, 1,109 trials of cell sets through the router, the table that passes the timed rate-switch check at both corners
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff_12 <signoff_12.rst>`_
     - c71e4b8 (release 2.2.1; RTL 4868236)
     - make signoff from a clean checkout beside the working one: release 2.2 rebuilt, the duty-cycle ECO on it, SIGNOFF PASS, 30 passed; every own check passes, the timed pulse among them
     - +1.244 (low_rate +3.961, scan_shift +6.720)
     - 0
     - +0.063
     - 0
     - 0
     - 607,589
   * - `power_04 <power_04.rst>`_
     - f2da112 (layout of release 2.1)
     - power by unit and kind of release 2.1 in three windows at tt and ss
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `power <power.rst>`_
     - a05f93b
     - power, clock insertion and scan chain reports, and the integration tables
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `gatesim_verilator <gatesim_verilator.rst>`_
     - 32acb2c, a5528bb
     - testbench on the routed netlist in Verilator with the kit's cell models
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

``signoff.csv`` holds the main figures of release 2.2.1, the duty-cycle
ECO (``gps_correlator_duty_cycle``), written in ``signoff_12``, and of
release 2.2 (``gps_correlator``), written in ``signoff_11``. The rows of the retired ECO configuration of
release 1.2.1 (``gps_correlator_saturation``, written in ``signoff_05``) were
removed; release 1.2.1's commit keeps them, and release 1.1's rows are in the
history too. The sign-off command's record check compares later runs with
this file.
