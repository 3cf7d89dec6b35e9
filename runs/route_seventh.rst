Seventh routed pass
===================

The base RTL of the sixth pass reset ``LAT_PLAIN`` and ``LAT_PTP`` to 40, and a PTP reply whose
time reading came 12 cycles late was dropped in ``DROP_LAUNCH``. Commit ``418431b`` resets both
to 50; ``+test=late_reading`` fails at 40 and passes at 50 on both revisions, and checks that
45 and 46 are the smallest values (*Admission and launch* in doc/interface.rst). Both revisions
were laid out again from that RTL.

Flow to the antenna stage
-------------------------

Flow of a fresh clone of ``418431b`` (``make final THREADS=12``, 06:01 to 09:03): synthesis 4
minutes (77,793 cells, 14,002 flops), scan to global placement 6, placement 5, clock tree 10
(691 hold buffers, 88 repeaters, 44 late branches hoisted), global route 10 (0 overflow, Metal2
50.7%, Metal3 49.2%), detailed route 65 (38,176 violations after the first iteration, 0 after
the twelfth), closure 61 (first round +0.209 to +0.558 ns on extracted wires, 17 of 43 weak
stages strengthened, 54 hold buffers; second round +0.567 ns, 3 weak stages), antenna stage 16
(3 nets, then 0). The databases up to the antenna stage are the ones signed off below: no
later commit changes an input of those stages.

First sign-off: hold at the ports
---------------------------------

``make signoff THREADS=8 RECORD=1`` at ``6e1f4e1`` failed sign-off's ``slack`` on hold and
removal: ``mac0_rx_tdata[8]``, ``[0]``, ``[1]`` and ``tuser`` into the port 0 parser (-0.035 ns
fast, -0.015 typical, -0.020 slow, both modes) and ``rst_core_n`` into ``u_rst_core``
(removal, shift mode, -0.031 ns fast), which the closure had seen at +0.030 ns. With the slow
and fast corners loaded in one session, the clock pin that a port budget counts from takes a
latency mixed between them: on the same database and sign-off parasitics ``beat_data[8]`` read
-0.05 ns at the fast corner alone and +0.05 ns with both loaded. Commit ``45b9b7b`` added the
hold stage (flow/hold.tcl): one session for each corner and mode lists the endpoints below
0.03 ns, a delay cell goes in front of each listed net's endpoints, and the same sessions on
the new extraction must find none below zero. With it the base signed off (28 checks).

Second sign-off: slew on the ECO revision
-----------------------------------------

The all-layer KoD revision on that base (``make eco``, 258 instances added) failed sign-off's
``electrical`` at the slow corner in both modes: the enable of the clock gate
``g_port[0].u_parser.g_slot[0].u_times_gate`` read 2.643 ns of slew against 2.507 ns. Its
driver, an ``sg13g2_nor2b_1``, stands about 870 um from the gate; on the base the pin read
2.453 ns (0.054 ns inside the limit), and the revision, which routes the nets over its new cells
again, made the wire longer. The closure buffers a driver only when its net breaks the limit.
Commit ``5616ec9`` makes the hold stage keep every net 20% inside the standard cells' slew limit
(2.006 ns) at each corner: its report sessions list the drivers above that, the repair puts an
``sg13g2_buf_4`` beside each, and its check sessions fail on a driver left above it or a setup
slack below zero. On the base two drivers were above it: ``_083504_`` (2.453 ns, the gate's
enable above) and ``_083376_`` (2.384 ns, the enable of ``g_slot[1].u_ntp_gate``).
``make test-hold-check`` (commit ``9c53385``) shows the check sessions fail on each limit: the
antenna stage's database for hold (-0.048 ns fast, -0.040 ns slow) and, with hold allowed to
-1 ns, for the two drivers; the hold stage's database with 1 ns more setup uncertainty for
setup (-0.434 ns slow).

Recorded run
------------

In the same clone at ``5616ec9``, ``make final THREADS=12`` then ``make signoff THREADS=8
RECORD=1`` (15:02 to 17:00). Only the hold and final stages ran again (17 and 3 minutes).

Hold stage: 2 slew buffers, 9 delay cells, 15 cells added or moved, 29 nets routed again, 0
routing violations, no antenna violation. Check sessions on its extraction, each corner and mode
alone: hold +0.030 ns fast and +0.106 ns slow in both modes, setup +0.566 ns slow (functional)
and +3.173 fast, no driver above the slew margin.

Base: **SIGNOFF PASS tsr**, 28 checks passed (22 minutes). Setup +0.566 / +2.315 / +3.159 ns
(slow, typical, fast), shift mode +4.135 ns slow; hold +0.106 / +0.063 / +0.030 ns (fast: the
scan link ``g_port[0].u_parser.g_slot[0].t3[62]`` to ``u_host.root_delay[28]``); 71,853 logic
cells, 98,947 placed, 59.01% utilization, cell area 1,879,867 um\ :sup:`2`, wire length
8,015,734 um, 0 routing violations, 55.3 mW in the bench workload (clock 21.2 mW), IR drop
0.054%, clock-pin slew 86.7 ps, port skew 0.163 ns (0.298 ns in the shift mode), worst load
284.9 fF (``u_host.lim_seed[30]``), coverage 98.5% lines and 97.9% branches, mutants 29 of 30 and
19 of 20, ``rtl`` 13,997 of 14,004 registers proved and 7 by random runs.

