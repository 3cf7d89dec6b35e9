Runs
====

One row for each run that reached a stage. Slack is at the slow corner (1.08 V, 125 C) in mode
``func``, with ideal clocks before the clock tree. From the clock tree on, the flow's slack
is the worst of both corners on estimated wires, and the sign-off row's is the worst of every
mode and corner (recovery and removal included) on extracted wires. Overflow is the global router's count of
overflowing edges, area the standard cell area in the database.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 12 12 12 14

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area (um\ :sup:`2`)
   * - global placement, first snapshot (:doc:`place_first`)
     - -4.856
     - -650.3
     - 0.838
     - not run
     - not run
     - 1,439,267
   * - placement, first snapshot (:doc:`place_first`)
     - -4.972
     - -668.6
     - 0.845
     - 0
     - not run
     - 1,449,063
   * - global placement, second snapshot (:doc:`place_first`)
     - -0.062
     - -0.163
     - 1.704
     - not run
     - not run
     - 1,494,812
   * - placement, second snapshot (:doc:`place_first`)
     - -0.071
     - -0.163
     - 1.713
     - 0
     - not run
     - 1,496,539
   * - placement, SCHED_DEPTH 8 (:doc:`place_depth8`)
     - -0.192
     - -1.863
     - 1.723
     - 1
     - not run
     - 1,444,584
   * - placement, frozen RTL (:doc:`route_first`)
     - -2.300
     - -2,951
     - 1.383
     - not run
     - not run
     - 1,512,448
   * - clock tree, both corners (:doc:`route_first`)
     - -0.409
     - -10.1
     - 0.448
     - not run
     - not run
     - 1,720,240
   * - global route, both corners (:doc:`route_first`)
     - -0.011
     - -0.018
     - 0.415
     - 0
     - not run
     - not recorded
   * - sign-off after closure and antenna stages (:doc:`route_first`)
     - -1.047
     - not recorded
     - -0.277
     - 0
     - 0
     - 1,753,951
   * - placement, first-pass netlist, repair with -buffer_gain (:doc:`route_second`)
     - stopped: EST-0104
     -
     -
     - not run
     - not run
     - not recorded
   * - placement, first-pass netlist, port and macro pin buffers, reset trees (:doc:`route_second`)
     - -0.841
     - -1.366
     - not recorded
     - not run
     - not run
     - not recorded
   * - clock tree trial e1: distance 150, buf_8 and buf_4 (:doc:`route_second`)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - clock tree trial e2: distance 250, buf_16 to buf_4 (:doc:`route_second`)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - clock tree trial e3: distance 400, 40 um clusters (:doc:`route_second`)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - clock tree trial e4: distance 250, leaf repeaters (:doc:`route_second`)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - clock tree trial e5: distance 100, leaf repeaters (:doc:`route_second`)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - clock tree trial e6: distance 150, buf_16 to buf_4, leaf repeaters (:doc:`route_second`)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - clock tree trial e7: distance 200, 40 um clusters, leaf repeaters (:doc:`route_second`)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - clock tree trial e8: e5 and gate clusters of 8 within 150 um (:doc:`route_second`)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - clock tree trial e9: e8 and delay buffer derate 0.5 (:doc:`route_second`)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - clock tree trial e10: e8 without insertion delay (:doc:`route_second`)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - clock tree trial e2 + repair_clock_nets: e2, then long clock wires repeated (:doc:`route_second`)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - placement to clock tree, new floorplan and placement on the first-pass netlist (:doc:`route_second`)
     - +0.059
     - 0.000
     - 0.030
     - not run
     - not run
     - not recorded
   * - placement, new RTL, chains replaced by gain buffering (:doc:`route_second`)
     - -3.08
     - -516.9
     - not recorded
     - not run
     - not run
     - not recorded
   * - placement, new RTL, buffer chains rebuilt as trees (:doc:`route_second`)
     - stopped: over 10 min
     -
     -
     - not run
     - not run
     - not recorded
   * - make signoff at 4d547bb, placement (:doc:`route_second`)
     - -0.789
     - -1.932
     - 1.839
     - 0
     - not run
     - 1,539,544
   * - make signoff at 4d547bb, clock tree (:doc:`route_second`)
     - -0.036
     - -0.036
     - -0.096
     - not run
     - not run
     - not recorded
   * - make signoff at a4c424c, placement (:doc:`route_second`)
     - -0.789
     - -1.932
     - 1.839
     - 0
     - not run
     - 1,539,544
   * - make signoff at a4c424c, clock tree and shift-mode hold (:doc:`route_second`)
     - -0.033
     - -0.033
     - -0.098
     - not run
     - not run
     - 1,726,701
   * - make signoff at a4c424c, global route (:doc:`route_second`)
     - -0.006
     - -0.006
     - 0.447
     - 0
     - not run
     - 1,752,609
   * - make signoff at a4c424c, closure on extracted wires, before and after (:doc:`route_second`)
     - -0.386 / +0.074
     - -2.930 / 0.000
     - -0.109 / +0.030
     - not run
     - 0
     - not recorded
   * - make signoff at a4c424c, sign-off (:doc:`route_second`)
     - -0.436
     - -3.73
     - met
     - 0
     - 0
     - 1,757,689
   * - trial, recorded netlist, no ``sg13g2_buf_1`` in repair, placement (:doc:`route_third`)
     - -0.013
     - -0.018
     - not run
     - not run
     - not run
     - not recorded
   * - trial, and planned fanout trees, placement (:doc:`route_third`)
     - -2.270
     - -512.2
     - not run
     - not run
     - not run
     - not recorded
   * - trial, recorded netlist with the flow of 728d1bb and 7a9d3ea, closure, before and after (:doc:`route_third`)
     - -0.069 / +0.026
     - -0.069 / 0.000
     - -0.054 / +0.017
     - not run
     - not run
     - not recorded
   * - make signoff at 57068cb, placement (:doc:`route_third`)
     - -0.194
     - -0.194
     - not recorded
     - 0
     - not run
     - 1,654,822
   * - make signoff at 57068cb, clock tree and shift-mode hold (:doc:`route_third`)
     - +0.065
     - 0.000
     - +0.021
     - not run
     - not run
     - 1,927,328
   * - make signoff at 57068cb, global route (:doc:`route_third`)
     - -0.102
     - -1.065
     - not recorded
     - 0
     - not run
     - 1,957,972
   * - make signoff at 57068cb, closure on extracted wires, before (:doc:`route_third`)
     - -0.010
     - -0.010
     - -0.106
     - not run
     - not run
     - not recorded
   * - make signoff at 57068cb, sign-off (:doc:`route_fourth`)
     - +0.187
     - 0.000
     - +0.024
     - 0
     - 0
     - 1,960,871
   * - make signoff at 66842f2 and 6ff9a2d, placement (:doc:`route_fourth`)
     - -0.197
     - -0.354
     - not recorded
     - 0
     - not run
     - 1,649,714
   * - make signoff at 66842f2 and 6ff9a2d, clock tree and shift-mode hold (:doc:`route_fourth`)
     - +0.046
     - 0.000
     - +0.030
     - not run
     - not run
     - 1,822,516
   * - make signoff at 66842f2 and 6ff9a2d, global route (:doc:`route_fourth`)
     - -0.148
     - -0.360
     - not recorded
     - 0
     - not run
     - 1,848,044
   * - make signoff at 66842f2 and 6ff9a2d, closure on extracted wires, before (:doc:`route_fourth`)
     - +0.268
     - 0.000
     - -0.051
     - not run
     - not run
     - not recorded
   * - make signoff at 66842f2 and 6ff9a2d, sign-off of the base (:doc:`route_fourth`)
     - +0.178
     - 0.000
     - +0.023
     - 0
     - 0
     - 1,849,607
   * - make signoff at 4b54c26, placement (:doc:`route_fifth`)
     - -0.197
     - -0.354
     - not recorded
     - 0
     - not run
     - 1,649,714
   * - make signoff at 4b54c26, clock tree and shift-mode hold (:doc:`route_fifth`)
     - +0.035
     - 0.000
     - +0.030
     - not run
     - not run
     - 1,821,957
   * - make signoff at 4b54c26, global route (:doc:`route_fifth`)
     - -0.001
     - -0.002
     - not recorded
     - 0
     - not run
     - 1,846,727
   * - make signoff at 4b54c26, closure on extracted wires, before (:doc:`route_fifth`)
     - +0.112
     - 0.000
     - -0.035
     - not run
     - not run
     - not recorded
   * - make signoff at 4b54c26, sign-off of the base (:doc:`route_fifth`)
     - +0.111
     - 0.000
     - +0.020
     - 0
     - 0
     - 1,848,269
   * - spare trial on fe152cb, clock tree and shift-mode hold (:doc:`spares_trial`)
     - +0.035
     - 0.000
     - not recorded
     - not run
     - not run
     - 1,825,936
   * - spare trial on fe152cb, global route (:doc:`spares_trial`)
     - -0.004
     - -0.004
     - not recorded
     - 0
     - not run
     - 1,851,526
   * - spare trial on fe152cb, closure on extracted wires, before each round (:doc:`spares_trial`)
     - +0.109, +0.024
     - 0.000
     - not recorded
     - not run
     - not run
     - not recorded
   * - spare trial on fe152cb, sign-off of the base (:doc:`spares_trial`)
     - +0.019
     - 0.000
     - +0.010
     - 0
     - 0
     - 1,852,687
   * - spare trial on fe152cb, metal-only revision, detailed route stopped (:doc:`spares_trial`)
     - not run
     - not run
     - not run
     - not run
     - 71,466 after the first iteration
     - 1,852,687 (no cell added)
   * - worst-path trial a1 on release 1.1's routed database, sign-off slack and electrical (:doc:`paths_trials`)
     - +0.263
     - not run
     - +0.030
     - not run
     - not run
     - 1,848,587
   * - worst-path trial a2 (the closure step as kept), sign-off slack and electrical (:doc:`paths_trials`)
     - +0.263
     - not run
     - +0.020
     - not run
     - not run
     - 1,848,280
   * - worst-path trial ab2 (select trees and the closure step), sign-off slack and electrical (:doc:`paths_trials`)
     - +0.205
     - not run
     - +0.021
     - not run
     - not run
     - 1,860,751
   * - worst-path trial b2 (select trees), placement (:doc:`paths_trials`)
     - -0.197
     - -0.304
     - not recorded
     - not run
     - not run
     - not recorded
   * - worst-path trial b2 (select trees), global route (:doc:`paths_trials`)
     - +0.016
     - 0.000
     - not recorded
     - 0
     - not run
     - not recorded
   * - worst-path trial b2 (select trees), detailed route (:doc:`paths_trials`)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
   * - sixth pass, global placement (:doc:`route_sixth`)
     - +0.068
     - 0.000
     - not run
     - not run
     - not run
     - 1,615,297
   * - sixth pass, placement (:doc:`route_sixth`)
     - -0.030
     - -0.030
     - not run
     - not run
     - not run
     - 1,671,694
   * - sixth pass, clock tree (:doc:`route_sixth`)
     - +0.049
     - 0.000
     - +0.020
     - not run
     - not run
     - 1,849,293
   * - sixth pass, global route (:doc:`route_sixth`)
     - +0.012
     - 0.000
     - not recorded
     - 0
     - not run
     - 1,875,088
   * - sixth pass, detailed route (:doc:`route_sixth`)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
   * - sixth pass, closure on extracted wires, before each round (:doc:`route_sixth`)
     - -0.191, +0.186
     - -0.350, 0.000
     - -0.048, +0.030
     - not run
     - not run
     - not recorded
   * - sixth pass, sign-off of the base (:doc:`route_sixth`)
     - +0.606
     - 0.000
     - +0.029
     - 0
     - 0
     - 1,877,146
   * - sixth pass, all-layer ECO revision, sign-off (:doc:`route_sixth`)
     - +0.613
     - 0.000
     - +0.031
     - not run
     - 0
     - 1,880,254
   * - sixth pass, metal-only ECO revision, stopped at binding (:doc:`route_sixth`)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - seventh pass, global placement (:doc:`route_seventh`)
     - -0.925
     - -24.886
     - +0.713
     - not run
     - not run
     - 1,619,996
   * - seventh pass, placement (:doc:`route_seventh`)
     - -1.012
     - -28.963
     - +1.224
     - not run
     - not run
     - 1,676,905
   * - seventh pass, clock tree (:doc:`route_seventh`)
     - +0.050
     - 0.000
     - +0.252
     - not run
     - not run
     - 1,851,301
   * - seventh pass, global route (:doc:`route_seventh`)
     - -0.081
     - -0.408
     - +0.280
     - 0
     - not run
     - 1,877,289
   * - seventh pass, detailed route (:doc:`route_seventh`)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
   * - seventh pass, closure on extracted wires, before each round (:doc:`route_seventh`)
     - +0.209, +0.567
     - 0.000, 0.000
     - +0.363, +0.363
     - not run
     - 0, 0
     - not recorded
   * - seventh pass, hold stage, each corner and mode alone, before and after (:doc:`route_seventh`)
     - +0.566, +0.566
     - not recorded
     - -0.048, +0.030
     - not run
     - 0
     - 1,879,867
   * - seventh pass, sign-off of the base (:doc:`route_seventh`)
     - +0.566
     - 0.000
     - +0.030
     - 0
     - 0
     - 1,879,867
   * - seventh pass, all-layer ECO revision, sign-off (:doc:`route_seventh`)
     - +0.566
     - 0.000
     - +0.030
     - not run
     - 0
     - 1,882,975
