====
Runs
====

The table lists every run that decided something, with its record. Setup
figures are at the slow corner, hold is the worse of the slow and fast
corners, all in ps on the timer's own extraction once routed. Area is the
standard-cell area without taps and fill, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or state
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `r01 <r01_slot_count.rst>`_
     - fe7cd62
     - synthesis
     - 0 (estimate)
     -
     -
     -
     -
     - 12,100
   * - `r02 <r02_clock_tree.rst>`_
     - a0c0d65, trial netlist
     - clock tree
     - -55.6
     - -19,468
     - +10.0
     -
     -
     -
   * - `r03 <r03_global_route.rst>`_
     - a0c0d65, trial netlist
     - global route
     - -50.4
     - -18,395
     - +10.1
     - 2,996 to 142
     -
     -
   * - `r04 <r04_detailed_route.rst>`_
     - a0c0d65, trial netlist, rows one site off the macros
     - detailed route
     - -27.4
     - -8,396
     - -7.6
     - 176
     - 12,738 to 0
     - 14,474 (placed)
   * - `r05 <r05_scan_enable.rst>`_
     - a0c0d65, trial netlist, own scan-enable tree
     - ECO
     - +0.4
     - 0
     - +11.3
     - 116
     - 0
     - 14,724 (placed)
   * - `r06 <r06_first_full_pass.rst>`_
     - b10b989
     - GDS
     - +12.1
     - 0
     - +8.5
     - 123
     - 0
     - 15,537
   * - `r07 <r07_power_grid.rst>`_
     - 4ee34a5, power grid of R07
     - GDS, sign-off IR drop
     - +1.2
     - 0
     - +10.6
     - 59
     - 0
     - 15,545
   * - `s01 <s01_first_signoff.rst>`_
     - 2198ef5, whole sign-off
     - sign-off, FAIL (gatesim, ir, drc, record)
     - +16.9
     - 0
     - +8.9
     - 123
     - 533 (2 rules)
     - 15,537
   * - `s02 <s02_second_signoff.rst>`_
     - ec76d9e, whole sign-off
     - sign-off, FAIL (record row only)
     - +6.0
     - 0
     - +10.7
     - 59
     - 0
     - 15,545
   * - `s03 <s03_signoff_pass.rst>`_
     - c3582bc, whole sign-off
     - sign-off, PASS
     - +6.0
     - 0
     - +10.7
     - 59
     - 0
     - 15,545
   * - `r08 <r08_outline_and_scan_ends.rst>`_
     - db70d6a, frozen outline, repair margins
     - GDS
     - +29.2
     - 0
     - +6.8
     - 40
     - 0
     - 15,605
   * - `r09 <r09_overflow_attempts.rst>`_
     - 2e3f1e7, heap and link channels 15.66 um
     - global route
     - -5.2
     -
     -
     - 113
     -
     - 15,417
   * - `s04 <s04_clean_signoff.rst>`_
     - b2b59c8, empty checkout, whole sign-off
     - sign-off, PASS
     - +31.2
     - 0
     - +6.2
     - 40
     - 0
     - 15,605
   * - `r10 <r10_views_against_signoff.rst>`_
     - 4c84ca7 rebuilt, whole sign-off, models' port timing
     - sign-off, PASS (record 17 of 17)
     - +31.2
     - 0
     - +6.2
     - 40
     - 0
     - 15,605
   * - `s05 <s05_port_transition_signoff.rst>`_
     - 9da0d84, empty checkout, whole sign-off
     - sign-off, PASS
     - +26.5
     - 0
     - +3.3
     - 57
     - 0
     - 15,521
   * - `r11 <r11_eco1_input_hold.rst>`_
     - 69c1b68 rebuilt, ECO of 1.1 (5c38570)
     - ECO, GDS
     - +23.2
     - 0
     - +11.7
     - not reported
     - 0
     - 15,535
   * - `s06 <s06_eco1_signoff.rst>`_
     - ead53a3, empty checkout, ECO and its whole sign-off
     - sign-off, PASS
     - +27.0
     - 0
     - +10.9
     - not reported
     - 0
     - 15,535
   * - `r12 <r12_s64_first_pass.rst>`_
     - c9666ce, derivative at 64 slots, ring box x 26 to 64, y 0 to 40
     - router's ECO stage, then input hold rounds and GDS
     - +8.3
     - 0
     - +8.3
     - 80
     - 0
     - 20,003
   * - `s07 <s07_s64_first_signoff.rst>`_
     - 7e2aca7, working tree, derivative's whole sign-off at four threads
     - sign-off, PASS
     - +6.1
     - 0
     - +12.2
     - 80 (R12)
     - 0
     - 20,009
   * - `r13 <r13_s64_closure.rst>`_
     - 184bd77, derivative, legalized before placement repair
     - router's ECO stage, then input hold rounds and GDS
     - +12.1
     - 0
     - +7.7
     - 89
     - 0
     - 20,061
   * - `s08 <s08_s64_signoff.rst>`_
     - 3b4900d, empty checkout, derivative's whole sign-off at four threads
     - sign-off, PASS
     - +11.7
     - 0
     - +10.8
     - 89 (R13)
     - 0
     - 20,074
   * - `r14 <r14_g12_trial_and_fixes.rst>`_
     - a8bb835, 2.0's RTL at the 1.2 GHz grade's constraints (trial A)
     - router's ECO stage
     - -63.4
     - -139,691
     - +6.7
     - 201
     - 0
     - 20,476
   * - `r14 <r14_g12_trial_and_fixes.rst>`_
     - 67b5258, grade's RTL, clock tree, scan enable trees, LVT flops
     - router's ECO stage
     - +4.2
     - 0
     - +9.7
     - 35
     - 0
     - 22,402
   * - `r15 <r15_g12_power_grid.rst>`_
     - ac30123, trial A's layout with the grade's grid, own estimate
     - drop estimate
     - 
     - 
     - 
     - 
     - 
     - 
   * - `s09 <s09_g12_first_full_pass.rst>`_
     - 34babc0, empty checkout, the grade's whole sign-off at four threads
     - sign-off, FAIL (slack, mutants)
     - -7.1
     - -2,504
     - +9.7
     - 35
     - 0
     - 22,424
   * - `r16 <r16_g12_drop_margin.rst>`_
     - f53ecac, M6 straps over the grade's level 7 heap macros
     - router's ECO stage, sign-off ``ir``
     - +0.2
     - 0
     - +9.7
     - 41
     - 0
     - 22,353
   * - `r17 <r17_g12_scan_enable.rst>`_
     - 9252f36, scan_en tree from the pin down, two ring roots, LVT margins 20 and 32 ps
     - router's ECO stage, port timing of the final layout
     - +15.4
     - 0
     - +9.7
     - 55
     - 0
     - 22,356
   * - `r18 <r18_views_sq_data12.rst>`_
     - 4c1b6fb, views of 2.0 and of the grade against their layouts
     - hand-off views
     -
     -
     -
     -
     -
     -
   * - `s10 <s10_g12_signoff.rst>`_
     - 3dd7331, empty checkout, the grade's whole sign-off at four threads
     - sign-off, PASS
     - +9.6
     - 0
     - +9.5
     - 55
     - 0
     - 22,360
   * - `r19 <r19_g12_straps_and_scan_en.rst>`_
     - c074767, M6 straps with five forms of the scan_en tree (best: trunk on M5 to M7)
     - router's ECO stage
     - -2.9
     - -30.2
     - +5.1
     - 80
     -
     - 22,292
   * - `s11 <s11_g12_signoff_lock.rst>`_
     - 2d614c2, empty checkout beside the locked files, the grade's whole sign-off at four threads
     - sign-off, PASS (lock included)
     - +9.6
     - 0
     - +9.5
     - 55
     - 0
     - 22,360
