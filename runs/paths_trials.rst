Worst-path trials
=================

Release 1.1 (the recorded run of *Fifth routed pass*, commit ``4b54c26``) signs off with
+0.111 ns of setup at the slow corner, on paths with weak stages. Two attempts were made on
copies of that run's databases, each stage at 4 threads: strengthening the weak stages in the
closure, and rebuilding the trees of the wide select nets at placement. The first is kept. The
second is better on its own nets up to detailed routing, but not at sign-off once the first is
in, so it is not in the flow.

Causes
------

Setup repair stops at its margin
   The closure repairs setup only below ``setup_margin`` (0.05 ns). At +0.112 ns on the
   extracted wires of the recorded run its first round logged ``[INFO RSZ-0098] No setup
   violations found``, so the cells that placement had left stayed. On that extraction the
   worst path has an ``sg13g2_nand4_1`` at 0.909 ns of output slew (delay 0.827 ns) and the
   path from ``u_host.req_word[3]`` an ``sg13g2_nand3_1`` at 1.142 ns on 79 fF (1.311 ns on
   92 fF at sign-off, after the closure rerouted the net). The kit has no larger
   ``nand3``, ``nand4``, ``o21ai``, ``a22oi`` or ``a221oi``, so such a stage needs a buffer
   after it, not a larger size.

The select tree comes from global placement
   ``g_port[1].u_builder.w1_job``'s tree is built by the repair inside timing-driven global
   placement, in its first iteration, while the cells are still spread::

      [INFO GPL-0101]    Iter: 321, overflow: 0.633, keep resizer changes at: 1, HPWL: 5097504149
      [INFO RSZ-0038] Inserted 10422 buffers in 2139 nets.

   It is never rebuilt. The same 97 buffers below the register (and 64 more below one
   inverter, 913 loads in all) are in the databases of global placement, stitching,
   placement and detailed routing, since placement's repair finds no limit broken on them.
   A query for registers whose nets reach at least 256 loads through buffers and inverters
   finds 12 such registers, with 11 inverted branches: both builders' ``w1_job`` and
   ``header_job``, both parsers' ``header_slot``, ``u_host.req_word[5]`` and
   ``req_word[0]``, ``u_dispatch.stage_port[0]`` and ``ex_pslot``, ``u_cmac.next_valid`` and
   ``u_key_bank.stage_group[2]``.

Fixes
-----

Weak stages in the closure (kept)
   ``flow/closure.tcl`` reads the 200 worst setup paths under 0.6 ns of slack, one per
   endpoint, before setup repair. A driver whose output slew is over 0.35 ns or whose cell
   delay is over 0.5 ns at the slow corner is weak. It takes the larger size of its cell
   that gives its endpoint the most slack, and a buffer beside it (``sg13g2_buf_2`` to
   ``buf_8``, the best one) where its slew is still over the limit. A change is kept only if
   its endpoint gains and the worst slack and the slew and load violations are no worse. The
   paths are read again for up to three rounds, so that a driver loaded by a sized cell can
   follow. Nets that a buffer splits, and the nets of cells that the same round's repair
   added, have no extracted wires, so they are estimated from placement before they are
   judged. A round with weak stages left does not pass the database on unchanged. The
   settings are in the ``CLOSURE`` group of ``flow/tsr/setup.tcl``.

Select trees at placement (not kept)
   Before placement's repair, the buffers of each wide select tree were removed and the
   tree rebuilt from the loads' required times at that placement. Loads within 1.0 ns of
   the earliest (at most 64) went below a head buffer right below the register, and the rest
   on a tree by place (``sg13g2_buf_4`` leaves, ``buf_8`` above) under one ``sg13g2_buf_16``
   beside the register. On ``w1_job``::

      select tree g_port\[1\].u_builder.w1_job$_DFF_P_/Q: 561 loads, 7 urgent, 126 buffers, 3 levels for the rest
      select trees: 23 nets, 1280 buffers removed, 1498 added

Trials of the closure
---------------------

Each ran the closure's two rounds, the antenna stage, final and GDS from the recorded
``droute.odb`` and its extraction, and was judged by ``signoff run --only slack,electrical``.

