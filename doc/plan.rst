Plan of tsr
===========

The tsr block is the time-service path of the grandmaster ASIC. It answers NTP client
requests and PTP Delay_Req messages on two gigabit MAC ports. Every request is stamped on
arrival from the block's time counter and checked against a per-client rate limit. A request
that carries a digest is verified with AES-CMAC-128, and its reply is signed. Each reply is
queued and launched in exactly the cycle whose time it carries as its transmit timestamp. A
host programs the block over AHB-Lite on the fabric clock.

The block is one flat hardened level on IHP SG13G2 with 14 SRAM macros, closed at 133 MHz at
the slow corner (1.08 V, 125 C). Its behavior at the ports and registers is specified in
*Interface of tsr*, and every figure here follows that document.

Units
-----

Every unit runs on ``clk_core`` except the AHB side of the host unit. A request passes the
parser, then the limiter and the key bank (both started while the frame is still arriving),
dispatch, the engine and the builder. The scheduler and the time unit serve dispatch and the
builders.

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 12 12

   * - unit
     - function
     - flops
     - estimate (cells)
     - planned (cells)
   * - ``tsr_rx_parser`` x2
     - realign beats, check Ethernet, 802.1Q, IPv4 and UDP, classify NTP and PTP requests,
       hold two request slots, pair each ``sof`` stamp with its frame
     - 2 x 2,034
     - 2 x 3,000
     - 5,081 + 5,146
   * - ``tsr_limiter``
     - CRC-32 hash of the client address, read four ways, compare, decide, write back,
       background walk
     - 434
     - 2,000
     - 2,980
   * - ``tsr_dispatch``
     - admit or drop, launch cycle and free time, engine queue, build commands, T2 and T3
       requests
     - 834
     - 1,000
     - 4,218
   * - ``tsr_key_bank``
     - eight key macros, 64-bit write bus, capture registers at the macro pins, clear walk
     - 918
     - 1,000
     - 2,268
   * - ``tsr_cmac``
     - AES-128 with one round a cycle and the round key computed on the fly, pending and
       next key buffers, three blocks to verify and three to sign
     - 1,480
     - 8,000
     - 18,207
   * - ``tsr_scheduler``
     - ``SCHED_DEPTH`` entries (launch cycle, port, reply slot) sorted by launch cycle
     - 391
     - 4,500 (depth 16)
     - 2,570 (depth 8)
   * - ``tsr_tx_builder`` x2
     - assemble the reply into a slot of the two-port buffer, launch it in its cycle
     - 2 x 518
     - 2 x 1,800
     - 4,594 + 4,553
   * - ``tsr_time``
     - time counter with addend steering, step, set, 1PPS capture and alignment, predictions
       for T2 and T3, NTP fraction converter, time-of-day output
     - 1,172
     - 2,500
     - 8,799
   * - ``tsr_host``
     - AHB-Lite slave, crossings, configuration registers, counters, key commit register
     - 2,384
     - 4,000
     - 8,009
   * - total
     -
     - 12,724
     - about 32,000
     - 66,535

The estimates were made for ``SCHED_DEPTH`` = 16 against the requirements' figure of about
30,000 placed cells. The first synthesis counts cells per unit, and ``SCHED_DEPTH`` is then set
within 8 to 16 to come nearest to that figure. A depth above 16 buys nothing, because the two
buffers hold at most 16 replies. Admission needs both a free reply slot and a free scheduler
entry, so no depth lets a reply wait without an entry.

The planned size is the first synthesis of the whole RTL at depth 8 (logic cells without
buffers and ties, run record *Placement at SCHED_DEPTH 8* in runs/), and ``SCHED_DEPTH`` is 8,
the depth nearest the estimate. The design is over the requirements' estimate of about 30,000
cells by more than a factor of two, and nothing is padded or cut to move the count. The units
exceed their estimates for these reasons:

- ``tsr_cmac``: the round and the key step use table S-boxes (about 8,400 cells), because a
  composite-field S-box left only 0.24 ns on the round path. The key buffers and the state of
  the three blocks hold 1,480 flops against 900 in the estimate.
- ``tsr_time``: the predictions for T2 and T3 and the NTP fraction converter are pipelined
  arithmetic on 48-bit and 32-bit values, with digit-serial scaling in the predictor, where
  the estimate counted a few adders.
- ``tsr_host``: every configuration register, counter and key staging word is a flop with its
  own load and read path, 2,384 flops against 2,000 planned.
- ``tsr_rx_parser``: each parser holds two full request records (about 830 bits each) with
  their checks, twice the flops of the estimate. Since the header sample (below) each record
  also holds 178 bits of NTP header registers, 2 x 2,391 flops in all.
- ``tsr_tx_builder``: the header templates (Ethernet, IPv4 and UDP, NTP and PTP payloads) are
  selected word by word into the 32-bit write path, a wide multiplexer per word.
- ``tsr_dispatch``: the launch-cycle arithmetic on 32.16-bit values (maximum, ceiling and
  sum) is pipelined, with its operands held in each stage.
- ``tsr_limiter`` and ``tsr_key_bank``: the token arithmetic and the four-way compare, and the
  512 key capture flops at the macro pins.

