Fifth routed pass
=================

The pass after *Fourth routed pass*, whose recorded make ended with SIGNOFF PASS for both
revisions and one own check failing: the layout check's clock skew at the slow corner, 0.977 ns
among the ``clk_core`` flops and 0.772 ns from flops to macro clock pins, against the plan's
0.75 ns. This pass finds its causes in the clock tree stage, fixes them there (commit
``bddb94a``), and runs one ``make signoff THREADS=12 RECORD=1`` on a fresh clone with an empty
build folder, for the base and, in the same make, the ECO revision (*Run of this pass* below).

Causes
------

Read on the routed database of the fourth pass with sign-off's slow-corner parasitics, clock
path by clock path, and then on the placed database of that run, from which every trial below
started.

Ideal clocks in the tree stage
   The stage read the constraints before the tree, so the clocks stayed ideal until the end
   of the stage, where the constraints are read again with the tree built. The steps in
   between measure the tree: the driver upsizing reads slews, the delay step reads arrivals.
   With ideal clocks a session reports other arrivals at the clock pins than the tree's: on
   that placement, ``report_clock_latency`` gave 0.658 to 2.470 ns (``u_dispatch.times_t2`` to
   ``u_key_bank.mem_enable[1]``) with the clocks ideal and 1.128 to 3.655 ns propagated, and
   ``u_key_bank.mem_read[0]`` read 2.470 and 3.549 ns. So the delay step had padded against
   other figures than the tree's, which is why three variants of it moved the skew so little
   in the fourth pass.

Port 0's capture clock routed out of its channel
   The flops of ``g_port[0].u_builder.c_data`` were the latest of the tree (3.484 ns). Their
   gated clock's tap and the flops stand in the BUF channel, between the two ports' buffer
   macros, but the repeater step routed the wire out to the channel's mouth and back, through
   four 350 um repeaters: it measured from the tree builder's own buffer places, before
   legalization, some of which lie inside macros.

Branches far from any tap
   The key bank's memory controls (``u_key_bank.mem_*``, by the key macros in both wings) and
   the time counter's ``tod`` registers and PPS synchronizer on the south edge hang on the
   H-tree's nearest tap through repeaters: 24 buffers deep for ``mem_write[1]`` (3.427 ns),
   two repeaters on a 471 um wire for ``tod_nsec`` (3.248 ns), against a mean of 2.878 ns.
   Pads cannot reach them, since the delay step only makes early flops later.

Fixes
-----

In ``flow/cts.tcl`` and ``flow/lib/flow.tcl``:

- The tree's buffers are legalized right after the builder, and the constraints are read
  with the tree built, so that the clocks are propagated, before the wire steps. The port
  budgets are still set from the finished tree at the end of the stage.
- A new step after the repeaters hangs each late branch higher up its own tree: a branch with
  a flop more than 0.22 ns behind its clock's median moves its head, the first buffer of the
  chain that serves only that branch or only late flops, to the first net above its tap that
  a buffer drives, that has room under the fanout limit of 8 and that lies within 400 um, in up
  to three rounds. It steps over buffers only, never a clock gate, hangs nothing on a gate's
  own output, and leaves a branch in place when it reaches a macro clock pin or when its
  earliest flop would then lead the median by more than 0.22 ns.
- The delay step pads flops more than 0.45 ns ahead of their clock's 99th percentile (0.5
  before), now on the tree's own arrivals.

Trials
------

Each ran the whole clock tree stage (8 threads, about 6 minutes; the last row 3 threads) from
the placed database of the fourth pass's recorded run, and was measured by the layout check's
clock session (the slow corner alone, propagated clocks, estimated wires), ``clk_core``
flops and macro clock pins:

