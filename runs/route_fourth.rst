Fourth routed pass
==================

The pass after *Third routed pass*. Its ``make signoff THREADS=8 RECORD=1`` on a fresh clone of
commit ``57068cb`` finished after that record was written, and its result is the start of this
pass: setup, hold and load now pass, and four misses had new causes, each taken to the flow
here. One ``make signoff THREADS=12 RECORD=1`` then ran on a fresh clone with an empty build
folder, for the base and, in the same make, the ECO revision (*Run of this pass* below).

Run of commit 57068cb
---------------------

``make signoff THREADS=8 RECORD=1`` on a fresh clone of ``57068cb``, 5 hours 23 minutes:
detailed routing 1 hour 39 minutes, the closure's routing 46 minutes, the antenna stage's two
routing rounds 57 minutes, the sign-off run 22 minutes and the project's checks 28 minutes.

- Sign-off: SIGNOFF FAIL. Setup at the slow corner +0.187 ns (``g_port[1].u_parser.kf_valid``
  to a key address gate), hold at the fast corner +0.024 ns, every load under 300 fF (worst
  276.8 fF), clock-pin slew at the typical corner 87.2 ps, port skew 0.453 ns against 0.5.
  The ``slack``, ``clocks`` and ``electrical`` checks failed only because their pending rows
  had nothing left under them, and ``electrical`` also on a fanout of 9 at two buffers
  (``fanout37495``, ``fanout37496``) in the shift mode. ``goals`` failed on the die area:
  5,555,300 um\ :sup:`2` against at most 5,433,000.
- Own checks: the layout check failed the clock skew at the slow corner in both modes,
  0.944 ns against the plan's 0.75 (``clk_core`` flops 2.769 / 3.236 / 3.713 ns); typical and
  fast passed, and so did the clock-pin slew at the typical corner (103 ps on the tree). Every
  other own check passed, and each failed on its bad input.

Causes and fixes
----------------