After RTL freeze each request slot gained a copy of the NTP header registers (``NTP_CFG``,
``NTP_ROOT_DELAY``, ``NTP_ROOT_DISP``, ``NTP_REFID``, ``NTP_REF_SEC``, ``NTP_REF_FRAC``), loaded
in the cycle after the request's last beat. The engine's header blocks and the builder's header
words both read that copy, so the digest always covers the header that is sent, even when the
host rewrites these registers during an exchange. Before, each read the live registers at a
different cycle. We weighed the copy against two banks of the registers with a bank bit in
each slot, which would save about 350 flops. A write would then reach replies only once every
slot that held the old bank was freed, so the rule would need a bound that depends on every way
a slot is freed. The copy gives an exact rule with no commit logic, for 716 flops and about
2,400 cells (synthesis, +4% area). The parser selects its header blocks by the slot of the
port's previous block read, and the builder its header fields by the job of the last NTP word
selected, so neither adds loads to ``blk_slot`` or ``w1_job``, which drive two of the slowest
paths. Two assertions hold those selections to the slot and job in use.

The measured counts after scan and layout are in the README and the run records. Layout adds
buffers, clock tree, hold and port cells on top of the planned logic.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 10 26 22 42

   * - group
     - instances
     - macro
     - organization and use
   * - KEY-A
     - ``u_key_bank.u_ka_key_lo``, ``u_ka_key_hi``, ``u_ka_sub_lo``, ``u_ka_sub_hi``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - key IDs 0 to 255; key bits 63:0 and 127:64, K1 bits 63:0 and 127:64. A fetch reads
       all four macros (256 bits) in one access. A commit writes them in four cycles over a
       64-bit bus shared by all eight macros.
   * - KEY-B
     - ``u_key_bank.u_kb_*``, as KEY-A
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - key IDs 256 to 511, as KEY-A
   * - LIM
     - ``u_limiter.u_way0`` to ``u_way3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - one way each, 256 sets; bit 31 valid, bits 30:16 tag, bits 15:0 TAT.
       Read, decide and write back, one operation at a time.
   * - BUF0, BUF1
     - ``g_port[0].u_builder.u_buf``, ``g_port[1].u_builder.u_buf``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - eight reply slots of 32 words (a reply is at most 29 words). The builder writes on
       port A, the launch reads on port B.

Every macro sits behind its wrapper (``tsr_sram_1p_256x64``, ``tsr_sram_1p_256x32``,
``tsr_sram_2p_256x32``), which ties the BIST inputs off, ties the ``*_DLY`` inputs to 1 and
sets full bit masks. After a core reset the key bank and the limiter write zeros to every
address of their macros (256 cycles). The core counts as ready only when both walks are done.
A key ID whose stored K1 is zero is unprovisioned, so the walk unprovisions every key.

A key commit is loaded into a 256-bit core register in one cycle and written to the four
macros of its group in the next four. A fetch of the key ID being written waits for the last
word, so an exchange uses either the old key and subkey or the new ones, never a mix.

SRAM read timing
~~~~~~~~~~~~~~~~

The kit's slow Liberty files give these figures. Clock-to-output is read at 0.107 ns clock
slew and 10 fF load, and the constraints at 0.107 ns on both slews.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - macro (slow, 1.08 V, 125 C)
     - clock to output
     - largest in table
     - hold of address, of data
     - setup of enables
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 5.22 ns
     - 5.46 ns
     - 0.85, 0.99 ns
     - 0.45 ns
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 5.19 ns
     - 5.44 ns
     - 0.85, 0.85 ns
     - 0.45 ns
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 5.32 ns
     - 5.57 ns
     - 0.85, 0.98 ns
     - 0.45 ns

The address setup is negative in every table. At the fast corner (1.32 V, -55 C for the
macros) clock-to-output falls to 1.84 to 1.99 ns and the address hold to 0.34 ns.

A read leaves little of the 7.518 ns period. For the two-port macro, 5.32 ns with the 5% late
derate is 5.59 ns, the setup uncertainty takes 0.226 ns and the capture flop's setup
(``sg13g2_sdfrbp_1``) about 0.35 ns. About 1.35 ns remains for the wire from the macro pin and
for clock skew, and about 1.45 ns for the single-port macros. Each macro output therefore goes
straight into a flop placed at its pin face, with no logic between. The key bank's capture
registers sit in the key channels, the limiter's in the LIM channel and the launch read
register in the BUF channel.

The input side has the opposite problem. The hold figures are larger than a flop's
clock-to-output, so we expect the hold repair to add delay cells on the address, data and
enable inputs of the macros. These are about 880 pins, and the unit estimates above leave
those cells out.

Authenticated exchange
----------------------

The table follows one authenticated NTP request on an idle engine with its port's free time in
the past. Cycle 0 is the request's last beat. The key ID's last byte (frame byte 93, or 97 with
a VLAN tag) arrives four beats earlier.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - step
   * - -4
     - beat with the key ID's last byte
   * - -3
     - key fetch request from the parser (``kf_valid``)
   * - -2
     - fetch address registered at the KEY macros
   * - -1
     - macro read, 256 bits captured at the macro pins
   * - 0
     - last beat of the request; key delivered to the engine (``kd_valid``)
   * - 3
     - decision: limiter passed, key known, a reply slot and a scheduler entry free
   * - 4
     - admission (a): L fixed, the prediction of T2 and T3 queued, exchange enqueued
   * - 5
     - engine start S = a + 1
   * - 5 to 37
     - verify: three request header blocks of 11 cycles (whitening and ten rounds)
   * - 10
     - time reading for T2 and T3 (a + 6)
   * - 25
     - T2 and T3 written to the request slot (the sign reads them in 59)
   * - 38 to 41
     - verify result (``vr_valid``); a failed check frees the slot and the scheduler entry
   * - 38 to 70
     - sign: three reply header blocks
   * - 71
     - digest to the builder (``dg_valid``)
   * - 71 to 75
     - five digest words written (the digest starts at frame byte 94, mid-word); the slot
       counts as complete from 76
   * - 75
     - launch pulse (L - 3), first buffer word addressed on port B
   * - 77
     - launch decided (L - 1): reply complete, not failed or flushed, ``tx_tready`` high
   * - 78
     - launch cycle L, first beat at the port

