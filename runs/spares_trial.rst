Spare cells and the metal-only revision
=======================================

The base of release 1.1 holds no spare cells, so its kiss-of-death revision adds 253 cells and
needs a new full mask set. This pass puts spare cells for exactly that change into the base
(*Spare cells for the kiss-of-death* in the plan) and makes the revision by rewiring them.
It is a trial on the stage scripts of commit ``fe152cb``, not a recorded run.

Spare stage
-----------

``flow/spares.tcl`` runs after global placement. On the trial's global placement, which equals
release 1.1's (same figures in every line of the stage log), it placed::

    spares: 267 cells and 109 ties, 4080.6 um2

that is 2 occupancy flops, 227 gates, 34 buffers and 4 diodes, with 109 ``sg13g2_tielo``.
Stitching put both flops into ``clk_core`` chains, which now hold 13,458 flops in seven chains
of 1,922 or 1,923, and placement, the clock tree and routing treated the spares as any other
cells.

Base with spares
----------------

``make final THREADS=8`` on a copy of the checkout with an empty flow folder but release 1.1's
stage outputs up to the floorplan, then ``signoff run signoff/tsr.toml`` on its final
database: **SIGNOFF PASS tsr** (29 checks). The first attempt ran at 9 threads and stopped in
global placement for 35 minutes with the main thread yielding in the delay calculator
(``sta::GraphDelayCalc::findDelays``) and every worker idle. It was stopped, and the rerun at
8 threads took 6 minutes for the stage, as the recorded run did at 12.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.1 (recorded run)
     - with spares (this trial)
     - source
   * - placement WNS / design area
     - -0.197 ns / 2,785,646 um\ :sup:`2`
     - -0.197 ns / 2,789,726 um\ :sup:`2`
     - place stage
   * - clock tree WNS / hold buffers
     - +0.035 ns / 733
     - +0.035 ns / 721
     - cts stage
   * - global route WNS / usage / overflow
     - -0.001 ns / 34.99% / 0
     - -0.004 ns / 35.01% / 0
     - groute stage (Metal2 51.34%, Metal3 50.07%)
   * - detailed route wire length
     - 8,027,624 um
     - 8,033,544 um
     - droute stage
   * - closure, before the first and second round
     - +0.112 / +0.113 ns
     - +0.109 / +0.024 ns
     - closure stage
   * - setup, slow / typical / fast
     - +0.111 / +2.280 / +3.127 ns
     - +0.019 / +2.277 / +3.134 ns
     - sign-off ``slack``
   * - hold, fast / typical / slow
     - +0.020 / +0.062 / +0.102 ns
     - +0.010 / +0.042 / +0.109 ns
     - sign-off ``slack``
   * - worst load, slow
     - 271.6 fF
     - 274.4 fF
     - sign-off ``electrical``
   * - clock-pin slew, typical / port skew, slow
     - 95.9 ps / 224 ps
     - 98.7 ps / 305 ps
     - sign-off ``clocks``
   * - placed cells / cell area
     - 97,260 / 1,848,269 um\ :sup:`2`
     - 97,644 / 1,852,687 um\ :sup:`2`
     - final area report
   * - utilization of the core
     - 58.40%
     - 58.48%
     - cells and macros over 5,110,400 um\ :sup:`2`
   * - power
     - 55.2 mW
     - 55.3 mW
     - sign-off ``power``

The worst setup path moved to ``u_dispatch.ex_pslot`` to ``u_cmac.active_sub[16]``. The
closure's first round met it with +0.109 ns, but its re-extraction after rerouting 192 nets
read +0.024 ns, and the second round repairs only below zero. The fast-corner hold minimum is a
scan link (``g_port[1].u_parser.beat_data[0]`` to ``lim_req_ip[25]/SCD``, +0.010 ns). Both
margins are positive but thinner than release 1.1's.

The project's own checks on this base pass after one fix to the layout check (floorplan,
TopMetal2, scan shift through the longer chains, four-state simulation, the layout check's clock
budget at every corner in both modes, and each failing case). The layout check's new count of spare flops first took every flop with its D on
any tie for a spare, and so failed on two constant bits of the time predictor that synthesis
tied (``u_time.u_predict.adj_b[16]`` and ``[17]``, below a clock gate). It now counts only flops
on the spare stage's own ties, and passes on this base::

    spare_flops    PASS   on free-running trees: clk_core 2; 0 below a gate or driver