.. list-table::
   :header-rows: 1
   :widths: 48 20 10 10 12

   * - tree stage
     - flops min / mean / max (ns)
     - skew (ns)
     - to macros (ns)
     - late branches moved
   * - the fourth pass's (commit ``66842f2``)
     - 2.789 / 3.123 / 3.767
     - 0.977
     - 0.738
     -
   * - legal places first; a late branch moves one level up, ideal clocks
     - 2.783 / 3.120 / 3.562
     - 0.779
     - 0.533
     - 20
   * - several levels up, within 350 um; pads at 0.45 ns
     - 2.819 / 3.122 / 3.529
     - 0.710
     - 0.500
     - 18
   * - heads that serve only late flops, within 400 um
     - 2.819 / 3.122 / 3.487
     - 0.668
     - 0.459
     - 22
   * - propagated clocks, dummy loads passed over, nothing on a gate's output (commit
       ``bddb94a``)
     - 2.819 / 3.121 / 3.434
     - 0.615
     - 0.452
     - 13

The second to fourth rows still measured ideal-clock arrivals inside the stage, so their
thresholds were not the tree's. The step's search for heads was traced on a database saved
just before it, in sessions of their own, and showed two more
faults: the builder's dummy loads (``clkload*``, which drive nothing) counted as sinks that
are not late, so no chain head ever climbed past a shared repeater, and branches hung on a
clock gate's own output slowed the whole gated tree (``select_clk`` of port 0's builder). The
last row fixes both. Its stage ran whole, with the shift-mode hold repair and the mode check
after it (3 threads, 10 minutes): setup +0.035 ns at the end of the stage, as before.

Run of this pass
----------------

``make signoff THREADS=12 RECORD=1`` on a fresh clone with an empty build folder, twice. The
first, at commit ``bddb94a``, started at 21:51 and was lost with its machine while the ECO
revision's sign-off ran; its build went with it, so the make was run again, from an empty
build folder, on a fresh clone of commit ``4b54c26``, which differs from ``bddb94a`` only in
signoff/pending. Every figure below is from that second make, started at 01:33, one
invocation. At the same inputs and thread count its stages and sign-off gave the same figures
as the first make, as far as that one got (setup +0.111 ns, hold +0.020 ns, 733 hold buffers,
142 closure cells, 253 ECO instances). The base flow took 2 hours 23 minutes (to placement
14 minutes, clock tree with its shift-mode hold and mode check 9, global route 10, detailed
route 58, the closure's two rounds with their extractions 30, the antenna stage's two rounds
18, final and GDS 4), the base's sign-off run 27 minutes with the project's checks beside it,
and the layout check after it about 11 minutes.

The placed database equals the fourth pass's in every figure that the stages report (the same
inputs at the same thread count), and the clock tree stage gave the same counts as the last
trial above: 42 split buffers, 27 leaf buffers moved, 63 repeaters, 13 branches hung higher,
18 drivers made ``sg13g2_buf_16``, 51 pads.

Sign-off of the base: **SIGNOFF PASS tsr**, 29 checks passed, none failed or pending. The
project's own checks all pass, each failing case fails as it should, and the layout check
passes at every corner in both modes.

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
     - cell area 1.650 mm\ :sup:`2`, as in the fourth pass
   * - clock tree
     - +0.035
     - 0.000
     - +0.030
     - 733 hold buffers, 68 in the shift mode; cell area 1.822 mm\ :sup:`2` (1.823 in the
       fourth pass)
   * - global route
     - -0.001
     - -0.002
     -
     - 0 overflow (Metal2 51%, Metal3 50%); -0.148 ns in the fourth pass
   * - detailed route
     -
     -
     -
     - 0 violations; 1 antenna net after one round of diodes
   * - closure, first round
     - +0.112
     - 0.000
     - -0.035
     - before, on extracted wires; 2 scan enable buffers at fanout 9 with the test controls
       free, 1 load miss; 142 cells added, moved or resized, 260 nets routed again; hold
       +0.030 after; 7 antenna nets after
   * - closure, second round
     - +0.113
     - 0.000
     - 0.000 or more
     - nothing to repair on the fresh extraction
   * - antenna stage
     -
     -
     -
     - 7 antenna nets, none after two rounds
   * - sign-off, slow corner
     - +0.111
     - 0.000
     - +0.102
     - ``g_port[1].u_builder.w1_job`` to ``g_port[1].u_builder.u_buf.a_din[12]``; worst
       load 271.6 fF
   * - sign-off, typical corner
     - +2.280
     - 0.000
     - +0.062
     - clock-pin slew 95.9 ps
   * - sign-off, fast corner
     - +3.127
     - 0.000
     - +0.020
     - ``mac0_rx_tvalid`` to ``g_port[0].u_parser.beat_valid``

