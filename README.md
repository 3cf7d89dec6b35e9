# sempach-tsr

tsr is a two-port gigabit NTP and PTP time-server responder for IHP SG13G2 at 133 MHz. It parses
NTP client requests and PTP Delay_Req messages from two MAC streams, limits each client's
rate, verifies and signs authenticated NTP with AES-CMAC-128, and launches every reply in
exactly the clock cycle whose time it carries. A host programs it over AHB-Lite at 100 MHz. The
block is one flat hardened level with 14 SRAM macros. It ships in two revisions: the base
design and an ECO revision that answers over-limit NTP clients with a RATE kiss-of-death.

![Routed layout](runs/layout.png)

The picture is the routed base block without its power grid (`make image`'s commands on the
database of the recorded run, runs/route_fifth.rst): key macros in the south of both short
sides, the limiter table in the north-west, the two reply buffers in the north-east, logic in
the center, MAC pins on the north edge and host pins on the south edge.

## Targets and results

Seventh routed pass (runs/route_seventh.rst): the base of commit `418431b` with the hold stage of
commit `45b9b7b` is signed off, **SIGNOFF PASS tsr** (28 checks passed): setup +0.566 / +2.315 /
+3.159 ns (slow, typical, fast), hold +0.106 / +0.063 / +0.030 ns, 98,945 placed cells, 59.01%
utilization, 55.3 mW, worst load 284.9 fF. Not yet recorded for it: the all-layer ECO
revision's sign-off (running when the session ended), `make scan-sim` (one entry fails,
signoff/pending) and `test-xsim` (its case script was mended after the run). The table below is
still the sixth pass's, whose base and ECO revision (RTL of `ed5e75f`) both signed off; those
databases carry the latency fault that `418431b` mends.

The shipped revisions of the sixth pass were the base and the all-layer ECO revision (RTL and flow
of commit `ed5e75f`). The ECO revision answers over-limit NTP clients with a
RATE kiss-of-death (signed for authenticated clients). Its change list (flow/tsr/eco.tcl),
applied to the base's routed database, added 259 instances (flags 40, decision 9, header
overrides 172, identity 7, buffers 30, and one antenna diode) and moved none, against at most
300; it takes the base's two spare occupancy flops. The metal-only change scripts
(`make eco eco-signoff ECO_MODE=metal`, signoff/tsr_eco_metal.toml) stay in the tree outside
make signoff and CI; they last bound every cell on the trial base of commit `fe152cb` and stop at
binding on the bases since.

Every figure in the table is from the sixth pass's recorded run.

