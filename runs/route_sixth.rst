Sixth routed pass
=================

Release 1.1 (*Fifth routed pass*) signed off with four faults in its RTL, found after it: an
authenticated request with an unprovisioned key ID counted in ``DROP_BUSY`` when no reply slot
was free, a flush let the next reply start inside the wire time of the reply still on the
wire, T2 and T3 of one reply could carry two ``NTP_SEC_OFFSET`` values, and test-mode entry
cleared the key registers with an untimed pulse from the ``test_mode`` pin. This pass mends
the RTL, lays both revisions out again from it, and signs them off to the same limits. Its
base is also the first recorded base with the spare cells for the kiss-of-death, now with a
free site on each side of every spare gate, and the first recorded run of the closure's weak
stage step (*Worst-path trials*).

Mends
-----

Each has a bench run or project check that fails on the RTL of release 1.1 and passes on the
mended RTL, on the base and on the KoD revision:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - mend
     - seen to fail before the mend
   * - ``DROP_BUSY`` before the key
     - ``tsr_dispatch``: an authenticated request's busy drop waits for its key
     - ``+test=key_drop``: ``DROP_KEY rose by 1 and DROP_BUSY by 5, expected 4 ... and 2``
   * - flush forgets the wire
     - ``tsr_tx_builder`` reports each reply sent in ``L - 1``; ``tsr_dispatch`` keeps
       ``L + W`` of the port's last one and a flush sets ``F`` to it while it lies ahead
     - ``+test=pending_writes``: ``request 3 launched in cycle 1040, ... the launch must be in
       cycle 1084``
   * - two offsets
     - ``tsr_time_predict`` loads ``NTP_SEC_OFFSET`` with the time reading
     - ``+test=pending_writes``: ``T3 - T2 is -1 s instead of 0 s``
   * - untimed entry clear
     - ``tsr_test_ctrl``: ``test_mode`` through a ``tsr_sync``, the clear one cycle from
       flops; ``tsr_host`` takes no key commit once the core has seen test mode
     - ``make check-test-entry`` on the old module's netlist: source ``port test_mode``, the
       clear constant, 0 of 3,032 and 0 of 264 loads timed; ``make scan-sim`` on a netlist
       without the commit block: ``kw_data ... holds 97 slices of key 0 key``

The review of the mends (design review RM-1 to RM-3) found the commit race (RM-1), which the
commit block mends. It also held that an admission decided in a flush's own cycle should not
move ``F``. Commit ``36a9883`` made that change, and a probe that forced one flush during
``+test=frames`` showed it wrong: the admission decided in ``w`` is admitted in ``w + 1``, its
reply is not flushed, and without its wire time in ``F`` the next reply started 9.7 cycles
inside it. Commit ``ed5e75f`` restored the earlier priority. The bench's scoreboard now models
the new flush rule; the earlier ``+test=launch`` and ``+test=time`` misses on the mended RTL
were launches at exactly the end of the last reply's wire time, and nothing else.

Synthesis of the mended RTL gives 78,117 cells and 14,002 flops (release 1.1: 76,856 and
13,808): 158 flops for the wire ends, 32 for the held offset and 4 in the entry
synchronizers.

Run of this pass
----------------

The flow ran on a fresh clone of commit ``ed5e75f`` (``make final THREADS=11``, 3 hours 0
minutes from 23:58, an empty build folder). The clone was then brought to commit
``22ae758``, whose changes after ``ed5e75f`` touch no input of a flow stage (the bench, model,
documents, project checks and make fragments), so the stages' content stamps held and
``make signoff THREADS=8 RECORD=1`` reused them. During the revision's sign-off run the clone
was brought to ``86992c9``, the test-mode entry check's mend below, which the revision's checks
then used. Beside it, ``make eco`` (4 threads) built the
all-layer revision's layout while the base was signed off, and ``make eco ECO_MODE=metal`` (3
threads) tried the metal-only revision. The first try of the metal-only make stopped at once on
a stamp file that the three makes, started together, rewrote at the same time (``mv: cannot
stat 'build/flow/tsr/closure.stamp.new'``); every stamp was older than its database, so no
stage ran again, and the make was started again alone.