Other sign-off figures: shift mode setup +4.138 ns (slow) and hold as in the functional mode;
port skew 0.224 ns in the functional mode and 0.242 ns in the shift mode at the slow corner
(at most 0.5 and 1.5); sign-off's clock latency 2.737 ns and skew 0.552 ns; power 55.2 mW in
the bench workload (clock 21.2 mW); static IR drop 0.062%; die 4,037.04 x 1,345.68 um
(5,432,564 um\ :sup:`2`); 97,260 placed cells; 8.03 m of wire; coverage 98.5% of lines and
97.8% of branches; mutants 29 of 30 and 19 of 20.

The layout check's clock budget on the sign-off run's parasitics (``clk_core`` flops, min /
mean / max), beside the fourth pass's:

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 14 14 16

   * - corner
     - arrival (ns)
     - skew (ns)
     - to macros (ns)
     - fourth pass skew / to macros (ns)
     - result
   * - slow
     - 2.561 / 2.874 / 3.140
     - 0.579
     - 0.428
     - 0.977 / 0.772
     - passes 0.75
   * - typical
     - 1.615 / 1.816 / 1.979
     - 0.365
     - 0.280
     - 0.605 / 0.465
     - passes
   * - fast
     - 1.087 / 1.227 / 1.338
     - 0.251
     - 0.217
     - 0.405 / 0.287
     - passes

The mean insertion stays where it was (2.874 ns at the slow corner, 2.878 before). The
clock-pin slew at the typical corner on the tree is 113 ps (at ``clkbuf_0_clk_core/A``,
111 ps before), under the 150 ps limit. In the first make, on the detailed-routed database
with the flow's own slow extraction before the closure, the same check read 0.581 ns.

Setup at the slow corner is 67 ps less than in the fourth pass (+0.111 against +0.178 ns) and
still met. The worst path is now builder 1's ``w1_job`` into its reply buffer's write data, the
path that the recorded run of *Second routed pass* had at -0.357 ns; the fourth pass's worst,
``u_dispatch.ex_pslot`` to the engine, is no longer the worst. Read in sign-off's slow report:
the launch clock reaches ``w1_job`` at 2.864 ns through the trunk, seven of the tree builder's
``delaybuf`` balancing buffers and port 1's selection gate, the capture clock reaches
``u_buf.a_din[12]`` at 2.520 ns (both with the 5% derates) on the register tree, so the path
loses 0.344 ns to the clock. The flow's log counts the branches that the new step moved but
does not name them, so whether either clock path holds one was not traced. The data path takes
6.489 ns: 2.737 ns in nine buffers of ``w1_job``'s repair tree (913 loads behind 162 buffers,
up to 10 levels deep, where a tree of fanout 8 needs 4), and 0.827 ns in one ``sg13g2_nand4_1``
driving 49 fF with a 0.910 ns output slew. The third pass's aim of stage slews well under 0.5
ns on the worst paths is so not met here: of the 20 paths in the slow report, ``w1_job``'s has
three stages over 0.5 ns (0.630, 0.666, 0.910) and ``u_host.req_word[3]`` to
``u_host.rsp_data[7]`` (+0.132 ns) four (up to 1.311 ns, an inverting cell on 92 fF). Trees
planned by place on such nets were tried in the third pass and lost 2.3 ns (*Third routed
pass*); upsizing these drivers in the closure and a tree for ``w1_job`` that follows its
critical loads are the next attempts, not made in this pass. The flow's closure read +0.112 ns
on its own slow extraction, within 1 ps of sign-off.
ECO revision
------------

The same make then built the revision on the base's routed database (``make eco`` inside
``make signoff``): the change list of flow/tsr/eco.tcl added 253 instances and moved, removed
or resized none (flags 42, decision 8, header 172, identity 7, buffers 24, as in the fourth
pass), the two new flops went on existing leaves of the register tree
(``clknet_leaf_63_clk_core_regs`` and ``clknet_leaf_60_clk_core_regs``) and into scan chains 4
and 5, 468 nets with changed pins and 850 nets over new cells were routed again with 0
routing violations, and the antenna check after routing added one diode, so 254 instances
in all (against at most 300); 21 minutes. Through the new cells on global routes the stage
read +2.590 ns setup and +0.183 ns hold.

