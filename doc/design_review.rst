Design review
=============

The plan was reviewed twice by readers who had only the requirements and the plan. Each row
gives the failing case they worked through, its severity, what we changed, and the bench run
(``+test=NAME`` of the top-level testbench) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - DR-1
     - serious
     - At a scheduler depth of 8, line-rate PTP on both ports queues more replies than
       entries while reply slots are still free, so a reply is admitted without an entry and
       its slot leaks.
     - Admission needs a free reply slot and a free scheduler entry, else the request is
       dropped and counted; ``SCHED_DEPTH`` is set within 8 to 16.
     - ``+test=launch`` (line-rate PTP on both ports, ``tx_tready`` held low, counter
       identity afterwards)
   * - DR-2
     - serious
     - Launching on the steerable time counter makes a backward step stall every reply and a
       forward step release them all at once, one of them before its digest check.
     - Launches count on a free-running cycle counter; T2 and T3 come from one reading of the
       time counter after admission.
     - ``+test=time``
   * - DR-3
     - serious
     - Launching when time reaches T3 adds the egress latency to the exchange, 99 cycles at
       200 ns.
     - Launch in cycle L, T3 = time(L) + egress latency; latency table recounted in the
       specification; ``LAT_AUTH`` reset value derived from it.
     - ``+test=latency`` (nonzero egress latency, figure ``auth_latency_cycles``)
   * - DR-4
     - serious
     - A key commit just after a core reset is zeroed by the clear walk that follows.
     - The core is ready only after the walk; until then ``rx_tready`` is low and core
       accesses and commits get ERROR.
     - ``+test=resets``
   * - DR-5
     - serious
     - A scan unload after an exchange shows the key, round key and staging registers, and
       ``scan_en`` shifts with ``test_mode`` low.
     - ``test_mode`` passes a two-flop synchronizer in each domain, whose output raises
       ``key_clear`` for one whole cycle, so every key register is cleared by the third rising
       edge after the rise (the fourth if it came too close to the first); scan enables see
       ``scan_en`` only from the next edge. The clear's paths from these flops to every key
       register are timed at the functional clock.
     - ``+test=keys`` checks that a staged key and the engine's key are cleared in test mode;
       ``make scan-sim`` provisions a key in each group, runs an authenticated exchange on
       each port with ``scan_en`` toggling, enters test mode and unloads every chain of the
       stitched netlist, and finds no 32-bit slice of either key, its subkeys or its round
       keys whose bits differ when the same run is made with a second key pair (a slice whose
       bits are the same under both pairs is noted as a chance match of control state);
       ``make test-scan-sim`` shows the search fails when the key clear is tied off;
       ``make check-test-entry`` (timing of the clear from the entry synchronizer to every key
       register)
   * - DR-6
     - serious
     - A MAC that holds ``tx_tready`` low at a launch, or a link that drops to 100 Mb/s,
       sends signed replies late with a wrong T3.
     - Launch only if ``tx_tready`` was high in the cycle before L, else drop and count;
       link speed and egress latency per port, and a write flushes the port.
     - ``+test=launch``
   * - DR-7
     - moderate
     - A fetch during a key commit reads the new key with the old subkey; a fabric reset
       during a commit leaves a partial key.
     - The core loads the whole commit in one cycle and writes it in four; a fetch of that ID
       waits; staging registers have no reset.
     - ``+test=keys``
   * - DR-8
     - moderate
     - Advancing the free time by the wire time after an idle port lets a plain reply start
       before an authenticated one has left the wire.
     - The free time becomes max(E, F) + W at each admission, with its fraction; a flush
       keeps the end of the wire time of the last reply sent.
     - ``+test=launch``, ``+test=pending_writes`` (its flush section)
   * - DR-9
     - moderate
     - Launch times in nanoseconds fall between clock ticks, so replies leave up to 7.5 ns
       after the time they carry.
     - Launch in cycle L; T3 is the counter's predicted value at L and falls on a tick.
     - every reply of every run (T3 compared with time(L) plus ``EGRESS_LAT``), and
       ``+test=latency``
   * - DR-10
     - moderate
     - Abutted key macros bring Metal2 shapes 0.05 um apart, and L0 beside L1 Metal1 0.12 um.
     - No two macros abut; at least 2 um between macro edges.
     - floorplan check in CI (macro spacing); sign-off ``drc`` on the first routed GDS, clean
       (runs/route_first.rst)
   * - DR-11
     - moderate
     - A core reset in mid-frame makes the parser read the tail as a new frame and pair
       stamps with the wrong frames.
     - MAC contract for ``sof``; after ``rx_tready`` rises the parser discards an
       interrupted frame's tail and keeps later stamps.
     - ``+test=resets`` (core reset at each beat of a request)
   * - DR-12
     - moderate
     - The locked cell ceiling of 60,000 lets synthesis hold 90,000 logic cells.
     - None: the locked value is a ceiling at twice the estimate; the project's own count
       and ``SCHED_DEPTH`` hold the design near 30,000.
     - cell count at each synthesis, recorded in runs/
   * - DR-13
     - moderate
     - The chip's TopMetal2 grid adds its drop to the block's 3%.
     - None in the block: the requirements give 3% for this block; the integration notes
       say that the chip's drop adds above the TopMetal1 pins.
     - sign-off ``ir`` on the first routed GDS, 0.058% (runs/route_first.rst); integration notes
   * - DR-14
     - minor
     - A core of 3,440 x 1,150 um with any ring margin gives a die ratio below 3.
     - The die is 3:1; the core width is 3h + 4m.
     - outline derivation in the specification; floorplan check in CI (die ratio)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - R2-1
     - serious
     - With L rounded up and the free time advanced from L, each authenticated reply at full
       rate falls 0.424 cycle further behind, and after about 2,000 requests one in 340 finds
       no slot.
     - The free time keeps its fraction and only L is rounded up; the MAC contract absorbs
       the remainder, under one cycle, in the interframe gap.
     - ``+test=workload`` (160 requests a port; launches may not drift behind requests)
   * - R2-2
     - serious
     - A step during reception puts T2 (stamped at ``sof``) and T3 (predicted at admission)
       on different scales.
     - The parser keeps the cycle count at ``sof``; T2 and T3 are both computed after
       admission from one reading of the counter.
     - ``+test=time`` (step during reception)
   * - R2-3
     - serious
     - While ``rx_tready`` is low the MAC holds a frame, the next ``sof`` cannot meet its
       contract, and stamps stay shifted by one frame.
     - The MAC drops frames that arrive while ``rx_tready`` is low; stamps queue two deep;
       the parser never stalls and drops requests when its slots are full.
     - ``+test=frames`` (two stamps queued, a frame without its ``sof``) and
       ``+test=resets``
   * - R2-4
     - serious
     - ``tx_tready`` falls in the launch cycle after being high the cycle before, and the
       held reply leaves late with a signed T3.
     - MAC contract: ``tx_tready`` high with ``tvalid`` low guarantees acceptance in the next
       cycle; beats not accepted in their cycle are counted in ``TX_STALLS``.
     - ``+test=launch``
   * - R2-5
     - serious
     - With ``test_mode`` high, a scan capture reads a key macro into the key capture
       registers and a shift unloads it.
     - The key capture registers never load while ``test_mode`` is high, so no gate is added
       in the macro's read path.
     - ``make scan-sim`` loads a scan state that makes both key groups read the provisioned
       keys, pulses two captures and unloads every chain, and finds neither the keys nor the
       macros' outputs; ``make test-scan-sim`` shows it fails when ``test_mode`` is taken
       out of the capture registers' enable
   * - R2-6
     - moderate
     - A stored refill time that wraps every 64 s blocks a client that polls every 64 s.
     - The limiter keeps a theoretical arrival time instead of tokens, and a background walk
       invalidates entries 2^14 ticks in the past, which changes no decision.
     - ``+test=limiter`` (a client that polls seldom)

