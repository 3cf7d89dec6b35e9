Seventh routed pass
===================

The base RTL of the sixth pass reset ``LAT_PLAIN`` and ``LAT_PTP`` to 40, and a PTP reply whose
time reading came 12 cycles late was dropped in ``DROP_LAUNCH``. Commit ``418431b`` resets both
to 50; ``+test=late_reading`` fails at 40 and passes at 50 on both revisions, and checks that
45 and 46 are the smallest values (*Admission and launch* in doc/interface.rst).

Run
---

Flow of a fresh clone of ``418431b`` (``make final THREADS=12``, 06:01 to 09:03): synthesis 4
minutes (77,793 cells, 14,002 flops), scan to global placement 6, placement 5, clock tree 10
(691 hold buffers, 88 repeaters, 44 late branches hoisted), global route 10 (0 overflow, Metal2
50.7%, Metal3 49.2%), detailed route 65 (38,176 violations after the first iteration, 0 after
the twelfth), closure 61 (first round +0.209 to +0.558 ns on extracted wires, 17 of 43 weak
stages strengthened, 54 hold buffers; second round +0.567 ns, 3 weak stages), antenna stage 16
(3 nets, then 0).

``make signoff THREADS=8 RECORD=1`` at ``6e1f4e1`` failed sign-off's ``slack`` on hold and
removal: ``mac0_rx_tdata[8]``, ``[0]``, ``[1]`` and ``tuser`` into the port 0 parser (-0.035 ns
fast, -0.015 typical, -0.020 slow, both modes) and ``rst_core_n`` into ``u_rst_core``
(removal, shift mode, -0.031 ns fast), which the closure had seen at +0.030 ns. With the slow
and fast corners loaded in one session, the clock pin that a port budget counts from takes a
latency mixed between them: on the same database and sign-off parasitics ``beat_data[8]`` read
-0.05 ns at the fast corner alone and +0.05 ns with both loaded. Commit ``45b9b7b`` adds the
hold stage (flow/hold.tcl): one session for each corner and mode lists the endpoints below
0.03 ns, a delay cell goes in front of each listed net's endpoints, and the same sessions on
the new extraction must find none below zero. In this run: 10 endpoints, 9 delay cells, 20 nets
routed again (0 violations, no antenna), then worst +0.030 ns fast and +0.106 ns slow in both
modes. The make at ``45b9b7b`` then ran the stage, the final stage and the base's sign-off:

**SIGNOFF PASS tsr**, 28 checks passed. Setup +0.566 / +2.315 / +3.159 ns (slow, typical,
fast), hold +0.106 / +0.063 / +0.030 ns; 71,853 logic cells, 98,945 placed, 59.01%
utilization, cell area 1,879,838 um\ :sup:`2`, wire length 8,015,680 um, 55.3 mW, IR drop
0.054%, clock-pin slew 86.7 ps, port skew 0.163 ns (0.298 ns in the shift mode), worst load
284.9 fF (``u_host.lim_seed[30]``), ``rtl`` 13,997 of 14,004 registers proved and 7 by random
runs.

Project checks of that make: floorplan, four-state, layout (every corner and mode) and the base's
hand-off views with their check pass. ``make scan-sim`` failed the commit-in-flight entry with
one 32-bit slice match across ``u_host.kw_data`` (all zero) and the key bank's ``din``
registers (signoff/pending); not investigated. ``make test-xsim`` failed because its case script
stopped at a hold delay cell on the ``mac0_tx_tvalid`` path; the script now follows delay cells
(not rerun). The ECO revision's final stage stopped (it has no hold stage); commit ``41311b4``
gives it its own input, and its layout and sign-off were running when the session ended: its
``equiv`` passed, its verdict and the hand-off views of both revisions' check on it are not
recorded. The base's final stage ran once more at ``41311b4`` from the same hold database.

What was not run: ``signoff run --release``; the ECO revision's verdict; the metal-only revision.