The first version (run a1) strengthened 26 stages in the first round and 3 in the second. Its
second round ran the closure's electrical repair, which counts antenna diodes as fanout, and it
hung an ``sg13g2_buf_2`` on a net of 268 fF in ``u_dispatch.ex_pslot``'s tree. That net had
no wires yet, so it looked unloaded and kept 0.856 ns of slew at sign-off. The kept version
(run a2) estimates such nets first and skips an endpoint that an earlier change has already
lifted. Its first round found 41 weak stages and changed 12, among them::

   closure: g_port[1].u_builder.w1_job$_DFF_P_/Q sg13g2_sdfrbp_1, slew 0.379 ns, delay 0.615 ns: sg13g2_sdfrbp_2, g_port[1].u_builder.u_buf.a_din[12]$_DFF_P_/D 0.112 to 0.232 ns
   closure: _085898_/Y sg13g2_nand4_1, slew 0.909 ns, delay 0.827 ns: sg13g2_nand4_1 and stage_buffer_139001 (sg13g2_buf_2), g_port[1].u_builder.u_buf.a_din[12]$_DFF_P_/D 0.494 to 0.923 ns
   closure: _120745_/Y sg13g2_a22oi_1, slew 2.339 ns, delay 1.833 ns: sg13g2_a22oi_1 and stage_buffer_639006 (sg13g2_buf_2), u_host.rsp_data[1]$_DFF_P_/D 0.528 to 1.148 ns

In all, four flops became ``sg13g2_sdfrbp_2``, three buffers and three gates took a larger
size, and two gates got a buffer. The second round, on a fresh extraction, read +0.263 ns,
found no weak stage and passed the database on. The first round took 41 minutes, the
second under two, the antenna stage 26.

Sign-off figures in mode ``func``, the worst of each corner (shift-mode setup at the slow
corner is +4.138 ns in the release, a1 and a2, and +4.131 ns in ab2):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - run
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
     - cell area (um\ :sup:`2`)
     - worst path at the slow corner
   * - release 1.1 (recorded run of ``4b54c26``)
     - +0.111 / +2.280 / +3.127
     - +0.102 / +0.062 / +0.020
     - 1,848,269
     - ``w1_job`` to ``u_buf.a_din[12]``
   * - a1, first version of the closure step
     - +0.263 / +2.282 / +3.127
     - +0.112 / +0.078 / +0.030
     - 1,848,587
     - ``u_ka_sub_hi`` to ``g_capture[0].g_part[3].capture[24]``
   * - a2, the closure step as kept
     - +0.263 / +2.280 / +3.121
     - +0.102 / +0.062 / +0.020
     - 1,848,280
     - as a1
   * - ab2, select trees and the closure step as kept
     - +0.205 / +2.295 / +3.125
     - +0.106 / +0.066 / +0.021
     - 1,860,751
     - ``u_ka_sub_hi`` to ``g_capture[0].g_part[3].capture[20]``

Electrical passes in every run (worst load 271.6 fF in a2, as in the release; 278.4 fF in
ab2). The release's worst paths, from sign-off's slow parasitics of each run:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - path
     - release 1.1 (ns)
     - a2 (ns)
     - ab2 (ns)
   * - ``w1_job`` to ``u_buf.a_din[12]``
     - +0.111
     - +0.935
     - +1.000 (its worst path now starts at ``w1_ptp[13]``)
   * - worst path from ``w1_job``
     - +0.111
     - +0.789 (``a_din[20]``)
     - +0.793 (``a_din[31]``)
   * - worst path from ``u_host.req_word[3]``
     - +0.132
     - +0.868 (``rsp_data[5]``)
     - +0.672 (``rsp_data[6]``)

The new worst path of a2 is a read of the key macros into their capture registers, with no
weak stage. Its stages at the slow corner (``report_checks -fields {slew cap fanout}``)::

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.005    0.069    5.443    8.379 ^ u_key_bank.u_ka_sub_hi.u_mem/A_DOUT[24] (RM_IHPSG13_1P_256x64_c2_bm_bist)
        1    0.142    0.239    0.284    8.663 ^ macro_pin_47833132/X (sg13g2_buf_4)
        1    0.315    0.237    0.329    8.992 ^ place31464/X (sg13g2_buf_8)
                      0.389    0.163    9.155 ^ u_key_bank.g_capture[0].g_part[3].capture[24]$_DFF_PN0_/D (sg13g2_sdfrbp_1)