| target | specification | base | ECO revision | run |
|---|---|---|---|---|
| core clock, setup | 7.518 ns, slow corner, 5% OCV | +0.606 ns (slow), +2.269 (typical), +3.151 (fast) | +0.613 ns (slow), +2.269 (typical), +3.150 (fast) | sign-off `slack` |
| core clock, hold | no violation at any corner | +0.029 ns (fast), +0.081 (typical), +0.135 (slow) | +0.031 ns (fast), +0.082 (typical), +0.135 (slow) | sign-off `slack` |
| recovery and removal | met in both modes | met | met | sign-off `slack` |
| shift mode | 20 MHz, both clocks | setup +4.088 ns (slow); hold as above | setup +4.088 ns (slow); hold as above | sign-off `slack` |
| fabric clock | 10.0 ns | met in both modes at every corner | met in both modes at every corner | sign-off `slack` |
| cells | about 30,000 (estimate) | planned 66,535 logic cells (first synthesis, doc/plan.rst); measured 71,853 logic cells, 77,793 synthesized, 98,943 placed | 72,335 logic cells, 78,235 synthesized, 99,202 placed | sign-off `size`, `placement` |
| answered at full authenticated rate, both ports | 100% | 100% | 100% (revision bench) | bench `+test=workload` |
| authenticated exchange latency | at most 81 cycles | 78 cycles | 78 cycles | bench `+test=latency` |
| outline | die 4,037.04 x 1,345.68 um (5,432,000 to 5,433,000 um2) | 5,432,564 um2; core 3,976.32 x 1,285.20 um, 58.96% utilization | the base's | sign-off `goals`, `placement` |
| ECO size | at most 300 instances added or moved | | 259 added, 0 moved; placement, clock tree, ports, pins, pin order, outline and TopMetal1 unchanged; grid shapes as the base | sign-off `goals`, `frozen` |
| clock tree | plan's budget: mean insertion 3.5 ns, skew 0.75 ns at every corner | among `clk_core` flops, mean / skew: slow 2.751 / 0.694 ns, typical 1.727 / 0.432, fast 1.154 / 0.302; to macro clock pins 0.648 ns (slow); sign-off latency 2.620 ns | slow 2.751 / 0.694 ns, typical 1.727 / 0.432, fast 1.155 / 0.303; to macro clock pins 0.648 ns (slow), from the layout check on the revision; sign-off latency 2.620 ns; clock tree unchanged (`frozen`) | `make check-layout`, sign-off `clocks` |
| clock-pin slew | 150 ps at typical | 84.3 ps (worst of 14,004 clock pins); 108 ps on the tree (project check) | 84.3 ps | sign-off `clocks`, `make check-layout` |
| port skew | 500 ps with macros (1.5 ns in the shift mode) | 169 ps (functional mode), 345 ps (shift mode) | 169 ps (functional mode), 345 ps (shift mode) | sign-off `clocks` |
| slew, load, fanout | Liberty and SDC limits | met; worst load 294.9 fF at the slow corner (300) | met; worst load 294.9 fF | sign-off `electrical` |
| port buffers | a buffer at each switching port | every one | every one | sign-off `electrical` |
| static IR drop | 3% per rail | 0.048% (0.57 mV) | 0.048% | sign-off `ir` |
| power | | 54.6 mW in the bench workload (clock 20.6 mW) | 54.6 mW (clock 20.6 mW) | sign-off `power` |
| DRC, LVS, antenna, routing | clean | clean (kit's extra rules not run, as in a release of this size) | clean | sign-off `drc`, `lvs`, `antenna`, `routing` |
| equivalence | with synthesis and with the RTL | both pass | both pass, against the patched RTL and its synthesis | sign-off `equiv`, `rtl` |
| global route overflow | 0 | 0 | | *Sixth routed pass* |
| coverage | 90% lines and branches | 98.5% lines, 97.9% branches | 98.5% lines, 97.9% branches (revision bench) | sign-off `coverage` |
| mutants | caught | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |

## RTL freeze

The RTL was frozen at commit `b64c102` ("Engine: a pending key for each request slot"). The
changes after it each have a failing case as their reason:

- Commit `052e116` takes out register bits that synthesis removed or merged (constants,
  copies of other registers, one unread bit) and keeps two state encodings, so that the RTL
  and the netlist hold the same flops by name. Its reason was the sign-off `rtl` check
  (runs/route_second.rst).
- Commit `0274e4f` takes the signed and the sent NTP header from one sample of the header
  registers, held in each request slot, and makes a frame a request only if its limiter
  lookup started under the enables, with keys fetched whatever the enables. Its reasons are
  `+test=header` (on the frozen RTL, 192 of 204 authenticated replies carried a digest that
  did not cover the header sent while the host rewrote the header registers) and the review
  rows HS-2 and HS-3 in doc/design_review.rst (an enable rising mid-frame left a request that
  held its slot until a core reset). It adds 716 flops (13,808 in all).
- Commits `97341a9`, `36a9883` and `ed5e75f` mend four faults, each with a bench run or check
  that fails before the mend and passes after it, on both revisions:
  - An authenticated request with an unprovisioned key ID was counted in `DROP_BUSY` when no
    reply slot was free, because the busy drop did not wait for its key. It now does, as
    admission did (`+test=key_drop`).
  - A flush (a `LINK_SPEED` or `EGRESS_LAT` write) set the port's free time to the current
    cycle, so the next reply could start inside the wire time of the reply still on the
    wire. The builder now reports each reply sent, and a flush keeps the end of the last one's
    wire time (`+test=pending_writes`).
  - T2 and T3 of one reply could carry two `NTP_SEC_OFFSET` values when the host wrote it
    during the prediction. The offset is now loaded with the time reading
    (`+test=pending_writes`).
  - Test-mode entry cleared the key registers with a pulse from the `test_mode` pin to the first
    clock edge, of any width and timed in no mode. `test_mode` now passes a `tsr_sync` in each
    domain, the clear is one cycle from flops and timed in the functional mode (`make
    check-test-entry`), and no key commit starts once the core has seen test mode (design
    review RM-1, `make scan-sim` with a commit in flight). The integration notes ask for four
    edges of each clock between raising `test_mode` and the first shift.
- Commit `418431b` raises the reset values of `LAT_PLAIN` and `LAT_PTP` from 40 to 50. At 40 a
  PTP reply whose time reading came 12 cycles late (behind the other port's reading and two
  `TIME_ADDEND` writes) was dropped in `DROP_LAUNCH`. Every plain reply is complete before its
  launch from `LAT_PLAIN` 45 and every PTP reply from `LAT_PTP` 46, the worst case being a late
  reading while the digest of a flushed authenticated reply of the port is written
  (`+test=late_reading`, which fails at the old reset values; *Admission and launch* in
  doc/interface.rst).

The ECO revision's RTL change is a patch, eco/kod.patch, that make applies to a copy.

## Spare cells and release 1.2

The base carries 267 spare cells for the kiss-of-death (2 occupancy flops under the
revision's register names, 227 gates, 34 buffers, 4 antenna diodes, and ties; *Spare cells for
the kiss-of-death* in doc/plan.rst), placed by flow/spares.tcl after global placement, with one
free site on each side of every spare gate, buffer and diode through every legalization. The
recorded run above is the first recorded base with them. `make eco ECO_MODE=metal` makes the
revision by rewiring them in metal and vias alone, so that both revisions would share the base
layers, and `signoff/tsr_eco_metal.toml` signs it off with the base layers frozen and no cell
added or moved. That is release 1.2, and it is not signed off:

- On this run's base the change list read 228 cells and stopped at binding: "FLOW FAIL: eco:
  every spare sg13g2_or2_1 is taken before eco_decision_3". The mended dispatch also reads a
  slot's over-limit flag through an inverted net, whose override is an OR gate, and each
  decision site holds one `nor2_1` and two `nor2b_1` spares, which fitted release 1.1's netlist
  alone. The sites need spares of both polarities, and then a new base.
- On the trial base of commit `fe152cb` (no padding, release 1.1's RTL) it bound all 256 cells
  and detailed routing stopped at 71,466 violations after the first iteration, with pins
  without access (DRT-1231) where spares stood against their sample registers
  (runs/spares_trial.rst). The one-site padding is meant to give those pins access, and has
  not yet been routed in a metal-only revision.
- The hand-off check (`make check-handoff`) runs on both revisions in `make signoff`.

The shipped revision is the all-layer one (`ECO_MODE=all`, the default, which `make signoff`
builds). Its change list takes the spare occupancy flops and places its gates beside the
base's.

## Closed and open

Closed in this pass (*Sixth routed pass*):

- The four RTL faults above, each with a bench run or check that fails before the mend, on
  both revisions, and the documents that state the mended rules.
- Setup at the slow corner went from +0.111 ns (release 1.1) to +0.606 ns. The closure now
  strengthens weak stages on the worst paths before its setup repair (*Worst-path trials*):
  on this run's extraction it took the slow corner from -0.191 to +0.186 ns in its first round
  (32 of 123 weak stages) and to +0.611 ns in its second (9 of 28).
- The KoD revision that `make signoff` builds is the all-layer one, signed off by a
  configuration it can pass (`signoff/tsr_eco.toml`: at most 300 instances added or moved,
  placement, clock tree, pins and TopMetal1 frozen).

Open and noticed:

- The metal-only revision (release 1.2) is not built: on this base its change list stops at
  binding, since the mended dispatch also reads the over-limit flag through an inverted net,
  whose override is an OR gate, and the decision sites hold only NOR spares (signoff/pending). The spare
  plan needs spares of both polarities there, and a new base.
- The worst load is 294.9 fF on `u_host.lim_seed[1]` at the slow corner, against 300.
- Hold at the fast corner is +0.029 ns, on the scan link `u_host.g_port[1].u_ingress_lat.q[5]`
  to `u_host.clock_id_hi[2]`.
- After a flush whose last sent reply's wire time ended in the cycle before it, `F` is set to
  that end instead of `w`. No launch can tell the difference, since every later `E` lies after
  `w`.
- The flow's OpenSTA counts antenna diodes in a net's fanout, and sign-off does not, so the
  flow's fanout repair can add a buffer that sign-off would not ask for.

What was run and what was not: the flow of `ed5e75f`, then the recorded `make signoff` (each
revision's whole sign-off run, every own check, the layout check and test-mode entry check on
both revisions, the ECO grid check, the pin order of both revisions, the hand-off views of both
and their check), `make eco ECO_MODE=metal` on the same base, `make prove-predictor-mutant`
(passes by k-induction in 5 minutes 12 seconds, after its miter took in the new offset
register) and `make prove-predictor-mutant-bad` (fails at step 2, as it must). `signoff run
--release` was not run on this pass's databases. The picture is from `make image`'s two
commands on a copy of the recorded base database, run by hand beside the make.

The project's own checks, each seen to fail on its bad input:

| check | target | what it does |
|---|---|---|
| floorplan | `make check-floorplan`, `test-check-floorplan` | the outline frozen at RTL freeze, macros, channels, mouth density, pins, scan flops against the plan (the outline check was seen to fail on the database of the run of `57068cb`) |
| layout | `make check-layout`, `test-checks` | utilization, ECO mouth density, pin sides and order, macro orientation, spacing and keep-outs, routing layers, clock tree, and the clock budget (mean insertion, skew, typical clock-pin slew) at the slow, typical and fast corners in both modes on extracted wires |
| TopMetal2 | `make check-tm2`, `test-checks` | the kit's TM2.bR spacing on the GDS |
| scan shift | `make scan-sim`, `test-scan-sim` | flushes and loads all eight chains of the netlist, and unloads them after an authenticated exchange and after captures in test mode, finding no key material, for three entries into test mode: with the clocks stopped, while they run, and with a key commit in flight (design review DR-5, R2-5, RM-1) |
| test-mode entry | `make check-test-entry`, `test-check-test-entry` | every register load of both key clears is reached by a timed path from its domain's entry flops in the functional mode, with positive slack (synthesized netlist in CI; each routed revision at the slow and fast corners in `make signoff`), with a case that puts the core clear's gate on the `test_mode` pin |
| four-state | `make xsim`, `test-xsim` | Icarus on the routed netlist from unknown state: no control output unknown after reset, and the ID register reads the revision's value (seen to fail on the ECO netlist against the base's value in the recorded make) |
| pin order | `make check-pin-order`, `test-pin-order` | the pins of both revisions' final databases against doc/pin_order.rst, with a case that swaps two pins |
| ECO grid | `make check-eco-grid`, `test-eco-grid` | the revision's supply shapes against the base's, with a case that moves one Metal5 strap |
| hand-off views | `make check-handoff`, `test-check-handoff` | one revision's Liberty views against its flat timing on sign-off's parasitics at every corner, and its LEF against the final database, with cases that move one setup value and one pin |
| mutant proof | `make prove-predictor-mutant`, `prove-predictor-mutant-bad` | k-induction (smtbmc z3) that the surviving mutant of the time predictor changes no output; not in CI |

The bench's scoreboard accepts exactly the reply orders that doc/interface.rst allows, drops
for lack of request slots are provoked with legal traffic, and a `LINK_SPEED` write is swept
across the admission cycle. Two mutants survive. One (the time predictor's step-count constant
in the multiply flag) is proved to change no output by `make prove-predictor-mutant`, which
runs outside CI and takes the unit's clock gates as enables; a proof with the gate cells did
not finish. The other (control mutant 102 in dispatch) swaps the order of a port's two ready
requests, which the specification leaves free. The scan check runs zero-delay from the Liberty
functions with one seed, and the key macros are written while shifting, so a scan test loses
the stored keys (they are not exposed).

The block has one level, so flat timing across a hierarchy does not apply.

## Use

Tools: Yosys with read_slang, OpenROAD, KLayout, Verilator 5, Icarus Verilog, SymbiYosys with
Z3, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off and is required.

    make ci          # the test command: bench, flow to global placement, checks
    make final       # synthesis to GDS (build/flow/tsr/final.gds)
    make signoff     # both revisions: everything to GDS, the ECO on the routed base, each
                     # revision's whole sign-off run, the own checks, the pin order of both
    make handoff     # for each revision: GDS, LEF, Liberty (slow, typical, fast), netlist,
                     # SPEF for each corner, SDC for each mode, pin list
    make check-handoff  # one revision's views against its layout and sign-off's parasitics
    make image       # the layout picture in runs/
    make eco-synth   # the ECO revision's RTL: patched copy and its synthesis against the base
    make eco         # the ECO revision's layout: the change list on the base's routed database
    make eco-signoff # the ECO revision's sign-off run, grid check, scan shift, four-state run,
                     # layout check, test-mode entry check
    make eco eco-signoff ECO_MODE=metal
                     # the metal-only revision on the base's spare cells, in folders of its
                     # own, signed off by signoff/tsr_eco_metal.toml (not in make signoff)

`make ci` runs `signoff run signoff/tsr.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement (which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the floorplan check and its
failing case, `signoff run --early` on the placed database, and the test-mode entry check on
the synthesized netlist with its failing case. Build products go to build/; a
stage is redone when the content of its inputs changes. `make signoff RECORD=1` also renews
runs/signoff.csv. In the recorded run the flow to GDS took 3 hours 0 minutes on 11 threads
(detailed routing 73 minutes, the closure's two rounds 70), the base's sign-off run 27 minutes
with the own checks beside it, the all-layer revision's layout 53 minutes on 4 threads beside
the base's sign-off, and the revision's sign-off run about 27 minutes (*Sixth routed pass*).

## Layout of the repository

| path | contents |
|---|---|
| rtl/ | the RTL, one module per file; `tsr` is the top |
| model/ | the reference model used by the testbenches |
| tb/ | the top-level testbench, the scan shift bench and the four-state bench |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | the Tcl flow: stage scripts, library, block settings |
| eco/ | the ECO revision's RTL and bench patches |
| mk/ | make targets of the project's own checks, the ECO revision and the proof |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, pin order, review table |
| runs/ | table of runs, records of runs that decided something, sign-off figures |
| tests/cases/ | inputs for the checks' failing cases and the proof's miter |