Project checks of the base in that make: floorplan, TopMetal2, four-state (``make xsim``), layout
(every corner and mode), test-mode entry, and the failing cases of test-checks, test-scan-sim,
test-xsim, test-check-test-entry and test-hold-check pass. ``make scan-sim`` failed as on the
first sign-off: one 32-bit window of chain 1 (positions 45 to 76) matched a bit-reversed slice of
a round key. The window held eight ones, all of host request, response and synchronizer flops
(``req_write``, ``u_core_sync``, ``rsp_data``), among cleared ``kw_data`` and key bank ``din``
flops: a chance match of control state. Commit ``dae6ce5`` runs every entry of the check again
with a second key pair and counts a slice only where its bits differ between the two; the
clone took that commit after the make had started its scan check. Run by hand on the same
netlist at ``dae6ce5``: SCAN SIM PASS, the window noted as matching with the same bits under
the other key pair. ``make test-scan-sim`` in the make ran ``dae6ce5``'s check and failed all four
bad netlists as it must.

KoD revision. ``make eco THREADS=6``, started by hand four minutes after the make, and the
make's own ``eco-signoff`` each ran the change list into the same folder (the make found the
revision's database older than its stamp while the first run was under way); both wrote the same
revision database, byte for byte in size, and the second one's (36 minutes on 8 threads, then 2
for the final stage) is the one signed off. Change list: 258 instances before routing (flags
40, decision 9, header 172, identity 7, buffers 30), 892 nets rerouted over the new cells, 0
routing violations, one antenna diode, 259 added in all, 0 moved. The make's sign-off run of
the revision stopped with ``SIGNOFF ERROR`` on a row of signoff/pending whose key named no
check; the row went in commit ``cf54ee0``. Its ECO grid check passed (112,251 supply shapes as in
the base; the moved-strap case failed as it must), and its scan check (at ``dae6ce5``, the same
chance match noted) and four-state run passed; its layout check's clock part and its test-mode
entry check failed for want of the revision's sign-off parasitics. The pin order of both
revisions passed.

At ``cf54ee0``, ``make eco-signoff THREADS=8 ECO_RECORD=1`` alone (17:31 to 18:06; a first
attempt beside the base's record run was killed for lack of memory):
**SIGNOFF PASS tsr_eco**, 29 checks passed (26 minutes). Setup +0.566 / +2.315 / +3.159 ns,
shift mode +4.134 ns slow; hold +0.106 / +0.063 / +0.030 ns; ``frozen`` 0 changes in
placement, clock tree, ports, pins, pin order, outline, TopMetal1 and TopVia1; ``eco_instances``
258 (at most 300); 72,335 logic cells, 99,206 placed, 59.07% utilization, cell area 1,882,975
um\ :sup:`2`, wire length 8,035,645 um, 55.3 mW, IR drop 0.054%, port skew 0.162 ns (0.299 ns
shift), worst load 285.0 fF; ``rtl`` against the patched RTL 13,997 of 14,006 registers proved
and 9 compare points by random runs. Own checks in the same make: ECO grid and its case, scan
shift (SCAN SIM PASS, the chance window noted), four-state (ID 0x54535202), layout check at every
corner and mode on the revision's sign-off parasitics (slow clk_core flops 2.834 ns mean, 0.644
ns skew), test-mode entry.

Then, in the same clone (18:06 to 18:25): ``make handoff`` wrote both revisions' views from
their sign-off parasitics; ``make check-handoff test-check-handoff`` passed the base's views
(every corner, LEF, pins) and failed the moved-arc and moved-pin cases as it must; ``make
check-handoff`` on the revision's views passed; ``make check-pin-order test-pin-order`` passed
both revisions and failed the swapped pins.

Commit ``98a8aa3`` reads the hold stage's two kinds of list with one procedure. ``make final
THREADS=12`` in the same clone ran the hold stage again from the same antenna database and
wrote a byte-identical hold database (the same SHA-256), so the final stage, GDS and netlist
stood and the sign-off runs above are of the database that the committed flow makes.

The base's row of runs/signoff.csv comes from ``signoff run signoff/tsr.toml --record`` on the
same base database in a clone of ``cf54ee0`` (17:01 to 17:29, SIGNOFF PASS tsr, the same
figures): the make's record of the base was reverted by hand before it was copied.

Release runs, in the same clone at ``bde3b0b`` on the same databases, one after the other:
``signoff run signoff/tsr.toml --release`` (18:47 to 19:09) SIGNOFF PASS tsr, 29 checks with
``record`` comparing runs/signoff.csv (17 items); ``signoff run signoff/tsr_eco.toml
--release`` (19:10 to 19:36) SIGNOFF PASS tsr_eco, 30 checks (``record`` 18 items).

What was not run: the metal-only revision on this base.