It is wire, not drive: 315 fF from the last buffer to the capture register, whose slew of
0.389 ns at its D pin costs 0.444 ns of setup time. The 20 worst paths of a2 are all such
reads, every stage under 0.35 ns. On the old worst path to ``a_din[12]`` the largest stage
slews are now 0.511 ns (``sg13g2_a22oi_1``) and 0.513 ns (``sg13g2_nor4_1``), against 0.910 ns,
and on the path from ``req_word[3]`` 0.583 ns (``sg13g2_nor2_1``), against 1.311 ns.

Trials of the select trees
--------------------------

The first version (run b1) hung the tree's tops on the register itself, at their loads'
centre. Placement read -0.747 ns (TNS -10.1): ``w1_job``'s ``sg13g2_sdfrbp_1`` drove 184 fF
with 1.167 ns of slew. It was stopped there. The second (run b2) adds the buffer beside the
register and ran from the recorded ``stitch.odb`` through detailed routing. Figures of the
flow at each stage, against the recorded run at the same stage, and the worst setup slack
of the paths from each of the 12 select registers:

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - stage
     - WNS / TNS (ns), recorded, b2
     - ``w1_job`` port 1
     - ``w1_job`` port 0
     - ``req_word[5]``
     - registers better, worse
   * - placement
     - -0.197 / -0.354, -0.197 / -0.304
     - -0.130, -0.080
     - +0.526, +0.275
     - +0.272, +0.701
     - 9, 3
   * - clock tree
     - +0.035 / 0.000, +0.035 / 0.000
     - +0.140, +0.108
     - +0.197, +0.232
     - +0.225, +0.667
     - 9, 3
   * - global route
     - -0.001 / -0.002, +0.016 / 0.000
     - +0.099, +0.524
     - +0.384, +0.634
     - +0.161, +0.462
     - 11, 1

The worst slack of each stage is set elsewhere (``u_time`` at placement and global route, the
key macros after the tree), and stays as it was. At global route every select register but
``u_host.req_word[0]`` (+0.210 to +0.168 ns) gains, by up to 1.5 ns. Overflow stays 0
(Metal2 51%, Metal3 50%), the wire length grows by 1.2% and the cell area by 12,500 um\
:sup:`2` (0.7%). Detailed routing ended with 0 violations, and the closure's first extraction
read +0.207 ns against the recorded +0.112.

Run ab2 took b2's routed database through the kept closure (70 weak stages, 15 changed). The
closure lifts every logic path of both runs above 0.6 ns, so the trees no longer show at
sign-off. There ab2 is 0.058 ns worse than a2, on a key macro read whose stages are as
above. Whether the trees' buffers in the key bank's channels moved those capture paths was
not traced. With 211 more cells and 12,470 um\ :sup:`2` more area, the trees are not taken
into the flow.

What was not run
----------------

- Only sign-off's ``slack`` and ``electrical`` checks ran on a1, a2 and ab2. Equivalence,
  ``rtl``, the layout check, DRC, LVS, antenna, IR and power did not, and neither did
  ``make signoff``. The closure step changes flop sizes (``sg13g2_sdfrbp_1`` to ``_2``), which
  the netlist checks should see as the same function.
- The trials started from the databases of commit ``4b54c26``, without the spare cells of
  the current flow, and the ECO revision was not rebuilt on them.
- b2 was not taken through the old closure to sign-off, so the trees were judged at
  sign-off only together with the closure step.
- Noticed and left: the key macro reads that now set the margin, with up to 438 fF of wire
  after the macro pin buffers; the closure's repair counting antenna diodes as fanout
  whenever a second round runs; stages over 0.5 ns that remain on paths with more than
  0.6 ns of slack (an ``sg13g2_nand3_1`` at 1.046 ns from ``req_word[5]`` to
  ``rsp_data[7]``, +0.831 ns); 0.83 ns of slew in the reset trees' recovery paths (+1.825 ns in a2);
  and 2.43 ns of slew, within the limit of 2.51, at the gate input of
  ``clone_1_u_dispatch.u_request_gate`` in the release and in a2.
