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

Both revisions are signed off in the recorded run, one `make signoff THREADS=12 RECORD=1` on a
fresh clone of commit `4b54c26` with an empty build folder (runs/route_fifth.rst,
runs/signoff.csv): **SIGNOFF PASS tsr** (29 checks passed, none failed or pending) and
**SIGNOFF PASS tsr_eco** (30 checks passed), and every project check passes, the layout check's
clock budget at every corner included. signoff/pending is empty.

The ECO revision answers over-limit NTP clients with a RATE kiss-of-death (signed for
authenticated clients). Its change list (flow/tsr/eco.tcl), applied to the base's routed
database, added 253 instances by sign-off's count (254 with one antenna diode from the flow's
antenna repair) and moved none (flags 42, decision 8, header overrides 172, identity 7, buffers
24), against at most 300; `equiv` and `rtl` pass against the patched RTL and its synthesis, and
`frozen` finds no change to placement, clock tree, ports, pins, pin order, outline or TopMetal1
beyond the two new flops. Its grid check, scan shift, four-state simulation and layout check
pass.

Release 1.1 is both revisions of this run. `signoff run --release` passes for each on its
recorded database: **SIGNOFF PASS tsr** (30 checks, `record` included, from a clone of commit
`f913e8b`) and **SIGNOFF PASS tsr_eco** (31 checks, in the recorded clone at commit
`0fbd42f`). Release 1.0 (commit `c2df518`) was the previous pass's run.

Every figure below is from the recorded run.