The launch is decided in L - 1, so 77 is the first launch cycle that finds the reply complete:
with L = a + ``LAT_AUTH`` and a = 4, the smallest ``LAT_AUTH`` is 73, and a smaller one makes
every uncontended authenticated reply miss its launch. The reset value 74 adds one cycle, and
the first beat comes 78 cycles after the last beat, which leaves 3 cycles against the 81-cycle
bound.

The table assumes the shortest key fetch, with ``kf_valid`` one cycle after the key ID's beat
and the key at the engine three cycles after that. The key bank may take up to four cycles,
and the parser may raise ``kf_valid`` a cycle later. Each added cycle delays admission and the
first beat by one cycle, so the slowest fetch costs two of the three cycles of margin and leaves
one. The limiter answers long before cycle 0, because its lookup starts once the source address
and the UDP destination port are known.

Engine load
~~~~~~~~~~~

An authenticated request or reply is 110 bytes, or 134 bytes on the wire with preamble, FCS
and interframe gap. At 1 Gb/s that is 1,072 ns, or 142.6 cycles a port, so at full
authenticated rate on both ports an exchange arrives every 71.3 cycles. The engine needs 66 of
them. To keep up, the engine loads the next exchange's key and subkey into its next buffer
while the current exchange runs, and starts the next exchange in S + 66 with no idle cycle. A
wait for the engine adds to the reply's launch cycle (B in the interface document), and the
backlog cannot grow, because the engine is faster than the arrivals.

Launch timing
-------------

- Launches count on ``cycle_now``, a free-running 32-bit cycle counter that steps, sets and
  1PPS alignment never move. Cycle values are compared by signed 32-bit difference.
- Each port keeps a free time F, a cycle count with a 16-bit fraction. At admission,
  L = ceil(max(E, F)) and F becomes max(E, F) + W, where W is the reply's wire time. Only L is
  rounded, and F keeps its fraction, so replies at full line rate keep their average spacing
  with no drift. The sustained rate therefore holds at any scheduler depth, and the depth sets
  only the burst that the block absorbs.
- ``BYTE_CYCLES`` is rounded up, so W is never shorter than the wire time. The excess is
  4.4 parts per million at 1 Gb/s.
- Because L is rounded up and the next L is not, a first beat can come up to one cycle before
  the previous reply's wire time has ended. The MAC contract allows exactly this and absorbs it
  in the interframe gap.
- T2 and T3 come from one reading of the time counter, made after admission. T2 is predicted
  back to the ``sof`` cycle and T3 forward to L, so they share one time scale even when a step
  falls between reception and launch. T3 is the counter's value at a clock tick, which is where
  the launch happens.
- A reply leaves in cycle L only if it is complete, its digest check passed, and ``tx_tready``
  was high in L - 1. Otherwise it is dropped and counted, because its signed T3 would be wrong
  on the wire.
- A write to a port's ``LINK_SPEED`` or ``EGRESS_LAT`` flushes the port. Every admitted reply
  that has not left is dropped in its launch cycle, and F is set to the later of the current
  cycle and L + W of the port's last reply sent, so that the next reply cannot start inside that
  reply's wire time. The flushed replies were spaced for the old link speed or carry the old
  egress latency in T3, and they give their wire time back.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 52

   * - clock
     - functional
     - scan shift
     - domain
   * - ``clk_core``
     - 133 MHz (7.518 ns)
     - 20 MHz (50 ns)
     - every unit, and the core side of the host unit
   * - ``clk_fabric``
     - 100 MHz (10.0 ns)
     - 20 MHz (50 ns)
     - the AHB-Lite slave, the fabric registers and the crossing logic on that side

The two clocks are asynchronous. The setup uncertainty is 3% of each period and the hold
uncertainty 50 ps.

Each reset is asserted asynchronously and released through a two-flop synchronizer
(``tsr_reset_sync``), so a domain leaves reset at the second rising edge of its own clock
after the pin rises. A core reset clears requests, replies, configuration, counters and time.
A fabric reset aborts any crossing on both sides while the core keeps serving.

``rst_core_n`` must be low for at least 4 ``clk_core`` cycles and 3 ``clk_fabric`` cycles, and
``rst_fabric_n`` for at least 4 ``clk_fabric`` cycles and 3 ``clk_core`` cycles. The other
domain learns of a reset only through a two-flop synchronizer, so it needs two of its own edges
to see the reset and a third to drop its side of any handshake before the reset ends. That is
the three cycles of the other clock. Every control flop clears asynchronously, so the domain in
reset needs no edge of its own. Its four-cycle figure is a floor with one cycle of margin over
the synchronizer count.