.. list-table::
   :header-rows: 1
   :widths: 24 13 13 13 37

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - notes
   * - global placement
     - +0.068
     - 0.000
     -
     - ideal clocks; cell area 1.615 mm\ :sup:`2`
   * - spares
     -
     -
     -
     - 267 cells and 113 ties, 4,110 um\ :sup:`2`; 265 spare gates padded by a site on each side
   * - placement
     - -0.030
     - -0.030
     -
     - cell area 1.672 mm\ :sup:`2`
   * - clock tree
     - +0.049
     - 0.000
     - +0.020
     - 736 hold buffers; 97 repeaters, 19 late branches hung higher; cell area 1.849 mm\
       :sup:`2`
   * - global route
     - +0.012
     - 0.000
     -
     - 0 overflow (Metal2 50.4%, Metal3 49.1%); cell area 1.875 mm\ :sup:`2`
   * - detailed route
     -
     -
     -
     - 37,287 violations after the first iteration, 0 after the 10th; 2 antenna nets after
       one round of diodes, routed clean
   * - closure, first round
     - -0.191
     - -0.350
     - -0.048
     - before, on extracted wires; 123 weak stages on the worst paths, 32 strengthened; 2 scan
       enable buffers at fanout 9 with the test controls free; 226 cells added, moved or
       resized, 499 nets routed again, 44 hold buffers; +0.600 after, on estimates
   * - closure, second round
     - +0.186
     - 0.000
     - +0.030
     - before, on a fresh extraction; 28 weak stages, 9 strengthened, 57 cells, 101 nets;
       +0.611 after
   * - antenna stage
     -
     -
     -
     - 10 antenna nets after the closure, none after one round
   * - sign-off, slow corner
     - +0.606
     - 0.000
     - +0.135
     - ``u_host.req_word[5]`` to ``u_host.rsp_data[6]``; worst load 294.9 fF
       (``u_host.lim_seed[1]``, 300 allowed)
   * - sign-off, typical corner
     - +2.269
     - 0.000
     - +0.081
     -
   * - sign-off, fast corner
     - +3.151
     - 0.000
     - +0.029
     - hold on the scan link ``u_host.g_port[1].u_ingress_lat.q[5]`` to
       ``u_host.clock_id_hi[2]``