Review of the header sample
---------------------------

The last sign-off pass showed that a host write to an NTP header register during an
authenticated exchange could send a digest that does not cover the header sent. The change
that followed (*Header registers* under *Replies* in *Interface of tsr*) and a fix of the
enable reads were reviewed before they were built by a reader who had only the requirements,
the plan and the changed sections.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - HS-1
     - fault
     - The engine signed a header formed from the live registers at the engine's block reads,
       while the builder sent one formed at its word writes. A write between the two sent a
       digest that the client rejects; 192 of 204 replies failed when every register was
       written in every cycle of an exchange.
     - Each request slot holds one sample of the six registers, taken in the cycle after the
       last beat, which both the signed and the sent header read.
     - ``+test=header`` (every register written in every cycle from a request's last beat to
       its reply's last beat, both ports, digest against the bytes sent, one written set per
       reply, old or new value by the stated cycle)
   * - HS-2
     - fault
     - An enable that rose between the limiter lookup's beat and the last beat made a request
       with no limiter decision, which held its slot until a core reset. An authenticated
       request whose enable was low only at its key ID beat got no key fetch and was held the
       same way. Two such frames block the port.
     - A frame is a request only if the enables allowed it at the lookup's beat and at its last
       beat, and the key is fetched whatever the enables.
     - ``+test=frames`` (enable changes across a frame)
   * - HS-3
     - fault
     - A first version of that fix read the lookup state of the frame's slot, which a frame
       without a slot does not have: a request with no stamp was then counted in neither
       ``RX_NTP`` nor ``DROP_SLOT``.
     - The lookup's enable decision is a register of the frame, set at the lookup's beat.
     - ``+test=frames`` (a request with no stamp as the first frame after reset)
   * - HS-4
     - remark
     - The port's ``MAC`` and ``IPV4`` registers, ``PTP_CLOCK_ID`` and ``PTP_CFG`` are read
       live while a reply is written, so a write during a reply can mix values and break its
       IPv4 checksum.
     - Stated: software changes them only with the port disabled and its replies sent.
     - Not simulated; a rule for software