All crossing logic sits in the host unit, next to the AHB pins, except the 1PPS input and the
test-mode entry.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - crossing
     - direction
     - method
   * - register write
     - fabric to core
     - address and data held by the fabric, loaded on the synchronized request
   * - register read
     - core to fabric
     - read data held by the core, loaded on the synchronized acknowledge; the AHB transfer
       waits meanwhile
   * - key commit
     - fabric to core
     - 256 staged bits and the key ID held by the fabric, loaded into the commit register in
       one cycle; acknowledged after the macros are written
   * - ``core_ready``
     - core to fabric
     - ``tsr_sync``
   * - reset state
     - both ways
     - ``tsr_sync``
   * - ``pps_in``
     - pin to core
     - ``tsr_sync``; the capture is compensated for the synchronizer's fixed latency
   * - ``test_mode``
     - pin to core and to fabric
     - ``tsr_sync`` in each domain's test controller, held cleared while ``test_mode`` is low

Every handshake is four-phase: request up, acknowledge up, request down, acknowledge down.
Every control bit crosses through ``tsr_sync``, and the data of a channel is a qualified
crossing that the sender holds stable until it is acknowledged. The receiver can load the data
no earlier than one of its own periods after the request arrives, so every crossing path is
bounded to the specification's 7.5 ns, below the core period, and so is every path from an
asynchronous input. Hold is not checked on these paths.

Clock trees
~~~~~~~~~~~

Both trees are built after placement, with the scan chains already stitched. The clock pins sit
at the middle of the south edge, so each tree runs as a trunk from there to the centre and out
to both wings, 2 mm to each short side; that distance sets most of the insertion delay.

- The library's fanout limit of 8 binds the trees too, so leaf clusters hold at most 8 sinks
  within 60 um. The trunk is buffered every 250 um from a ``sg13g2_buf_16``, with
  ``sg13g2_buf_8`` below it. At 100 um the trunk buffers alone added about 1 ns of insertion.
- The tree builder hangs the clock gates and the macros' clock pins on a tree of their own and
  balances it against the registers' tree with delay buffers at the root. Its stock clusters
  of those sinks reach across the die (1.5 mm), so we cluster them by 8 within 150 um.
- The builder splits the sinks of each branch by count, by default no more unevenly than 60:40.
  With the logic in the centre and the macros in the wings, that hung leaf buffers of the centre
  on taps over the wings, up to 1.2 mm away. Those wires gave the worst clock slew of the first
  routed layouts (254 ps at the typical corner, at ``clkbuf_leaf_46_clk_core``), so we allow
  90:10.

After the builder, the flow legalizes the tree's buffers, which the builder puts at the tree's
branch points, some inside macros, propagates the clocks, and then mends the wires that are
still long. The steps that measure slews and arrivals read the propagated tree: read before the
tree, the constraints leave the clocks ideal, and a session then reports other arrivals at the
clock pins than the tree's (0.66 ns against 2.8 ns at a gated clock's flops, on the placement
of the run of ``66842f2``), which is what the delay step below had measured until then. The wire
steps then route from where each driver will stand. The run of ``66842f2`` measured from the
builder's places: the capture clock of port 0's builder, whose tap and flops stand in the BUF
channel once legal, was routed out to the channel's mouth and back through four repeaters, and
its flops were the latest of the tree (3.484 ns at the slow corner on extracted wires). On that
run's placement, with legal places first, the same branch gets no repeater.

- A leaf buffer more than 350 um of wire from its tap moves to the nearest tap of its tree at
  the same depth that has room, so its path keeps its number of buffers.
- Every sink still farther than 350 um gets repeaters (``sg13g2_buf_8``) every 350 um. A sink
  in a channel between macros is reached through the channel's mouth, and the wire is measured
  that way.
- A clock gate (``sg13g2_slgcp_1``) drives its wire weakly, so one that drives more than 60 um
  gets a buffer beside it.
- A gated clock whose registers lie within one trunk spacing gets no buffer on its short
  branches, so its net can carry up to 32 sinks. Such nets are split by place into groups of 8.
- A driver whose slowest sink is over 150 ps at the slow corner on estimated wires becomes a
  ``sg13g2_buf_16``.
- The repeaters make the far branches later than the builder planned. A branch with a flop more
  than 0.22 ns behind its clock's median, at the slow corner on estimated wires, is hung
  higher up its own tree, in up to three rounds. Its head is the first buffer of the chain that
  serves only that branch, or only flops more than 0.11 ns behind the median; the head moves to
  the first net above its tap that a buffer drives, that has room under the fanout limit and
  that lies within 400 um (a trunk leg is up to 380 um), so that the taps' delays leave the
  branch. Only buffers are stepped over, never a clock gate, and nothing is hung on a gate's own
  output, which drives weakly. A branch stays where it is when it reaches a macro clock pin or
  when its earliest flop would then lead the median by more than 0.22 ns. The run of
  ``66842f2`` had the key bank's memory controls by the west key macros 24 buffers deep
  (3.427 ns) and the time counter's ``tod`` registers behind two repeaters on a 471 um wire
  (3.248 ns), against a mean of 2.878 ns.
- Each flop whose clock pin is more than 0.45 ns ahead of the arrival that 99% of its clock's
  flops reach, at the slow corner on estimated wires, gets a ``sg13g2_buf_4`` in front of it (in
  front of its leaf buffer where every load of the leaf is such a flop), in up to three rounds.
  Only flop clock pins are measured and padded. The first build measured every register clock
  pin, clock gates and macros included, against the latest one: a few late outliers then delayed
  nearly every leaf, pads stacked on the gate trees, and 6,771 pads raised the mean insertion by
  about 0.3 ns without cutting the skew (0.944 ns at the slow corner on extracted wires).