| target | specification | base | ECO revision | run |
|---|---|---|---|---|
| core clock, setup | 7.518 ns, slow corner, 5% OCV | +0.111 ns (slow), +2.280 (typical), +3.127 (fast) | +0.101 ns (slow), +2.283 (typical), +3.128 (fast) | sign-off `slack` |
| core clock, hold | no violation at any corner | +0.020 ns (fast), +0.062 (typical), +0.102 (slow) | +0.020 ns (fast), +0.061 (typical), +0.100 (slow) | sign-off `slack` |
| recovery and removal | met in both modes | met | met | sign-off `slack` |
| shift mode | 20 MHz, both clocks | setup +4.138 ns (slow); hold as above | setup +4.138 ns (slow); hold as above | sign-off `slack` |
| fabric clock | 10.0 ns | met in both modes at every corner | met in both modes at every corner | sign-off `slack` |
| cells | about 30,000 (estimate) | planned 66,535 logic cells (first synthesis, doc/plan.rst); measured 71,082 logic cells, 76,856 synthesized, 97,260 placed | 71,022 logic cells, 76,760 synthesized, 97,514 placed | sign-off `size`, `placement` |
| answered at full authenticated rate, both ports | 100% | 100% | 100% (revision bench) | bench `+test=workload` |
| authenticated exchange latency | at most 81 cycles | 78 cycles | 78 cycles | bench `+test=latency` |
| outline | die 4,037.04 x 1,345.68 um (5,432,000 to 5,433,000 um2) | 5,432,564 um2; core 3,976.32 x 1,285.20 um, 58.4% utilization | the base's | sign-off `goals`, `placement` |
| ECO size | at most 300 instances added or moved | | 253 added (254 with one antenna diode), 0 moved; placement, clock tree, ports, pins, pin order, outline and TopMetal1 frozen; grid shapes as the base | sign-off `goals`, `frozen` |
| clock tree | plan's budget: mean insertion 3.5 ns, skew 0.75 ns at every corner | among `clk_core` flops, mean / skew: slow 2.874 / 0.579 ns, typical 1.816 / 0.365, fast 1.227 / 0.251; to macro clock pins 0.428 ns (slow); sign-off latency 2.737 ns | slow 2.875 / 0.579 ns, typical 1.816 / 0.364, fast 1.228 / 0.250; to macro clock pins 0.428 ns (slow), from the layout check on the revision; sign-off latency 2.738 ns; the two new flops on existing leaves (`frozen`) | `make check-layout`, sign-off `clocks` |
| clock-pin slew | 150 ps at typical | 95.9 ps (worst of 13,810 clock pins); 113 ps on the tree (project check) | 95.9 ps | sign-off `clocks`, `make check-layout` |
| port skew | 500 ps with macros | 224 ps | 226 ps | sign-off `clocks` |
| slew, load, fanout | Liberty and SDC limits | met; worst load 271.6 fF at the slow corner (300) | met; worst load 271.6 fF | sign-off `electrical` |
| port buffers | a buffer at each switching port | every one | every one | sign-off `electrical` |
| static IR drop | 3% per rail | 0.062% (0.74 mV) | 0.062% | sign-off `ir` |
| power | | 55.2 mW in the bench workload (clock 21.2 mW) | 55.2 mW (clock 21.2 mW) | sign-off `power` |
| DRC, LVS, antenna, routing | clean | clean (kit's extra rules not run, as in a release of this size) | clean | sign-off `drc`, `lvs`, `antenna`, `routing` |
| equivalence | with synthesis and with the RTL | both pass | both pass, against the patched RTL and its synthesis | sign-off `equiv`, `rtl` |
| global route overflow | 0 | 0 | | runs/route_fifth.rst |
| coverage | 90% lines and branches | 98.5% lines, 97.8% branches | 98.5% lines, 97.8% branches (revision bench) | sign-off `coverage` |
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

The ECO revision's RTL change is a patch, eco/kod.patch, that make applies to a copy.

## Spare cells and release 1.2

The committed scripts now give the base 267 spare cells for the kiss-of-death (2 occupancy
flops under the revision's register names, 227 gates, 34 buffers, 4 antenna diodes and 109
ties; *Spare cells for the kiss-of-death* in doc/plan.rst), placed by flow/spares.tcl after
global placement. `make eco` makes the revision by rewiring them in metal and vias alone
(`ECO_MODE=metal`, the default), so that both revisions share the base layers;
`ECO_MODE=all` keeps the all-layer change list of release 1.1 on the same base. The figures in
the table above are release 1.1's, whose base had no spares. No recorded run of the base with
spares has been made yet, so release 1.2 is not signed off. A trial on the stage scripts of
commit `fe152cb` is recorded in runs/spares_trial.rst:

- The base with spares gives SIGNOFF PASS tsr, with thinner margins than release 1.1 (setup
  +0.019 ns at the slow corner, hold +0.010 ns at the fast corner), and every project check
  passes on it.
- The metal-only revision bound every gate of the change list to a spare, added no cell, and
  did not finish detailed routing: 71,466 violations after the first iteration and pins without
  access (DRT-1231) at the header sites, where each spare stands against its sample register
  with no free site beside it. The spares need room in the base before the next trial.
- The hand-off check (`make check-handoff`) was run on release 1.1's recorded build. The
  views that `make handoff` wrote there failed it (supply pins written as signal inputs, and
  setup arcs on the reset and 1PPS inputs that were 1.0 to 2.7 ns too generous). The views
  written again by the fixed script pass at every corner for both revisions (doc/integration.rst).

## Closed and open

Closed in this pass (runs/route_fifth.rst), against the recorded run of `66842f2` that ended
the last one (SIGNOFF PASS for both revisions, and the layout check's clock skew at the slow
corner, 0.977 ns among the `clk_core` flops and 0.772 ns to the macro clock pins, against the
plan's 0.75 ns):

- Clock skew at the slow corner: 0.579 ns among the flops and 0.428 ns to the macro clock pins
  (typical 0.365 / 0.280, fast 0.251 / 0.217). The tree stage had read the constraints before
  the tree, so its wire and delay steps measured ideal clocks, and its repeater step routed
  from unlegalized buffer places; it now legalizes first, propagates the clocks, and hangs
  late branches higher up their own trees. The pending row is gone.

Open and noticed, none of it a miss of a limit:

- Setup at the slow corner is +0.111 ns (+0.178 ns in the last pass; +0.101 ns in the ECO
  revision, on the same path to another bit). The worst path, `g_port[1].u_builder.w1_job` into
  its reply buffer's write data, spends 2.7 ns in nine buffers of `w1_job`'s repair tree (913
  loads behind 162 buffers, up to 10 levels) and has three stages with output slews over 0.5 ns
  (0.910 ns at an `sg13g2_nand4_1` on 49 fF); the next path, `u_host.req_word[3]` (+0.132 ns),
  has four, up to 1.311 ns. Trees planned by place were tried in the third pass and lost 2.3
  ns; upsizing those drivers in the closure and a tree that follows the critical loads are the
  next attempts.
- Hold at the fast corner is +0.020 ns in the base (`mac0_rx_tvalid` to
  `g_port[0].u_parser.beat_valid`) and +0.020 ns in the ECO revision on the same path, the
  smallest margin of the block.
- The flow's OpenSTA counts antenna diodes in a net's fanout, and sign-off does not (its
  note: diodes count as capacitance, not as fanout), so the flow's fanout repair can add a
  buffer that sign-off would not ask for.

What was run and what was not: the recorded `make signoff` (flow, each revision's whole
sign-off run, every own check, the layout check on both revisions, the ECO grid check and the
pin order of both revisions), then `signoff run --release` for each revision on the same build.
`make prove-predictor-mutant` passed (k-induction, 5 minutes 18 seconds) and `make
prove-predictor-mutant-bad` failed at step 2, as it must, on this pass's RTL. The picture is
from `make image`'s two commands on a copy of the recorded database, run by hand beside the
make. `make handoff THREADS=8` then wrote the views of both revisions from the recorded build
(not committed; their Liberty views were not timed against sign-off in this pass).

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
runs/signoff.csv. The recorded `make signoff` on 12 threads took 4 hours 16 minutes in one
invocation: the base's flow to GDS 2 hours 23 minutes (detailed routing 58 minutes), its
sign-off run 27 minutes with the own checks beside it and the layout check about 13 more, the
ECO revision's synthesis and layout stage about 32 minutes, its sign-off run 27 minutes, and
its checks and the pin order 14; the base's release run shared the machine from the base's
sign-off on (runs/route_fifth.rst).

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