Review of the ECO revision
--------------------------

The specification of the ECO revision (*ECO revision* in doc/interface.rst) was reviewed by a
reader who had only the requirements and that specification. The cases named under "covered
by" are runs of the revision's bench (``+test=kod`` on the patched copy, eco/kod_bench.patch)
unless another run is named. "Open" means that no run checks the case yet.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - ECO-1
     - fault
     - The draft said ``DROP_RATE`` stays at zero with both ports at full rate. A KoD's wire
       time (121.3094 cycles) exceeds its request's (121.3088), so in a sustained flood the
       port backs up and over-limit requests are dropped.
     - The full-rate claim is limited to bursts; the sustained drift and its drop rate are
       given under *Load* and *Known limitations*.
     - ``kod_line_rate`` (60 back-to-back over-limit plain requests and 30 authenticated ones
       on each port, all answered). The drift is derived, not simulated: even with a partner
       100 ppm fast it first drops a request after about 3 x 10^4 requests, some 3.6 x 10^6
       cycles, more than twice the cycles that all runs of the bench simulate together, and
       the bench's MAC sends at the nominal rate. Its cause, ``F`` kept with its fraction, is
       checked at every launch of every run.
   * - ECO-2
     - fault
     - The draft's counter rules contradicted each other for a KoD that finds no scheduler
       entry or is flushed.
     - One rule: ``DROP_RATE`` counts over-limit requests dropped at their decision for class
       or occupancy; a KoD candidate ends in ``TX_REPLIES``, ``DROP_BUSY``, ``DROP_LAUNCH``
       or ``DROP_FLUSH``.
     - ``kod_busy``, ``kod_flush``, ``kod_half_full``; counter identity after every case
   * - ECO-3
     - fault
     - Over-limit authenticated NTP clients get no KoD, which narrows the requirement.
     - Fixed: at four or fewer taken slots such a request is decided as an authenticated
       request within the limit (``DROP_KEY``, then ``DROP_BUSY``, then ``DROP_AUTH`` after
       the engine's check) and answered with a signed KoD. The slot's over-limit flag puts
       leap 3, stratum 0 and RATE into both the signed and the sent header.
     - ``kod_classes`` on both ports: a signed KoD for a valid digest, with and without a
       VLAN tag and with a key of each group, its digest checked with the model's CMAC over
       the header sent; ``DROP_AUTH`` for a bad digest, ``DROP_KEY`` for key IDs 7 and 600,
       ``DROP_RATE`` for PTP and, at five taken slots, for authenticated requests whatever
       their key. Signed KoDs at line rate in ``kod_line_rate``.
   * - ECO-4
     - gap
     - A decision while a reply is on the wire could count its slot or not.
     - The cycle before the one that presents the reply's ``tlast`` is the first decision
       that no longer counts it; a delay of the decision by other traffic is free.
     - ``kod_release`` (to within the bench's 8-cycle decision window)
   * - ECO-5
     - gap
     - The cycles at which a failed digest check and an authenticated drop free their slots
       were not given.
     - Given from the exchange's first cycle ``s``: ``s + 37`` after a failed check,
       ``s + 67`` at the end of the exchange.
     - ``kod_auth_release`` (an over-limit request decided in each cycle from three before
       to two after ``s + 37`` behind a failed check, and likewise around ``s + 67`` behind
       an authenticated reply dropped at its launch; ``s`` and the decision cycle are taken
       from the launches of requests on an idle port)
   * - ECO-6
     - gap
     - The decision cycle, and whether the occupancy sees releases of the same cycle, were
       not defined.
     - Decision cycle ``D`` defined (admission ``D + 1``, uncontended the second cycle after
       the last beat); the occupancy is the count at the end of ``D - 1``.
     - ``kod_half_full``, ``kod_ports``, ``kod_two_at_four``
   * - ECO-7
     - gap
     - A ``LINK_SPEED`` write in a KoD's admission cycle had no single outcome.
     - The KoD is flushed, with its ``L`` formed from the ``F`` that the flush sets, and counted
       in ``DROP_FLUSH``.
     - ``kod_flush`` (write 20 cycles after the last beat); ``kod_flush_cycle`` (a
       ``LINK_SPEED`` write swept across the cycle in which a reply launches and a KoD is
       admitted: in the write's own cycle the reply leaves and the KoD is flushed)
   * - ECO-8
     - gap
     - A limiter write during the lookup contradicted "with ``LIM_EN`` low no KoD is sent".
     - The verdict is taken once by the lookup; a write during it applies or not in free
       order, and a write after it has no effect.
     - ``kod_limiter_off``; ``kod_limiter_write`` (``LIM_EN`` cleared at 19 points from
       before the port beat to after the decision: an ordinary reply when the write is in
       effect by the port beat, a KoD when it starts after the decision, either in between,
       and never an ordinary reply after a KoD)
   * - ECO-9
     - remark
     - Over-limit traffic mixed with PTP at line rate backs a port up and delays passing
       replies by about four wire times.
     - Stated under *Load* and *Known limitations*.
     - ``kod_ptp_mix`` (120 PTP Delay_Req alternating with over-limit plain requests at line
       rate on one port: 5 of the last 60 over-limit requests dropped, PTP replies launched
       up to 606 cycles after their last beats)
   * - ECO-10
     - remark
     - KoDs of one port can fill the 8-entry scheduler and cause ``DROP_BUSY`` on the other.
     - Stated under *Load* and *Known limitations*.
     - ``kod_busy``; ``kod_busy_ports`` (five KoDs pending on port 0 leave three scheduler
       entries, and port 1's fourth and fifth passing requests count in ``DROP_BUSY``)
   * - ECO-11
     - remark
     - "Over half full" counts reserved slots, not words written.
     - Stated with the 115-of-256-words example.
     - ``kod_half_full`` (replies held by ``LAT_PLAIN`` 3000 count before their words are
       written)
   * - ECO-12
     - remark
     - The slot release rules are base behaviour but appeared only in the ECO section.
     - Stated as base behaviour that also decides ``DROP_BUSY``.
     - ``kod_release``, ``kod_flush``; base ``DROP_BUSY`` cases of ``+test=launch``
   * - ECO-13
     - remark
     - The base drop order was not restated for KoD candidates.
     - Restated: ``DROP_SLOT``, ``DROP_RATE``, ``DROP_KEY``, ``DROP_BUSY``.
     - ``kod_busy``, ``kod_half_full``, ``+test=limiter``
   * - ECO-14
     - remark
     - Software can count neither KoDs nor over-limit requests.
     - Stated; ``ID`` tells the revisions apart (0x54535202 in the ECO revision).
     - ``+test=frames`` and ``+test=resets`` read ``ID``
   * - ECO-15
     - remark
     - KoDs are not rate-limited and carry real timestamps and the request's poll.
     - No change: the requirement asks only for leap 3, stratum 0 and RATE. Listed under
       *Known limitations*.
     - ``kod_fields`` (every byte of the KoD against the model, both ports, with and
       without a VLAN tag)

Review of the spare cells
-------------------------

The plan for the spare cells and the metal-only revision (*Spare cells for the kiss-of-death*
in the plan) was reviewed by a reader who had only the requirements, the plan and the change
list, and who worked each site through release 1.1's recorded build. The covering runs are the
trial recorded in *Spare cells and the metal-only revision* (runs/spares_trial.rst), which
reached the revision's detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - SP-1
     - serious
     - Release 1.1's revision added one antenna diode, on the port 0 slot 0 flag net (945 um
       of pin span), and the plan kept no spare for it. If the router's jumpers do not clear
       such a net, the metal-only revision has no repair left.
     - One spare ``antennanp`` at each header flag buffer. An antenna round of the metal-only
       revision connects a free spare diode within 50 um of the failing pin, and routes the
       net again with jumpers otherwise.
     - Open. The trial's metal-only revision stopped in detailed routing before its antenna rounds.
   * - SP-2
     - serious
     - The driver-buffer rule measured a flag net's span before the header's flag buffer
       joined it (66 to 102 um, under the 400 um rule), so the four driver spares could
       never be used. With that load the nets span 626 to 945 um.
     - The rule counts the places of the new loads that will join the net, so it fires on
       the flag nets in both revisions, and the four driver spares stand for those buffers.
     - The trial's metal-only revision (``eco: 4 driver buffers on long nets``, each taken from a driver spare)
   * - SP-3
     - serious
     - The identity buffer spare could not be used: the change list fails when every net of
       a signal is full and never splits a net. The plan's load argument was also off by one.
     - Spare removed. The fullest address nets carry 6 of 8 loads, and the stage fails
       plainly if one is full.
     - The trial's metal-only revision (the identity's seven gates took their spares, no tap failed)
   * - SP-4
     - remark
     - The occupancy flop stands by ``buf_free[0]``, about 240 um from its loads, so its trunk
       buffer is always needed, and the ``buf_8`` spare at the flags site lay about 205 um from
       the trunk's place. Port 1's trunk was nearer port 0's spare than its own.
     - The trunk spare goes to the centre of its port's two decision sites, and spares are
       taken in order of distance over all gates, not gate by gate.
     - The trial's metal-only revision (one trunk spare taken; spares taken at most 157 um, on average 28.7 um, from their gates' places)
   * - SP-5
     - remark
     - The split of gates and buffers in the totals was wrong (227 gates and 35 buffers).
     - Totals recounted from the table.
     - the stage's report of spares by site and cell
   * - SP-6
     - remark
     - The ties take about 790 um\ :sup:`2`, not 500, because the header registers are too far
       apart to share them.
     - Figure corrected from the stage run on release 1.1's global placement (109 ties).
     - the same report
   * - SP-7
     - remark
     - The second decision gate was justified by a delayed copy of a flag that feeds only a
       scan input, which the change list does not count as a dispatch load.
     - Reason restated: a hold or load buffer in front of a dispatch load in another base.
     - The trial's metal-only revision (one decision gate per slot taken, the margin gate unused in that base)
   * - SP-8
     - remark
     - The plan named no run that shows the occupancy flops proved, and the revision's
       [frozen] still excepted ``*buf_over_half*``, which would hide a moved or renamed flop.
     - The exception is gone, and the run record gives both checks' unproved points.
     - Open. The revision's ``equiv``, ``rtl`` and ``frozen`` did not run in the trial.

Review of the entry, flush and offset mends
-------------------------------------------

Four mends of the RTL (test-mode entry through a synchronizer, the free time that a flush
keeps, one ``NTP_SEC_OFFSET`` for T2 and T3, and the wait of an authenticated request for its
key before ``DROP_BUSY``) and the one-site padding of the spare gates were reviewed by a reader
who had only the requirements, the plan and a description of each change. No fault was found in
the offset hold, the drop order or the padding.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - RM-1
     - serious
     - A key commit is crossing into the core when ``test_mode`` rises. The core clears
       ``kw_data`` at its third edge, and the fabric clears the staged words only at its fourth
       (up to about four fabric periods later). The core takes the commit in between and loads
       the staged key into ``kw_data``, which the next unload shows.
     - No key commit starts once the core's synchronized ``test_mode`` is set. A
       ``KEY_COMMIT`` write in test mode waits until ``test_mode`` falls.
     - ``make scan-sim`` (entry with a key commit in flight); ``make test-scan-sim`` (case
       ``commit_entry``, the netlist without the commit block, fails it)
   * - RM-2
     - minor
     - The ECO revision's *Where KoD requests meet* still stated that a flush sets F to w, so
       that a KoD admitted in the flush cycle launches at E. With a 110-byte reply sent ten
       cycles before w at 100 Mb/s, its launch cycle is about w + 1,416.
     - The text states L = max(E, ceil(F)) with the F that the flush sets.
     - ``+test=pending_writes`` (its flush section) on the revision bench
   * - RM-3
     - minor
     - An admission decided in the flush cycle w keeps its update of F, although the
       interface says that a flushed admission does not move F.
     - None. The admission decided in w is admitted in w + 1, after the flush, so its reply is
       not flushed and launches, and its wire time must stay in F. A probe that let the flush
       win started the next reply 9.7 cycles inside that wire time.
     - ``+test=launch`` (``LINK_SPEED`` write swept across the admission cycle)