Budget
^^^^^^

The budget follows from the period (7.518 ns) and the 5% OCV derates, and holds at every corner
on the flops of each clock:

- Mean insertion at most 3.5 ns. The derates act on the part of the launch and capture paths
  that the two do not share, so a path loses about 10% of that part. The separate register and
  gate trees share only the root, so nearly the whole insertion counts, and 3.5 ns costs at
  most 0.35 ns, under 5% of the period. The tree above holds about 3.0 ns at the slow corner on
  routing estimates.
- Skew at most 0.75 ns (10% of the period) among the flops, and between the flops and the macro
  clock pins. A register pair's skew comes straight out of its setup or hold slack, and the
  worst logic paths were built for the full period less the uncertainty.
- Clock-pin slew at most 150 ps at the typical corner, the specification's limit.

``make check-layout`` measures all three at the slow, typical and fast corners in both modes,
on the sign-off run's extracted parasitics, and fails where one is over.

Once the tree is built, the SDC is read again with propagated clocks, so that every port budget
counts from the mean arrival at the registers. Setup is then repaired at the slow corner with
``scan_en`` held low, as in functional operation, because the scan enable net reaches every
scan flop and in functional mode carries a constant. Hold is repaired at the fast
corner with ``scan_en`` free, so the shift paths into every flop's scan input are repaired
too, with a margin of 30 ps. A second session then repairs hold and removal in the shift mode,
where the reset pins are tester inputs of the shift clock, and a third checks that no
functional figure got worse.

Resets and pins
~~~~~~~~~~~~~~~

Each synchronized reset net with at least 32 reset pins (the core reset, 2,993 pins; the key
capture clear, 512; the fabric reset, 45) is rebuilt at placement as a tree of its own: the
loads are split by place into groups of at most 8, each group gets a buffer at its centre, and
the buffers are grouped again up to the net's driver. Recovery is timed on that tree from
placement on, and the closure stage may not change it.

Every signal port meets a ``sg13g2_buf_4`` at its pin. Every macro input is driven by a
``sg13g2_buf_2`` of its own and every macro output drives a ``sg13g2_buf_4``, both placed at the
pin outside the halo, so the long channel wires are driven by sized cells and the macros' slew
and load limits hold. The unused BIST inputs are tied by cells that each serve one macro over
at most 20 um of its edge.

Test
----

Every flop becomes a scan flop (``sg13g2_sdfrbp_*``) in the flow. There are eight chains,
stitched by placement after global placement: chains 0 to 6 on ``clk_core`` and chain 7 on
``clk_fabric``. The three flops in each domain that enter test mode (below) are left out of the
chains, because they must hold their values through shifting. With ``test_mode`` high the reset
synchronizers pass the reset pins through, so in the shift mode the reset pins are timed as
inputs of the shift clock, with recovery and removal, at 20% of its period like every other
port. In the functional mode both ``test_mode`` and ``scan_en`` are held low.

- Each clock's flops are cut into strips of equal count from west to east, one strip per
  chain, and each strip is walked in 40 um bands, so neighbours in a chain are neighbours on
  the die.
- No chain mixes clocks, so no chain needs a lockup latch.
- The first stage of every other synchronizer is followed in its chain by its own second stage,
  so no chain ends on a first stage and no other flop samples it.
- Each chain ends on a flop with a reset, so that ``scan_out`` is known after reset in
  functional mode, and reaches its port through a buffer of its own.
- The scan enable of every flop is the domain's ``scan_shift``, the same net that drives the
  clock gates' test enable.

At RTL freeze the core chains hold 1,821 or 1,822 flops and the fabric chain 352 (13,100 scan
flops, flow report ``scan_chains.rpt``), so a full unload takes 1,822 shift clocks.

Every register group of eight or more bits that loads under an enable is clocked through
``tsr_clock_gate`` (``sg13g2_slgcp_1``), whose test enable is the unit's ``scan_shift``.

No scan unload may show a key. In each domain ``test_mode`` passes a two-flop synchronizer
(``tsr_sync``) that ``test_mode`` low holds cleared. Its output raises ``key_clear``, and a
third flop, ``armed``, ends it one edge later and from then on lets ``scan_en`` through to
``scan_shift``. Counting the rising edges of the domain's clock after ``test_mode`` rises, the
synchronizer takes the rise at edge 1 (edge 2 if the rise came too close to edge 1), and
``key_clear`` is high for one whole cycle. It clears every register that can hold key material
(the fabric staging words, the commit register, the key capture registers, the pending and next
key buffers, the round key, the state, the chaining value and the tag) by edge 3 or 4, and
``scan_en`` is ignored up to and including that edge, so the first edge that can shift is edge
4 or 5. Because ``key_clear`` comes from flops whatever the phase of the rise, its paths to
every load are timed at the functional clock, and ``make check-test-entry`` confirms that every
load is reached by a timed path. The key capture registers never load while ``test_mode`` is
high, so a capture cycle cannot read a key macro either.

Timing
------

After the scan flop, the 0.226 ns uncertainty and 5% OCV, a cycle has about 5.5 ns of logic and
wire. The paths that set the design are these:

- The AES round: state register, SubBytes, ShiftRows, MixColumns (not in round 10), AddRoundKey
  from the round-key register, and the key mux that selects the stored key at a block's start.
  Each block chains on the previous one, so the round cannot be pipelined, and nothing else may
  be added to it.
- The time counter's fraction and nanosecond sum is a long carry path. It may be split into a
  carry-save or two-stage form as long as every cycle's value is exact.
- The launch-cycle arithmetic (max, ceiling and add on 32.16-bit values) and the predictions'
  multiplications are pipelined. Only the scheduler and the predictor need L, long before the
  launch.
- Every output port is driven from a flop near its pin, and every input reaches its first flop
  near its pin through little logic.

The clock tree stage and the closure repair hold with the slow and fast corners loaded in one
session. A port budget counts from a register's clock pin, whose latency is then mixed between
the two corners, so a path from an input port can look met there and miss when each corner is
timed alone, as sign-off does. The last stage before the final database (flow/hold.tcl) therefore
judges every hold and removal check one corner and one mode at a time on the routed database's
extraction, puts a delay cell in front of each endpoint below the 0.03 ns margin, routes the
change, and fails if the same sessions then find an endpoint below zero.

The same stage keeps every net 20% inside the standard cells' slew limit (2.507 ns) at each
corner. The closure repair buffers a driver only when its net breaks the limit, so a long net can
leave routing just under it, and an ECO that routes the nets over its new cells again can push it
over. Each driver above 2.006 ns gets a buffer beside it, and the check sessions fail if one is
left or if setup slack falls below zero.

Floorplan
---------

The macros are strips that block Metal1 to Metal4, with every signal pin on one long edge. A
north-south signal can pass only where there is no macro, and an east-west signal can cross a
macro only on Metal5, which it shares with the grid. The macros therefore sit on the two short
edges, which carry no pins, in pairs whose pin faces meet across a 100 um channel. In each pair
the upper macro is R0 (pins at its bottom) and the lower one MX (pins at its top), and every
channel opens toward the center.

::

   north  [ mac0_rx mac1_rx ]                  [ mac0_tx mac1_tx ]
   +------------+------------------------------------------+------------+
   | way0  way1 |  parsers   dispatch  scheduler  builders  | BUF0       |
   |  channel  >|                                          |< channel   |
   | way2  way3 |                                          | BUF1       |
   |            |                                          |            |
   | KA key lo  |                                          | KB key lo  |
   |  channel  >|  host, crossings    engine       time     |< channel   |
   | KA key hi  |                                          | KB key hi  |
   | KA sub lo  |                                          | KB sub lo  |
   |  channel  >|                                          |< channel   |
   | KA sub hi  |                                          | KB sub hi  |
   +------------+------------------------------------------+------------+
   south     [ ahb_*  scan  clocks  resets  tod_*  pps_in ]

Macro and group sizes
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 26 10 24

   * - macro (size from the kit's LEF)
     - width x height (um)
     - count
     - area (um\ :sup:`2`)
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 8
     - 745,444
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 4
     - 197,954
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 2
     - 192,533
   * - total
     -
     - 14
     - 1,135,932

No two macros abut, because their Metal1 and Metal2 shapes run up to their edges. Any two
macros keep at least 2 um between them.

- A facing pair is 2 x 118.78 + 100 = 337.56 um high (2 x 136.97 + 100 = 373.94 um for BUF).
- KEY-A and KEY-B are each two pairs (key, then subkey) with a 2 um gap, 784.48 x 677.12 um.
- LIM is two macros side by side over two more, 2 x 416.64 + 2 = 835.28 um wide and
  337.56 um high.
- The west wing (LIM at the north edge, KEY-A at the south edge) is 835.28 um wide and needs
  337.56 + 2 + 677.12 = 1,016.68 um of height.
- The east wing (BUF at the north edge, KEY-B at the south edge) is 784.48 um wide and needs
  373.94 + 2 + 677.12 = 1,053.06 um.

The macros are flush with the core edges. A key channel's mouth carries about 210 nets (128 read
bits, the 64-bit write bus, address and enables) against about 450 free horizontal tracks on
Metal3 and Metal5 at 0.42 um pitch.

Outline
~~~~~~~

The core area is (cell area after scan + macro area) / 0.50. The cell area is the plan's
estimate until the synthesis and scan runs of the frozen RTL give it. The flow writes it in its
synthesis and scan reports.

- Cell area after scan: 8,400 scan flops at 68.95 um\ :sup:`2` (``sg13g2_sdfrbp_1``) are
  0.579 mm\ :sup:`2`, and 23,600 other cells at about 11 um\ :sup:`2` are 0.260 mm\ :sup:`2`,
  for 0.839 mm\ :sup:`2`.
- Core area: (0.839 + 1.136) / 0.50 = 3.95 mm\ :sup:`2`.
- The die is a 3:1 rectangle, and the core ring takes a margin m on every side. With core
  width w and height h, w + 2m = 3 (h + 2m), so w = 3h + 4m. The core area h (3h + 4m) then
  gives h.
- The flow's ring margin is m = 30.24 um, the smallest margin on both the 0.48 um site grid
  and the 3.78 um row grid. With the estimate, h = 1,134 um and w = 3,482 um.
- At RTL freeze the floorplan stage measures 1.421 mm\ :sup:`2` of cells after scan and tie
  cells, so the core area is 5.11 mm\ :sup:`2`, the core 3,976.32 x 1,285.20 um and the die
  4,037.04 x 1,345.68 um. The wings fit with more room than in the estimate.