Sign-off of the base: **SIGNOFF PASS tsr**, 28 checks passed (``lock`` not applicable in a
clone without the locked limits' source; ``record`` wrote 15 figures to runs/signoff.csv).
Against release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - this run
   * - setup, slow / typical / fast (ns)
     - +0.111 / +2.280 / +3.127
     - +0.606 / +2.269 / +3.151
   * - hold, slow / typical / fast (ns)
     - +0.102 / +0.062 / +0.020
     - +0.135 / +0.081 / +0.029
   * - synthesized / logic / placed cells
     - 76,856 / 71,082 / 97,260
     - 77,793 / 71,853 / 98,943
   * - cell area (um\ :sup:`2`), utilization
     - 1,848,269, 58.4%
     - 1,877,146, 58.96%
   * - clock latency, skew, typical clock-pin slew
     - 2.737 ns, 224 ps port skew, 95.9 ps
     - 2.620 ns, 345 ps port skew (shift mode), 84.3 ps
   * - worst load (slow)
     - 271.6 fF
     - 294.9 fF
   * - power (bench workload), clock
     - 55.2 mW, 21.2 mW
     - 54.6 mW, 20.6 mW
   * - static IR drop
     - 0.062%
     - 0.048%
   * - wire length (um)
     - 8,027,624
     - 8,017,351

Stage times of the flow (11 threads): synthesis 3 minutes, scan to global placement 6,
placement 4, clock tree with its shift-mode hold and mode check 9, global route 7, detailed
route 73, the closure's two rounds with their extractions 70, the antenna stage 3, final and
GDS 3. The base's sign-off run took 27 minutes with the project's checks beside it.

ECO revisions
-------------

The all-layer revision (``make eco``, 4 threads, 53 minutes, beside the base's sign-off):

.. code-block:: text

   eco: flags: 40 instances added
   eco: decision: 9 instances added
   eco: header: 172 instances added
   eco: identity: 7 instances added
   eco: buffers: 30 instances added
   eco: 258 instances added, 0 moved and 0 removed before routing
   eco: worst setup slack through new cells on global routes: 2.692 ns
   eco: antenna diodes: 1 instances added
   eco: 259 instances added, 0 moved and 0 removed

It took the base's two spare occupancy flops, so no flop was added. Detailed routing of the
change went from 3,595 violations after its first iteration to 0. Sign-off: **SIGNOFF PASS
tsr_eco**, 29 checks passed; ``eco_instances`` 258 (the diode aside), ``frozen`` 0 changes to
placement, clock tree, ports, pins, pin order, outline, TopMetal1 and TopVia1; setup +0.613 /
+2.269 / +3.150 ns, hold +0.135 / +0.082 / +0.031 ns (slow, typical, fast); 99,202 placed
cells, 59.02% utilization, 54.6 mW. The make rebuilt the revision's final stage and GDS once
more before its sign-off run (5 minutes), from the same database.

The metal-only revision (``make eco ECO_MODE=metal``, 3 threads) stopped in under a minute:

.. code-block:: text

   eco: mode metal
   eco: change list read, 228 cells, 0 registers, in 18 s
   eco: 4 driver buffers on long nets
   FLOW FAIL: eco: every spare sg13g2_or2_1 is taken before eco_decision_3

The change list forces each slot's over-limit flag at its loads in dispatch: with a NOR where
a load reads the flag itself, with an OR where it reads it inverted. The mended dispatch reads
the flag through an inverted net as well, and each decision site of the spare plan holds one
``nor2_1`` and two ``nor2b_1``, which fitted release 1.1's netlist alone. The padding was
therefore not tried in routing. The plan needs spares of both polarities at each decision
site, and a new base; the row stays in signoff/pending.

Project checks
--------------

In the make, on both revisions: floorplan, TopMetal2, scan shift (three entries: clocks
stopped, clocks running, a key commit in flight; ``u_host.kw_data`` holds 0 ones after every
unload), four-state simulation, the layout check at every corner in both modes, the ECO grid
check (112,251 supply shapes as the base), the pin order of both revisions, and every failing
case (``test-checks``, ``test-scan-sim`` with its four netlists, ``test-xsim``,
``test-check-test-entry``, ``test-eco-grid``, ``test-pin-order``) fail as they must. The
layout check's clock figures among the ``clk_core`` flops, mean / skew: slow 2.751 / 0.694 ns,
typical 1.727 / 0.432, fast 1.154 / 0.302, and 0.648 ns to the macro clock pins at the slow
corner (the plan's budget is 0.75 ns); the revision's are the same within 1 ps.

The test-mode entry check failed on the base in the make::

   key_clear_core     FAIL   loads: 3032 register pins in a cone of 3471 nets (D 2508, RESET_B 512, GATE 12), 0 of them reached from the sources beside key_clear_core, 5 other ends: ANTENNA_95/A, ...
   TEST ENTRY FAIL: key_clear_core loads

The five ends are antenna diodes that the flow put on the core clear's buffer tree; they have no
output and no check. Commit ``86992c9`` passes over pins of cells without an output. The check
was then run by hand on the same database with the same sign-off parasitics, and the
revision's ran in the make with the mend::

   key_clear_core     PASS   slow setup: 6064 of 6064 load and source pairs timed at clk_core, worst recovery +3.016 ns ..., worst setup +1.232 ns ...
   key_clear_core     PASS   fast hold: 6064 of 6064 load and source pairs timed at clk_core, worst removal +0.679 ns ..., worst hold +0.371 ns ...
   TEST ENTRY PASS: 3296 loads of key_clear_core and key_clear_fabric

The hand-off views of both revisions were written from their sign-off parasitics, and
``make check-handoff`` passes on each: the LEF's size, 353 ports and obstructions against the
final database, and the slow, typical and fast Liberty views with 351 signal pins and 1,348
port slacks each within 5 ps of flat timing. Its two cases (a moved setup arc, a moved pin) fail
as they must. The make took 1 hour 57 minutes and ended in ``Error 1``, from the base's
test-mode entry check alone.

What was not run
----------------

- ``signoff run --release`` on this pass's databases.
- The metal-only revision past binding, so its routing, antenna rounds with spare diodes
  (design review SP-1) and its ``equiv``, ``rtl`` and ``frozen`` (SP-8).
- ``make prove-predictor-mutant`` ran on the working tree of the mended RTL (5 minutes 12
  seconds, k-induction), not inside this make.