Sign-off of the revision (``signoff run signoff/tsr_eco.toml`` from ``make eco-signoff``):
**SIGNOFF PASS tsr_eco**, 30 checks passed, none failed or pending. ``eco_instances`` counts
253 of at most 300 (the diode is not among them); ``frozen`` finds no change to placement,
clock tree, ports, pins, pin order, outline or TopMetal1 beyond the two new flops; ``equiv``
passes against the patched RTL's synthesis and ``rtl`` against the patched RTL. Setup
+0.101 ns at the slow corner (``g_port[1].u_builder.w1_job`` to ``u_buf.a_din[21]``, the base's
worst path to another bit), +2.283 and +3.128 ns at the typical and fast corners; hold
+0.020 ns at the fast corner (``mac0_rx_tvalid`` to ``g_port[0].u_parser.beat_valid``, as in
the base), +0.061 and +0.100 ns at the others; shift-mode setup +4.138 ns; worst load
271.6 fF; clock-pin slew 95.9 ps; port skew 0.226 ns; power 55.2 mW (clock 21.2 mW); IR drop
0.062%; 97,514 placed cells; coverage 98.5% of lines and 97.8% of branches on the revision's
bench; mutants 29 of 30 and 19 of 20.

The revision's own checks in the same make: the grid check found all 112,251 supply shapes as
in the base and failed its moved strap; the scan shift through all eight chains (1,924 flops
in the longest) passes and finds no key material; the four-state run reads the revision's ID
``0x54535202`` and no unknown control output; the layout check passes at every corner in
both modes (slow: ``clk_core`` flops 2.562 / 2.875 / 3.141 ns, skew 0.579 ns, 0.428 ns to
the macro clock pins; typical 0.364 / 0.280; fast 0.250 / 0.217 ns); the pin order of both
revisions matches doc/pin_order.rst and the check fails its swapped pins.

``make signoff`` exited 0 at 05:48, 4 hours 16 minutes after it started.

Release
-------

``signoff run --release`` on each revision's recorded database: **SIGNOFF PASS tsr** (30
checks, ``record`` against runs/signoff.csv included; from a fresh clone of commit
``f913e8b``, which adds the base's recorded figures, with ``-D flow`` on the recorded build,
28 minutes, while the make went on with the revision) and **SIGNOFF PASS tsr_eco** (31
checks, ``record`` included; in the recorded clone brought to commit ``0fbd42f``, which adds
the revision's recorded figures, 31 minutes).

Proof of the surviving predictor mutant
---------------------------------------

``make prove-predictor-mutant`` on this pass's RTL: k-induction with ``smtbmc z3`` passed in
5 minutes 18 seconds (the mutant changes no output of the time predictor), and
``make prove-predictor-mutant-bad`` failed at step 2 on its three equality assertions, as it
must.

What failed or was not run
--------------------------

- Nothing failed in the recorded make, and signoff/pending is empty.
- The first make of this pass, at ``bddb94a``, was lost with its machine during the
  revision's sign-off run; its figures up to there equal the second make's, and none of them
  stands in the record on its own.
- The stage slews on the two worst setup paths are not all under 0.5 ns (above, *Run of this
  pass*); no limit is missed, but the setup margin at the slow corner is +0.111 ns in the
  base and +0.101 ns in the revision.
- Which clock branches the new hoisting step moved is not logged by name, so its effect on
  single paths was not traced.
- ``make handoff THREADS=8`` ran after the release runs on the recorded build and wrote the
  views of both revisions in 10 minutes (GDS, LEF, Liberty at the slow, typical and fast
  corners, netlist, SPEF for each corner, SDC for each mode, pin list). The Liberty views were
  not timed against sign-off's figures in this pass; the views are not committed.
- Sign-off itself leaves out the kit's extra DRC rules (a design of over 10,000 cells) and
  density, checks the SRAM macros as black boxes in LVS and DRC, and computes power without
  glitches; its notes in each run say so.