- The center between the wings is 3,482 - 835 - 784 = 1,863 um wide.
- The east wing leaves 81 um of the core height spare. Below a core height of about 1,080 um
  the wings no longer fit with room to route between the groups. That happens when the cell
  area after scan falls below 0.66 mm\ :sup:`2`, about a fifth under the estimate, and the
  floorplan is then redone before placement rather than squeezed.
- At 50% utilization over the core, the standard cells fill about 30% of the area left beside
  the macros.

The outline is fixed at RTL freeze from the measured cell area and does not change afterwards,
for the ECO either: the floorplan stage sets the die height of 1,345.68 um, and the floorplan
check compares it. Cells added by RTL changes after the freeze (the header sample of each request
slot) raise the utilization at scan replacement above 0.50; the check holds it at most 0.55. An
earlier flow derived the outline again from each build's cell area, which grew the die to
4,082.40 x 1,360.80 um after the header sample and broke the specification's die area.

The RTL is frozen at commit ``b64c102`` ("Engine: a pending key for each request slot"). From
there on an RTL change needs a reason from a report, a review or a failing test. At that commit
synthesis gives 68,219 cells after the synthesis buffers are removed, the cell area after scan
is 1.410 mm\ :sup:`2` (13,100 scan flops) and the macros take 1.136 mm\ :sup:`2`.

Placement of units
~~~~~~~~~~~~~~~~~~

- The engine sits in the south half of the center, between the four key channel mouths, so the
  256-bit key read never crosses a macro. Both key groups are about the same distance away.
- The limiter logic sits at the LIM channel mouth, next to the parsers, which need its answer.
- The parsers sit under the receive pins, left of the center.
- Dispatch and the scheduler sit in the north half of the center, between the parsers and the
  builders.
- The builders sit at the BUF channel mouth, under the transmit pins.
- The host unit and all crossing logic sit at the AHB pins, and the time unit at the TOD pins.

Pins
~~~~

All MAC ports (162 pins) are on the north edge. The receive groups lie over the parsers left of
the center, and the transmit groups over the builders right of the center. Everything else
(189 pins) is on the south edge, with the clock pins at its middle. The short edges carry no
pins. Signal pins are on Metal2 and Metal4. The order on each edge is given in the integration
notes, and the flow's pin script follows it.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

- Metal1 rails follow the cell rows. Metal5 straps run horizontally and TopMetal1 straps
  vertically over the whole core, macros included.
- The macro grids join each macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins to the
  Metal5 straps above it. ``VDDARRAY!`` is on ``VDD``.
- The TopMetal1 straps are the block's supply pins (``VDD``, ``VSS``).
- Signals route on Metal2 to Metal5. TopMetal2 stays empty for the chip.
- The static drop is at most 3% on each rail. The block has one level, so the whole limit is
  its own, measured from its TopMetal1 pins. The chip's grid adds its own drop above them.

The strap widths and pitches are the flow's setup values, held to the 3% limit by the sign-off
IR check on the routed block.

ECO readiness
-------------

A later revision answers over-limit NTP clients with a RATE kiss-of-death (leap 3, stratum 0,
reference ID RATE) unless that port's reply buffer is over half full. It changes the limiter's
decision right after the table read and the builder's header fields, and it must land beside
the LIM and BUF macros on the routed database. The base design prepares for it:

- The limiter's decision stage already receives the buffer occupancy of both ports
  (``buf_used``), unused in the base design.
- The decision is written into the request's slot record (``lim_over``), which the builder
  reads with the rest of the record.
- Placement density stays below about 70% at the LIM channel mouth (the decision stage) and at
  the BUF channel mouth (the header logic), so the ECO's 60 to 120 gates and few flops find room
  on the existing clock leaves and scan chains.