Die area
   The floorplan stage derived the outline again from each build's cell area after scan, at
   50% utilization. The header sample of each request slot added 716 flops after the freeze,
   so the die grew to 4,082.40 x 1,360.80 um. The outline is fixed at RTL freeze (the
   specification's die area and the plan), so the stage now sets the frozen die height of
   1,345.68 um, the 3:1 die follows, and the floorplan check fails where the die differs
   (seen to fail on the database of the run above: die height 1,360.80 um against 1,345.68).
   Utilization at scan replacement is now 0.511, which the check holds at most 0.55.

Fanout in the shift mode
   ``fanout37495`` drives the scan enable pins of nine flops and clock gates. Placement
   repair cloned the clock gate ``u_dispatch.u_request_gate`` (and one in the time unit),
   whose scan enable pin then joined that net. The functional SDC holds ``scan_en`` low, so
   the closure's repair, which ran with only ``test_mode`` free, did not see the net. The
   closure now counts fanout with both test controls free, antenna diodes aside as in
   sign-off, runs ``repair_design`` with both free, and counts again after timing repair.
   Its first version called ``sta::max_fanout_violation_count``, which crashed OpenSTA
   (signal 11 in ``CheckFanouts::check``); the count is now read from ``report_check_types``.

Clock leaf delays
   The tree's delay step compared each leaf's earliest register with the latest register
   clock pin of its clock, clock gates and macros included, and padded every net with an
   early register pin. A few late outliers then made nearly every leaf early, and pads in
   front of buffers that also fed subtrees stacked on the gate trees: 6,771 ``sg13g2_buf_4``,
   two or three on nearly every path and five on some, about 0.3 ns more mean insertion, and
   no less skew. The step now measures flop clock pins only, pads a flop that is more than
   0.5 ns ahead of the arrival that 99% of its clock's flops reach, in front of its leaf
   buffer only where every load of that leaf is such a flop, and otherwise in front of the
   early flops alone.

Clock skew: three attempts
   Measured on the placement estimate at the slow corner, from the same placed database of the
   run above (``clk_core`` flops and macro pins):

   .. list-table::
      :header-rows: 1
      :widths: 46 12 12 12 18

      * - delay step
        - min (ns)
        - mean (ns)
        - max (ns)
        - pads
      * - latest register pin, every register net (run above)
        - 3.081
        - 3.507
        - 4.003
        - 6,771
      * - 99th percentile of flops, flop pins only (the flow's)
        - 2.967
        - 3.206
        - 4.020
        - 80
      * - latest flop, flop pins only
        - 3.083
        - 3.567
        - 4.005
        - 8,102

   None of the three reaches 0.75 ns, since the latest flops lie beyond the early ones'
   reach: ``g_port[0].u_builder.c_data`` at the die's north-east corner hangs on the tree of
   the builder's capture gate through four 350 um repeaters, and ``u_time.tod_nsec`` on the
   south edge on a leaf 26 buffers deep. Padding the early flops toward them costs 0.3 ns of
   mean insertion everywhere for 0.1 ns of skew, so the flow keeps the second row, which has
   the lowest insertion. The next attempt is at those branches (placing the capture gate's
   registers with the gate, or a tap of their own), not at the pads.

Run of this pass
----------------

``make signoff THREADS=12 RECORD=1`` on a fresh clone of commit ``66842f2`` with an empty
build folder started at 16:00. Its closure crashed in OpenSTA (the fanout count above) 86
minutes in, after detailed routing. Commit ``6ff9a2d`` changes ``flow/closure.tcl`` and the
ECO's and hand-off's files, none of them an input of an earlier stage; ``git pull`` in the same
clone and ``make signoff THREADS=12 RECORD=1`` again redid the extraction and every stage from
the closure on, and reused the earlier stages, whose input hashes were unchanged. Twelve
threads rather than eight: at eight the run of ``57068cb`` took 5 hours 23 minutes. Detailed
routing took 51 minutes, the closure's routing 20, the antenna stage's one round 16, and the
sign-off run 33 with the project's checks beside it.

Sign-off of the base: **SIGNOFF PASS tsr**, 29 checks passed, none failed or pending. The
project's own checks: floorplan, TopMetal2, scan shift, four-state simulation and each failing
case pass; the layout check passes at the typical and fast corners and fails the clock skew
at the slow corner (below), which keeps ``make signoff`` from passing.

.. list-table::
   :header-rows: 1
   :widths: 24 13 13 13 37

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - notes
   * - global placement
     - -0.119
     - -0.184
     -
     - ideal clocks
   * - placement
     - -0.197
     - -0.354
     -
     - cell area 1.650 mm\ :sup:`2`; utilization 0.511 at scan replacement
   * - clock tree
     - +0.046
     - 0.000
     - +0.030
     - 42 split buffers, 33 leaf buffers moved, 75 repeaters, 21 drivers made
       ``sg13g2_buf_16``, 32 pads; 757 hold buffers, 68 in the shift mode; cell area
       1.823 mm\ :sup:`2`
   * - global route
     - -0.148
     - -0.360
     -
     - 0 overflow (Metal3 50%, Metal2 51%); cell area 1.848 mm\ :sup:`2`
   * - detailed route
     -
     -
     -
     - 53 antenna nets, 2 after one round of diodes
   * - closure, first round
     - +0.268
     - 0.000
     - -0.051
     - before, on extracted wires; 2 scan enable buffers over fanout 8 with the test
       controls free, 4 slew and 2 load misses; 172 cells added, moved or resized, 285 nets
       routed again, 8 antenna nets after
   * - closure, second round
     - +0.186
     - 0.000
     - 0.000 or more
     - nothing to repair on the fresh extraction
   * - antenna stage
     -
     -
     -
     - 8 antenna nets, none after one round
   * - sign-off, slow corner
     - +0.178
     - 0.000
     - +0.094
     - ``u_dispatch.ex_pslot`` to ``u_cmac.active_sub[16]``; worst load 276.9 fF
   * - sign-off, typical corner
     - +2.264
     - 0.000
     - +0.062
     - clock-pin slew 100.0 ps
   * - sign-off, fast corner
     - +3.103
     - 0.000
     - +0.023
     - ``mac0_rx_tvalid`` to ``g_port[0].u_parser.beat_valid``

Other sign-off figures: shift mode setup +4.135 ns (slow) and hold as in the functional mode;
port skew 0.353 ns at the slow corner (at most 0.5); power 55.3 mW in the bench workload (clock
21.3 mW); static IR drop 0.062%; die 4,037.04 x 1,345.68 um (5,432,564 um\ :sup:`2`); 97,342
placed cells; 8.03 m of wire; coverage 98.5% of lines and 97.8% of branches; mutants 29 of 30
and 19 of 20.

The layout check's clock budget on the sign-off run's parasitics (``clk_core`` flops, min /
mean / max):

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 16 18

   * - corner
     - arrival (ns)
     - skew (ns)
     - to macros (ns)
     - result
   * - slow
     - 2.507 / 2.878 / 3.484
     - 0.977
     - 0.772
     - fails 0.75
   * - typical
     - 1.577 / 1.816 / 2.182
     - 0.605
     - 0.465
     - passes
   * - fast
     - 1.058 / 1.225 / 1.463
     - 0.405
     - 0.287
     - passes

The mean insertion at the slow corner fell from 3.236 to 2.878 ns against the run of
``57068cb``, and the tree from 11,716 to 5,030 buffers, inverters and gates. All but 17 of
the 13,473 ``clk_core`` flop and macro clock pins arrive by 3.25 ns; those 17 are ``g_port[0].u_builder.c_data``
(north-east corner, four repeaters below the capture gate's tree) and ``u_key_bank.mem_*`` (by
the west key macros, 24 buffers deep). The earliest are ``u_dispatch.times_transmit`` at
2.507 ns on the times gate's tree.

ECO revision
------------

The change list (flow/tsr/eco.tcl) now carries the signed KoD. Each request slot's header
sample is read by the parser, for the header that the engine signs, and by the builder, for the
header that is sent, and a request over the limit reaches both only as a KoD. So the override
acts at the sample registers' outputs: each of the 42 bits of leap, stratum and reference ID
of each slot gets one gate beside its register that takes every load but the scan link, forced
while that slot's own over-limit flag is set. The flag of each slot reaches its 42 gates through
a buffer of its own, which the stage gives a tree. The plain-NTP decision of the last trial
became ``nor(rec_ptp, buf_over_half)`` per slot, and the builder's ``w1_kod`` flop is gone.
A trial of this list on the database of the run of ``57068cb`` (3 threads, 90 minutes) added
254 instances, moved none, and passed sign-off's ``equiv``, ``rtl``, ``frozen`` and ``slack``
(setup +0.187 ns, hold +0.008 ns); its ``electrical`` failed only on that base's fanout miss.

In the recorded make, the ECO stage on the base's final database:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - group
     - instances
     - content
   * - flags
     - 42
     - the occupancy flag ``buf_over_half`` of each builder (a new flop on an existing clock
       leaf and in a scan chain) and its more-than-four compare of the eight taken flags
   * - decision
     - 8
     - per request slot, the KoD condition and the override of the over-limit flag at
       dispatch's loads
   * - header
     - 172
     - 168 overrides at the 42 KoD bits of four header samples, and four flag buffers
   * - identity
     - 7
     - ``ID`` reads ``0x54535202``
   * - buffers
     - 24
     - trees of new signals with more loads than the fanout limit (each flag buffer drives 42
       gates) and trunk buffers of far new flops
   * - total
     - 253
     - 0 existing cells moved, removed or resized; 468 nets with changed pins and 855 nets over
       new cells routed again, 0 routing violations, 0 antenna diodes; 23 minutes

Sign-off of the revision (``signoff run signoff/tsr_eco.toml`` from ``make eco-signoff``):
**SIGNOFF PASS tsr_eco**, 30 checks passed. ``eco_instances`` 253 of at most 300; ``frozen``
found no change to placement, clock tree, ports, pins, pin order, outline or TopMetal1 beyond
the two new flops; ``equiv`` passes against the patched RTL's synthesis and ``rtl`` against
the patched RTL. Setup +0.177 ns (slow), hold +0.019 ns (fast, ``mac0_rx_tvalid`` to
``g_port[0].u_parser.beat_valid``, as in the base's +0.023), worst load 276.9 fF, clock-pin
slew 100.0 ps, power 55.3 mW. The grid check found all 112,251 supply shapes as in the base
and failed on its moved strap, and the scan shift through all eight chains (1,924 flops in the
longest) passes. The four-state simulation of the revision's netlist failed on the ID
register's value (below).


Release
-------

``signoff run --release`` on each revision's recorded database: **SIGNOFF PASS tsr** (30
checks, ``record`` against runs/signoff.csv included; from a clone of commit ``32deaae`` with
``-D flow`` on the recorded build, 29 minutes) and **SIGNOFF PASS tsr_eco** (31 checks; in the
recorded clone at commit ``7ef91f5``, 24 minutes).

What failed or was not run
--------------------------

- ``make signoff`` exited with an error for two reasons: the layout check's clock skew at the
  slow corner (0.977 ns against 0.75, in signoff/pending with its cause and three attempts),
  and the ECO revision's four-state simulation, whose bench expected the base's ID register
  value. The bench now takes each revision's ID (commit ``7ef91f5``); ``make xsim`` with the
  revision's ID then passed on the recorded ECO netlist, in the same build, by hand after the
  make. The change touches only the project's simulation bench; the revision's release run
  came after it.
- The run is one make in two invocations on one clone (the closure crash above). The
  extraction ran in both, on the same inputs; every other stage ran once.
- The project's layout check (clock budget, geometry) is not part of ``make eco-signoff`` and
  was not run on the ECO revision.
- The three delay-step trials were judged on the placement estimate after the clock tree stage,
  not routed; the flow's choice was then measured on the routed run above.
- The ECO trial on the database of the run of ``57068cb`` ran only sign-off's ``equiv``,
  ``rtl``, ``frozen``, ``slack``, ``electrical``, ``clocks`` and ``goals``.
- Sign-off itself leaves out the kit's extra DRC rules (a design of over 10,000 cells) and
  density, checks the SRAM macros as black boxes in LVS and DRC, and computes power without
  glitches; its notes in each run say so.
- ``make handoff THREADS=8`` ran after the make on the same build and wrote the views of both
  revisions in 9 minutes (GDS, LEF, Liberty at the slow, typical and fast corners each in a
  session of its own, netlist, SPEF for each corner with ``*C_UNIT`` 1.12, 1 and 0.88 pF, SDC
  for each mode, pin list). The Liberty views were not timed against sign-off's figures in
  this pass; the views are not committed.
