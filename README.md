# sempach-tsr

tsr is a two-port gigabit NTP and PTP time-server responder for IHP SG13G2 at 133 MHz. It parses
NTP client requests and PTP Delay_Req messages from two MAC streams, limits each client's
rate, verifies and signs authenticated NTP with AES-CMAC-128, and launches every reply in
exactly the clock cycle whose time it carries. A host programs it over AHB-Lite at 100 MHz. The
block is one flat hardened level with 14 SRAM macros. It ships in two revisions: the base
design and an ECO revision that answers over-limit NTP clients with a RATE kiss-of-death.

![Routed layout](runs/layout.png)

The picture is the routed base block without its power grid (`make image`'s commands on a copy
of the recorded run's base database, runs/route_seventh.rst): key macros in the south of both short
sides, the limiter table in the north-west, the two reply buffers in the north-east, logic in
the center, MAC pins on the north edge and host pins on the south edge.

## Targets and results

Both revisions ship from the seventh routed pass (runs/route_seventh.rst): the base laid out
from the RTL of commit `418431b` (flow through the antenna stage) with the hold stage and final
stage of commit `5616ec9`, and the all-layer KoD revision made on that base by `make eco`. Both
are signed off: **SIGNOFF PASS tsr** (28 checks) and **SIGNOFF PASS tsr_eco** (29
checks). No layer of the earlier passes' databases is reused.

The KoD revision answers over-limit NTP clients with a RATE kiss-of-death (signed for
authenticated clients). Its change list (flow/tsr/eco.tcl), applied to the base's routed
database, added 259 instances (flags 40, decision 9, header overrides 172, identity 7, buffers
30, and one antenna diode) and moved none, against at most 300; it takes the base's two spare
occupancy flops. The metal-only change scripts (`make eco eco-signoff ECO_MODE=metal`,
signoff/tsr_eco_metal.toml) stay in the tree outside make signoff and CI; they last bound every
cell on the trial base of commit `fe152cb` and stopped at binding on the sixth pass's base.

Every figure in the table is from the seventh pass's recorded runs (sign-off runs, and `make
check-layout` on each revision with its sign-off parasitics).

| target | specification | base | KoD revision | run |
|---|---|---|---|---|
| core clock, setup | 7.518 ns, slow corner, 5% OCV | +0.566 ns (slow), +2.315 (typical), +3.159 (fast) | +0.566 ns (slow), +2.315 (typical), +3.159 (fast) | sign-off `slack` |
| core clock, hold | no violation at any corner | +0.030 ns (fast), +0.063 (typical), +0.106 (slow) | +0.030 ns (fast), +0.063 (typical), +0.106 (slow) | sign-off `slack` |
| recovery and removal | met in both modes | met; worst removal +0.057 ns (shift mode, fast, `rst_fabric_n`) | met; worst removal +0.057 ns (shift mode, fast, `rst_fabric_n`) | sign-off `slack` |
| shift mode | 20 MHz, both clocks | setup +4.135 ns (slow); hold as above | setup +4.134 ns (slow); hold as above | sign-off `slack` |
| fabric clock | 10.0 ns | met in both modes at every corner | met in both modes at every corner | sign-off `slack` |
| cells | about 30,000 (estimate) | planned 66,535 logic cells (first synthesis, doc/plan.rst); measured 71,853 logic cells, 77,793 synthesized, 98,947 placed | 72,335 logic cells, 78,235 synthesized, 99,206 placed | sign-off `size`, `placement` |
| answered at full authenticated rate, both ports | 100% | 100% | 100% (revision bench) | bench `+test=workload` |
| authenticated exchange latency | at most 81 cycles | 78 cycles | 78 cycles | bench `+test=latency` |
| outline | die 4,037.04 x 1,345.68 um (5,432,000 to 5,433,000 um2) | 5,432,564 um2; core 3,976.32 x 1,285.20 um, 59.01% utilization | the base's; 59.07% utilization | sign-off `goals`, `placement` |
| ECO size | at most 300 instances added or moved | | 259 added by the change list (sign-off's count 258), 0 moved; placement, clock tree, ports, pins, pin order, outline and TopMetal1 unchanged; grid shapes as the base's | sign-off `goals`, `frozen` |
| clock tree | plan's budget: mean insertion 3.5 ns, skew 0.75 ns at every corner | among `clk_core` flops, mean / skew: slow 2.832 / 0.643 ns, typical 1.788 / 0.399, fast 1.207 / 0.270; to macro clock pins 0.526 ns (slow); sign-off latency 2.697 ns | slow 2.834 / 0.644 ns, typical 1.789 / 0.400, fast 1.207 / 0.269; to macro clock pins 0.527 ns (slow); sign-off latency 2.699 ns; clock tree unchanged (`frozen`) | `make check-layout`, sign-off `clocks` |
| clock-pin slew | 150 ps at typical | 86.7 ps (worst of 14,004 clock pins); 117 ps on the tree (project check) | 86.7 ps; 117 ps on the tree | sign-off `clocks`, `make check-layout` |
| port skew | 500 ps with macros (1.5 ns in the shift mode) | 163 ps (functional mode), 298 ps (shift mode) | 162 ps (functional mode), 299 ps (shift mode) | sign-off `clocks` |
| slew, load, fanout | Liberty and SDC limits | met; worst load 284.9 fF at the slow corner (300); every net under 80% of the cells' slew limit on the flow's extraction (hold stage's check) | met; worst load 285.0 fF at the slow corner | sign-off `electrical`, flow/hold.tcl |
| port buffers | a buffer at each switching port | every one | every one | sign-off `electrical` |
| static IR drop | 3% per rail | 0.054% (0.65 mV) | 0.054% | sign-off `ir` |
| power | | 55.3 mW in the bench workload (clock 21.2 mW) | 55.3 mW (clock 21.2 mW) | sign-off `power` |
| DRC, LVS, antenna, routing | clean | clean (kit's extra rules not run, as in a release of this size) | clean | sign-off `drc`, `lvs`, `antenna`, `routing` |
| equivalence | with synthesis and with the RTL | both pass | both pass, against the patched RTL and its synthesis | sign-off `equiv`, `rtl` |
| global route overflow | 0 | 0 | | *Seventh routed pass* |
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
free site on each side of every spare gate, buffer and diode through every legalization.
`make eco ECO_MODE=metal` makes the revision by rewiring them in metal and vias alone, so that both revisions would share the base
layers, and `signoff/tsr_eco_metal.toml` signs it off with the base layers frozen and no cell
added or moved. That is release 1.2, and it is not signed off:

- On the sixth pass's base (flow of commit `ed5e75f`) the change list read 228 cells and
  stopped at binding: "FLOW FAIL: eco: every spare sg13g2_or2_1 is taken before
  eco_decision_3". It has not been run on the seventh pass's base, whose spare plan is the
  same. The mended dispatch also reads a slot's over-limit flag through an inverted net, whose override is an OR gate, and each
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

Closed in this pass (*Seventh routed pass*):

- Replies lost at the reset latencies: `LAT_PLAIN` and `LAT_PTP` reset to 50 (commit
  `418431b`, above), with `+test=late_reading` failing at 40 and passing at 50 on both
  revisions, and both revisions laid out again from the mended RTL.
- Hold at the ports: with the slow and fast corners in one session, the flow's hold repair read
  a port budget's reference latency mixed between them and left input-port paths 0.035 ns short
  at sign-off. The hold stage (flow/hold.tcl) judges every corner and mode alone on the routed
  database and mends the misses with delay cells.
- Slew margin on the routed database: the KoD revision's rerouting took a clock gate's enable
  from 2.453 ns on the base to 2.643 ns, over the 2.507 ns limit. The hold stage now buffers
  every driver above 80% of the standard cells' slew limit, and its check sessions fail if one is
  left (`make test-hold-check` shows each of their limits fail on a bad input).
- `make scan-sim` failed one entry on a chance match of control flops with a round-key slice. It
  now runs every entry with a second key pair and counts a slice only where its bits differ.

Open and noticed:

- The metal-only revision (release 1.2) is not built: on the sixth pass's base its change list
  stopped at binding, since the mended dispatch also reads the over-limit flag through an
  inverted net, whose override is an OR gate, and the decision sites hold only NOR spares
  (signoff/pending). The spare plan needs spares of both polarities there, and a new base. It
  has not been run on this pass's base.
- The worst load is 284.9 fF on `u_host.lim_seed[30]` at the slow corner (285.0 fF on the
  KoD revision), against 300.
- Hold at the fast corner is +0.030 ns, on the scan link `g_port[0].u_parser.g_slot[0].t3[62]`
  to `u_host.root_delay[28]`, and removal in the shift mode +0.057 ns on `rst_fabric_n`.
- The KoD revision's layout has no hold stage of its own: its hold and slew are judged by its
  sign-off run alone.
- After a flush whose last sent reply's wire time ended in the cycle before it, `F` is set to
  that end instead of `w`. No launch can tell the difference, since every later `E` lies after
  `w`.
- The flow's OpenSTA counts antenna diodes in a net's fanout, and sign-off does not, so the
  flow's fanout repair can add a buffer that sign-off would not ask for.
- The SDCs give `test_mode` an input delay, which case analysis makes moot in both modes.

What was run and what was not: the flow of `418431b` to the antenna stage, then at `5616ec9` the
hold and final stages and `make signoff RECORD=1`, which signed off the base, ran every own check
of the base beside it (its scan check still with the script that matched control state; rerun by
hand at `dae6ce5`, where it passes) and laid out the KoD revision, whose sign-off run stopped on a
malformed pending row. The revision's sign-off, own checks, hand-off views of both revisions and
their checks and the pin order of both ran again at `cf54ee0` (the revision's sign-off run passed,
26 minutes on 8 threads, alone). The base's row of runs/signoff.csv is from a second `signoff run
--record` of the same base database (same figures) in a clone of `cf54ee0`. `signoff run
--release` on both revisions' databases, in the same clone at `bde3b0b`, passed: SIGNOFF PASS tsr
(29 checks, its record compared with runs/signoff.csv) and SIGNOFF PASS tsr_eco (30 checks). `make
prove-predictor-mutant` last ran at `22ae758` (it passes); the predictor and its miter have not
changed since. The picture is from `make image`'s two commands on a copy of the recorded base
database.

The project's own checks, each seen to fail on its bad input:

| check | target | what it does |
|---|---|---|
| floorplan | `make check-floorplan`, `test-check-floorplan` | the outline frozen at RTL freeze, macros, channels, mouth density, pins, scan flops against the plan (the outline check was seen to fail on the database of the run of `57068cb`) |
| layout | `make check-layout`, `test-checks` | utilization, ECO mouth density, pin sides and order, macro orientation, spacing and keep-outs, routing layers, clock tree, and the clock budget (mean insertion, skew, typical clock-pin slew) at the slow, typical and fast corners in both modes on extracted wires |
| TopMetal2 | `make check-tm2`, `test-checks` | the kit's TM2.bR spacing on the GDS |
| scan shift | `make scan-sim`, `test-scan-sim` | flushes and loads all eight chains of the netlist, and unloads them after an authenticated exchange and after captures in test mode, finding no key material, for three entries into test mode: with the clocks stopped, while they run, and with a key commit in flight; each entry runs with two key pairs, and a slice counts only where its bits differ between them (design review DR-5, R2-5, RM-1) |
| hold stage | `make hold` (check sessions), `test-hold-check` | each corner and mode alone on the routed database's extraction: no hold or removal slack below zero, no setup slack below zero, no driver above 80% of the cells' slew limit; cases: the unrepaired database (hold, and slew with hold allowed to -1 ns) and 1 ns more setup uncertainty |
| test-mode entry | `make check-test-entry`, `test-check-test-entry` | every register load of both key clears is reached by a timed path from its domain's entry flops in the functional mode, with positive slack (synthesized netlist in CI; each routed revision at the slow and fast corners in `make signoff`), with a case that puts the core clear's gate on the `test_mode` pin |
| four-state | `make xsim`, `test-xsim` | Icarus on the routed netlist from unknown state: no control output unknown after reset, and the ID register reads the revision's value (seen to fail on the ECO netlist against the base's value in the sixth pass's recorded make) |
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
runs/signoff.csv. In the seventh pass the flow took 3 hours 2 minutes to the antenna stage on
12 threads (detailed routing 65 minutes, the closure's two rounds 61), the hold stage 17 minutes
and the final stage 3; the base's sign-off run 22 minutes on 8 threads with the own checks
beside it; the revision's layout 38 minutes on 8 threads (change list 36, final stage 2) and its sign-off run 26 minutes
(*Seventh routed pass*). Each revision's sign-off run takes up to about 14 GB of memory; two
of them side by side (one started by hand) on this 47 GB machine had one killed for lack of
memory; `make signoff` runs them one after the other.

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