The ECO's specification (*ECO revision* in doc/interface.rst) departs from this plan in one
point. The KoD decision is made in dispatch, in the request's decision cycle, and the header
change in the builders, not in the limiter's decision stage. The limiter's verdict comes while
the frame is still arriving, so an occupancy read there would miss the replies that the port
admits before the request is decided. Synthesis of the base design removes the unused
``buf_used`` input, so the ECO adds the occupancy compare in each builder (one flop a port)
and a few gates in dispatch. The KoD's header fields come from the request slot's own
over-limit flag, since a request over the limit is admitted only as a KoD: the leap indicator,
stratum and reference ID of each slot's header sample are forced while that flag is set, which
serves the header that the engine signs and the header that is sent alike (two sample
registers' 42 bits per port, no new flop). The RTL change is eco/kod.patch, which make applies
to a copy of the frozen RTL; the layout change is the change list flow/tsr/eco.tcl.

Spare cells for the kiss-of-death
---------------------------------

The base layers are released before the customer approves the kiss-of-death, so the base
carries spare cells for exactly that change, and the revision is made by rewiring them in metal
and vias alone. Both revisions then share one set of base-layer masks.

Every spare stands for one gate, flop or diode of the change list (flow/tsr/eco.tcl), as the
same cell, at the place where the change list puts it. A margin is added only where a figure of
the base's placement or repair decides how many cells of a type the change list makes. There
is no general reserve. The sites are found by query on the globally placed design. Figures
quoted from release 1.1 come from its recorded build (the fifth routed pass).

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - site
     - placed at
     - change list
     - margin and its reason
   * - flags, one for each builder
     - the centre of the builder's eight ``buf_free`` registers
     - ``or2_1`` x7, ``and2_1`` x6, ``a221oi_1`` x2, ``a22oi_1`` x2, ``o21ai_1``,
       ``a21o_1`` x2, the occupancy flop
     - none. The compare reads the eight taken flags, whose nets carry one load each.
   * - trunk, one for each builder
     - the centre of its port's two decision sites
     - ``buf_8``
     - none. A new flop drives its loads through a trunk buffer when their centre lies more
       than 150 um away. The occupancy flop stands by ``buf_free[0]``, about 240 um from
       both decision sites of its port on release 1.1's global placement, but the change
       list places its loads between it and their other inputs, so placement decides
       whether each trunk is used.
   * - decision, one for each port and request slot
     - the centre of dispatch's loads of the slot's ``lim_over`` register
     - ``nor2_1``, ``nor2b_1``
     - ``nor2b_1`` x1. The override takes one gate for each net of the flag that reaches
       dispatch. Each flag has one such net in release 1.1, with both dispatch loads on the
       register's own output, but hold or load repair in another base can put a buffer in
       front of one of them. The mended RTL of the sixth pass also reads the flag through an
       inverted net, whose override is an ``or2_1``, which the site does not hold.
   * - driver, one for each port and request slot
     - the slot's ``lim_over`` register
     - ``buf_4``
     - none. A net whose loads the override takes is routed again in full, and one whose
       pins, with the new loads that join it, span over 400 um gets a buffer beside its
       driver to stay under the load limit. The flag's net also feeds the header's flag
       buffer, and in release 1.1's revision the four flag nets spanned 626 to 945 um.
   * - header, one for each parser and request slot
     - each of the slot's 42 leap, stratum and reference ID sample registers, and the
       centres of the flag's tree
     - one ``or2_2`` (bit forced to 1) or ``nor2b_2`` (forced to 0) per register, 13 and 29
       per slot; ``buf_4`` x7 (the flag's buffer and a tree of six for its 42 loads at a
       fanout of 8); one ``antennanp`` at the flag's buffer
     - none. One gate sits at each register's output, so the count follows the fields, not
       the placement. The gate type follows the register's polarity, which synthesis of the
       frozen RTL fixes. Release 1.1's revision needed one diode, on the longest flag net.
   * - identity
     - the centre of ``u_host.ahb_hrdata[0]`` and ``[1]``
     - ``nor2_1``, ``nor4_1`` x2, ``nor3_1``, ``and4_1``, ``nor2b_1``, ``or2_1``
     - none. Each of ``ahb_haddr[2]`` to ``[11]`` gains one load, and the fullest of their
       nets carry 6 of the 8 loads that the fanout limit allows.

This comes to 267 spares: 2 flops, 227 gates, 34 buffers and 4 diodes. By the cells' LEF
areas they take 3,290 um\ :sup:`2`, and their 109 tie cells 791 more (placed on release 1.1's
global placement). Against the frozen core of 5.110 mm\ :sup:`2`, where release 1.1's cells and
macros take 58.4%, utilization rises by 0.08 points.

The spares are placed by flow/spares.tcl after global placement and before scan stitching,
so that detailed placement legalizes them, the chains take the flops, and the clock tree and
routing see them. Spare gates are named ``spare_SITE_CELL_N``, their inputs are tied low
through ``sg13g2_tielo`` cells (at most 8 pins a tie, within 20 um), their outputs are left
open, and they are held with dont_touch so that repair neither sizes nor removes them. The flops
are not held, since the tree builder stops on a held sink. Every spare gate, buffer and diode
keeps one free site on each side through every legalization (placement padding, set by each
stage as it reads the database), so that the metal-only revision can reach its pins and those
of the cells beside it.

The occupancy flops carry the revision's register names in the base already,
``g_port[P].u_builder.buf_over_half$_DFF_PN0_``. Each is a ``sg13g2_sdfrbp_1`` on the
builder's own reset net, with its D tied low, its clock on the root of ``clk_core`` before the
tree, so that it lands on a leaf of the free-running register tree and never below a clock
gate, and its scan input and output in a chain. In the base it holds 0 in every cycle and feeds
only the next scan input, which functional mode does not read, so the base's ``equiv`` and
``rtl`` compare it with nothing. In the revision only its D moves to the occupancy compare, so
``equiv`` and ``rtl`` pair it with the revision's RTL register by name, and [frozen] sees no
cell removed or added. The run record shows from both checks' unproved points that neither
flop was left to random runs. A gated register would need a spare flop and a spare mux, but
the change has none. The layout check counts the spare flops of each clock and fails on any
below a clock gate.

The metal-only revision runs the change list of release 1.1 up to the point where every new
gate has a place and each input a net. Each new gate is then replaced by a free spare of the
same cell: pairs of gate and spare are taken in order of distance, so that every gate gets the
nearest spare that no nearer gate took. The spare's inputs leave their tie and take the gate's
nets, its output takes the gate's output net, and the gate is deleted. Nothing is placed and
fill stays. Every net that gains or loses a pin is routed again, and antennas on the new nets
are repaired by the router's layer jumpers. The all-layer change list of release 1.1 stays
available on the same base (``make eco ECO_MODE=all``), with the occupancy flops taken from the
base. Sign-off of the metal-only revision holds the base layers, placement, clock tree, ports,
pins and outline frozen, and its goals hold added and moved cells at zero.