Its failing case, which moves a spare flop onto a clock gate's output, fails as it must::

    spare_flops    FAIL   on free-running trees: clk_core 1; 1 below a gate or driver:
    g_port\[1\].u_builder.buf_over_half$_DFF_PN0_ behind
    g_port\[0\].u_builder.g_job\[0\].u_command_gate.u_cell (sg13g2_slgcp_1)

Metal-only revision
-------------------

``make eco`` (``ECO_MODE=metal``, 6 threads) on the trial's base. The change list and the
binding of its gates to spares ran as planned::

    eco: change list read, 227 cells, 0 registers, in 13 s
    eco: 4 driver buffers on long nets
    eco: 256 spares taken, at most 157.0 um, on average 28.7 um, from their gates' places
    eco: flags: 40 spares used
    eco: decision: 8 spares used
    eco: header: 172 spares used
    eco: identity: 7 spares used
    eco: buffers: 29 spares used
    eco: 0 instances added, 0 moved and 0 removed before routing
    eco: 574 nets with changed pins routed again
    eco: worst setup slack through new cells on global routes: 2.647 ns
    eco: worst hold slack through new cells on global routes: 0.238 ns

Both occupancy flops were taken from the base by name, the four driver buffers fired now that
the rule counts the header's flag buffer, and one of the two trunk spares was used (the other
port's loads lay within 150 um of its flop). Of the margins, the second decision gate of each
slot, one trunk buffer and the four diodes were left unused at this point.

Detailed routing did not converge. Its first attempt stopped with::

    [ERROR DRT-1231] Pin g_port\[0\].u_parser.slot_rec\[1106\]$_DFF_P_/SCD does not have access point

a scan input of a header sample register beside its spare. The stage now takes out the wires of
such a pin's net and of the nets over its cell and routes again (commit ``defeb01``). The
second attempt met the same fault at ``g_port[1].u_parser.slot_rec[1107]``, and its first
iteration ended with 71,466 violations, against 3,479 at the same point of release 1.1's
all-layer revision. The router's markers lie at the header sites, on the sample registers'
nets, the new override nets and the tie nets beside them. A third attempt met the same fault at
``g_port[1].u_parser.slot_rec[1109]``, and the stage was stopped there.

The cause is the spares' placement. Each header spare stands against its sample register,
packed by detailed placement with no free site on either side, and 42 registers of a slot
change their output nets at once. Release 1.1's all-layer list met the same fault and keeps
one free site on each side of every new gate for that reason. The spares need the same room
in the base, kept through every later legalization, before the next trial.

All-layer revision on the same base
-----------------------------------

``make eco ECO_MODE=all`` (4 threads) on the same base placed new gates as release 1.1 did,
with the occupancy flops taken from the base::

    eco: mode all
    eco: change list read, 227 cells, 0 registers, in 10 s
    eco: 4 driver buffers on long nets
    eco: new cells legalized at most 31.0 um, on average 10.2 um, from their places
    eco: 256 instances added, 0 moved and 0 removed before routing
    eco: 467 nets with changed pins routed again

Its first routing iteration ended with 3,325 violations, against 3,479 in release 1.1's
revision and 71,466 in the metal-only one on the same base, so the base routes an ECO normally
where the new gates have room. It finished detailed routing with 0 violations and 2 nets over
the antenna ratio before its first antenna round, which was still running when this record was
written; its sign-off was not run.

What was not run
----------------

- The revision's sign-off, its grid, scan and four-state checks and its layout check, since its
  routing did not finish. ``frozen`` with ``base_layers``, the goals of zero added and moved
  cells, and the proof of the occupancy flops in ``equiv`` and ``rtl`` are therefore untried.
- ``make handoff`` and ``make check-handoff`` on this trial (the check was run on release 1.1's
  recorded build, as *Integration notes* give).
- Release 1.2's recorded run.

The metal-only revision's stage log was overwritten by a rerun that the trial's make chain
started after the stage had been stopped. The lines quoted above were read from it while the
stage ran.
