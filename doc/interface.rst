Interface of tsr
================

The block answers NTP client requests and PTP Delay_Req messages on two MAC ports. This
document is what is seen at its ports and registers. It is written to be verified from.
Cycles are ``clk_core`` cycles unless a clock is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 133 MHz (7.518 ns)
   * - ``clk_fabric``
     - in
     -
     - fabric clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_fabric_n``
     - in
     - async
     - fabric reset, active low
   * - ``macN_rx_tdata[31:0]``, ``tkeep[3:0]``, ``tvalid``, ``tlast``
     - in
     - core
     - received frame, AXI4-Stream, first byte in ``tdata[7:0]``
   * - ``macN_rx_tuser``
     - in
     - core
     - frame is bad (FCS or PHY error); read on the last beat only
   * - ``macN_rx_sof``
     - in
     - core
     - one-cycle strobe, a fixed latency after the frame's SFD
   * - ``macN_rx_tready``
     - out
     - core
     - high whenever the core is ready; never used for back-pressure
   * - ``macN_tx_tdata[31:0]``, ``tkeep[3:0]``, ``tvalid``, ``tlast``
     - out
     - core
     - reply frame, AXI4-Stream
   * - ``macN_tx_sof``
     - out
     - core
     - high with the first beat of each reply
   * - ``macN_tx_tready``
     - in
     - core
     - MAC accepts a beat
   * - ``ahb_*``
     - both
     - fabric
     - AHB-Lite slave, 12-bit address, 32-bit data
   * - ``pps_in``
     - in
     - async
     - one pulse a second, rising edge marks the second
   * - ``tod_sec[47:0]``, ``tod_nsec[29:0]``
     - out
     - core
     - time of day, the time counter of the previous cycle
   * - ``tod_valid``
     - out
     - core
     - time has been set or aligned since the core reset
   * - ``tod_pps``
     - out
     - core
     - high for one cycle when ``tod_sec`` increments
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - test controls, low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     -
     - scan chains, stitched in the layout; each chain ends on a register with a reset, so
       ``scan_out`` is known after reset, and it carries no meaning in functional mode

``N`` is 0 or 1. All MAC frames exclude preamble, SFD and FCS. Every ``tkeep`` is all ones
but on the last beat, where it is contiguous from bit 0.

MAC contract
------------

Receive.
 - ``sof`` is strobed once for each frame that the MAC will deliver, a fixed latency after
   its SFD and no later than the frame's first beat.
 - While ``rx_tready`` is low the MAC drops every frame whose SFD arrives and strobes no
   ``sof`` for it. A frame already started when ``rx_tready`` falls keeps ``tvalid`` high,
   as AXI requires, and is completed once ``rx_tready`` rises.
 - The MAC never withholds a beat inside a frame for more than the frame's own wire time.

The block never lowers ``rx_tready`` for back-pressure, so the MAC never has to buffer
more than one frame. In the first cycle that ``rx_tready`` is high again, a beat with
``tvalid`` high is the tail of an interrupted frame: the block discards beats through its
``tlast``, counts that ``tlast`` like any other, and keeps every stamp taken after
``rx_tready`` rose. Stamps queue, two deep, and each frame's first beat takes the oldest.

Each port holds its requests in two request slots. A frame takes a free slot at its first
beat. A frame that is not a request frees it after its last beat, once a limiter lookup that
it started has been answered. A request keeps its slot until it is dropped or, once
admitted, until its reply is in the buffer and, for an authenticated request, its exchange
has ended. A plain NTP or PTP request frees its slot at most 48 cycles after its admission.
A frame whose first beat finds no stamp or no free slot is discarded, and counted in
``DROP_SLOT`` if it is a request.

Transmit.
 - A first beat accepted in cycle ``c`` goes on the wire a fixed latency after ``c``,
   ahead of any other traffic of the MAC.
 - If ``tx_tready`` is high in a cycle in which ``tx_tvalid`` is low, it stays high in the
   next cycle.
 - Once a first beat is accepted, ``tx_tready`` stays high through ``tlast``.
 - A first beat may come up to one cycle before the previous reply's wire time (its bytes
   plus 24) has ended. The MAC absorbs this in the interframe gap, keeping the average gap.

The block samples ``tx_tready`` every cycle. It presents a reply's beats in consecutive
cycles, ``tvalid`` high from the first beat through ``tlast``. It raises ``tvalid`` for a reply
in its launch cycle ``L`` only if the reply is complete, its request passed its digest check,
and ``tx_tready`` was high in cycle ``L - 1``. Otherwise the reply is dropped and counted. The
block holds ``tvalid`` and the beat until accepted, as AXI requires. ``TX_STALLS`` counts
every cycle in which ``tx_tvalid`` is high and ``tx_tready`` low, so a beat that waits three
cycles counts three.

Requests
--------

A frame is a request when every field below holds. Anything else is counted as a frame and
otherwise ignored.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - field
     - condition
   * - destination MAC
     - the port's ``MAC`` or, for PTP only, 01:00:5E:00:01:81
   * - EtherType
     - 0x0800, or 0x8100 followed by a 16-bit TCI and 0x0800 (one VLAN tag, any TCI)
   * - IPv4 header
     - version 4, IHL 5, header checksum correct (the one's complement sum of the header's ten
       16-bit words is 0xFFFF), no fragment (MF = 0, offset = 0), protocol 17
   * - IPv4 destination
     - the port's ``IPV4`` or, for PTP only, 224.0.1.129
   * - lengths
     - IPv4 total length = 28 + payload, UDP length = 8 + payload, frame length = 14 (18
       with a tag) + IPv4 total length
   * - NTP
     - UDP destination port 123, payload 48 bytes (plain) or 68 bytes (authenticated), mode
       3, version 3 or 4; ``CTRL.NTP_EN`` set
   * - PTP Delay_Req
     - UDP destination port 319, payload 44 bytes, messageType 1, versionPTP 2,
       messageLength 44, domainNumber = ``PTP_CFG.DOMAIN``; ``CTRL.PTP_EN`` set
   * - port
     - ``CTRL.PORTn_EN`` set
   * - last beat
     - ``tuser`` low

The enables (``CTRL.PORTn_EN``, ``CTRL.NTP_EN``, ``CTRL.PTP_EN``) are read twice for each
frame: at the beat that carries the UDP destination port, where the limiter lookup starts, and
at the last beat. A frame is a request only if they allow it at both beats. A frame whose
enable rises between the two is counted as a frame, and one whose enable falls frees its slot
once its lookup has been answered. The key of an authenticated request is fetched at its key
ID beat whatever the enables say.

The UDP checksum is not checked. An authenticated NTP request carries a 32-bit key ID
(payload bytes 48 to 51) and a 16-byte AES-CMAC digest (bytes 52 to 67) computed over the 48
NTP header bytes with the key of that ID. Key IDs 0 to 511 can be provisioned. A request with
a higher key ID, or with a key ID whose stored subkey is zero, is dropped and counted in
``DROP_KEY``. A request whose digest does not match is dropped and counted in ``DROP_AUTH``.

Every request is also checked by the rate limiter (below), and a request over the limit is
dropped and counted in ``DROP_RATE``. A frame that holds a request slot is looked up when its
destination MAC, EtherType, IPv4 header (with a total length of its class), IPv4 destination
and UDP destination port hold and the enables allow it. A frame that is later found bad (UDP
length, NTP or PTP payload fields, frame length or ``tuser``) has already used its credit, and
so has a request within the limit whose key is unknown.

A dropped request is counted once. Before admission the first drop in this order applies:
``DROP_SLOT``, ``DROP_RATE``, ``DROP_KEY``, ``DROP_BUSY``. A request over the limit is
therefore counted in ``DROP_RATE`` whatever its key ID, and its digest is not checked. An
admitted request that is dropped counts in ``DROP_AUTH``, ``DROP_LAUNCH`` or ``DROP_FLUSH``,
whichever takes effect first.

Admission and launch
--------------------

A request is admitted in a cycle ``a`` after its last beat, once its limiter decision, and
for an authenticated request its key, are known. Admission needs a free reply slot of the
port (eight per port) and a free scheduler entry (``SCHED_DEPTH`` shared by both ports);
if either is missing the request is dropped and counted in ``DROP_BUSY``. Each decision sees
the scheduler as it was two cycles before, so when both ports are admitted within a few cycles
one reply more than ``SCHED_DEPTH`` can be pending; the scheduler keeps a spare entry for it. At most one
request is admitted or dropped every other cycle; when both ports have one ready, the port
that was not served last goes first.

At admission the launch cycle ``L`` is fixed. Let ``E = a + LAT + B``, where ``LAT`` is
``LAT_AUTH``, ``LAT_PLAIN`` or ``LAT_PTP`` by class and ``B`` is the number of cycles the
request waits for the AES-CMAC engine (zero for plain NTP and PTP). Let ``F`` be the port's
free time, a cycle count with a 16-bit fraction. Then

- ``L = ceil(max(E, F))``
- ``F`` becomes ``max(E, F) + W``, where ``W = (reply bytes + 24) x BYTE_CYCLES``.

``BYTE_CYCLES`` is 69738, 697377 or 6973770 / 65536 cycles at 1000, 100 or 10 Mb/s
(``LINK_SPEED``). Reply bytes are 90, 110 and 96 for plain NTP, authenticated NTP and
PTP, plus 4 with a VLAN tag. ``F`` carries its fraction forward, so replies at full line
rate keep their average spacing exactly and the sustained rate holds at any scheduler depth.
A write to a port's ``LINK_SPEED`` or ``EGRESS_LAT`` takes effect in one cycle ``w`` and sets
the port's ``F`` to the later of ``w`` and ``L + W`` of the port's last reply sent (counted in
``TX_REPLIES``), where ``L``, at or before ``w``, is that reply's launch cycle and ``W`` its
wire time at the ``LINK_SPEED`` in force in ``L - 1``. The flushed replies give their wire time
back.

The launch cycle ``L`` is the cycle in which the reply's first beat is presented
(``tx_tvalid`` high). Launches are counted on a free-running cycle counter that time steps,
sets and 1PPS alignment never move. The engine takes 66 cycles an exchange and starts an
admitted exchange in the cycle after admission or when it finishes the previous one; ``B``
is that wait. With the reset value of ``LAT_AUTH`` (74) an authenticated reply is complete
before its launch cycle. Under any traffic and register writes, every plain NTP reply is
complete before its launch cycle from ``LAT_PLAIN`` 45 and every PTP reply from ``LAT_PTP`` 46,
with or without a VLAN tag; the reset values (50) are above both. These values are needed when
the time reading (below) comes 12 cycles late while, after a ``LINK_SPEED`` or ``EGRESS_LAT``
write, the digest of a flushed authenticated reply of the port is written to its buffer. A
reply that is not complete at ``L``, or whose ``tx_tready`` was low in ``L - 1``, is dropped
and counted in ``DROP_LAUNCH``.

Timestamps. T2 and T3 are taken from one reading of the time counter, made after admission in
``a + 6`` or, while the other port's reading or a ``TIME_ADDEND`` write goes first, up to 12
cycles later. So they are on one time scale whatever steps or alignments happen before or
after, and a step between admission and the reading is in both:

- T2 = time(``sof`` cycle) - ``INGRESS_LAT``
- T3 = time(``L``) + ``EGRESS_LAT``

where time(c) is the counter's value in cycle c as predicted from that reading by its addend,
truncated to whole nanoseconds. Without a step, set, alignment or addend write between the
``sof`` cycle and ``L``, time(``sof``) and time(``L``) equal the values seen on ``tod_sec``
and ``tod_nsec`` one cycle later.

The NTP form of a time is seconds + ``NTP_SEC_OFFSET`` (modulo 2^32), with the
``NTP_SEC_OFFSET`` of the reading's cycle for T2 and T3 alike, and the fraction
``(ns x 18446744074) >> 32``. The PTP form is the 48-bit seconds and the 32-bit nanoseconds.

Authenticated exchange latency. From a request's last beat to its reply's first beat, with
the engine idle, both other conditions met and the port's ``F`` in the past, the count is at
most 81 cycles.

Replies
-------

Ethernet: destination = request's source MAC (PTP to multicast: 01:00:5E:00:01:81),
source = port's ``MAC``, the request's VLAN tag if it had one, EtherType 0x0800.

IPv4: 0x45, DSCP/ECN 0, total length, identification 0, flags DF (0x4000), TTL 64, protocol
17, header checksum, source = port's ``IPV4``, destination = request's source (PTP to
multicast: 224.0.1.129).

UDP: NTP source port 123, destination = request's source port; PTP source and destination
port 320. Length; checksum 0.

NTP reply header (48 bytes):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bytes
     - content
   * - 0
     - LI = ``NTP_CFG.LEAP``, VN = request's VN, mode 4
   * - 1, 2, 3
     - ``NTP_CFG.STRATUM``, request's poll, ``NTP_CFG.PRECISION``
   * - 4 to 15
     - ``NTP_ROOT_DELAY``, ``NTP_ROOT_DISP``, ``NTP_REFID``
   * - 16 to 23
     - ``NTP_REF_SEC``, ``NTP_REF_FRAC``
   * - 24 to 31
     - originate = request's transmit timestamp (bytes 40 to 47)
   * - 32 to 39
     - receive = T2
   * - 40 to 47
     - transmit = T3

An authenticated reply adds the request's key ID and the AES-CMAC-128 digest of the 48
reply header bytes, with the same key.

Header registers. ``NTP_CFG``, ``NTP_ROOT_DELAY``, ``NTP_ROOT_DISP``, ``NTP_REFID``,
``NTP_REF_SEC`` and ``NTP_REF_FRAC`` are sampled once for each NTP request, in the cycle
after the cycle of its last beat. Every field of the reply header that comes from these
registers is taken from that sample, both in the header that is sent and, for an
authenticated reply, in the header that the digest covers. So the digest always matches
the bytes on the wire, and a reply shows all six registers as they were in that one cycle.

Let ``w`` be the cycle in which a write to one of these registers takes effect, the first
cycle in which the register holds the new value. It lies within the write's AHB transfer.
A reply whose request's last beat comes in cycle ``w - 2`` or earlier carries the old value,
and a reply whose request's last beat comes in cycle ``w - 1`` or later carries the new
value. Writes to two registers take effect in two cycles, so a request sampled between them
carries the first register's new value and the second register's old one. Reads of these
registers return the last value written, whatever replies are pending.

The port's ``MAC`` and ``IPV4`` registers and ``PTP_CLOCK_ID`` and ``PTP_CFG`` are not sampled
this way. The builder reads them while it writes a reply, so a write to one of them while the
port has replies pending can give a reply that mixes old and new values, with an IPv4 header
checksum that does not match its source address. Software must change them only while the
port is disabled and its replies have been sent.

PTP Delay_Resp (54 bytes): byte 0 = request's transportSpecific nibble and messageType 9;
byte 1 = request's byte 1; messageLength 54; domainNumber copied; byte 5 zero; flags zero
but the unicast flag (byte 6 bit 2) copied; correctionField copied; bytes 16 to 19 zero;
sourcePortIdentity = ``PTP_CLOCK_ID`` and port number N + 1; sequenceId copied;
controlField 3; logMessageInterval = ``PTP_CFG.LOG_INTERVAL``; receiveTimestamp = T2 in PTP
form; requestingPortIdentity = request's sourcePortIdentity. A PTP request sent to
224.0.1.129 is answered to that group, any other to its sender.

All multi-byte fields are in network order.

Rate limiter
------------

The limiter keeps one entry for each of up to 1,024 clients in a 4-way table of 256 sets.
The hash ``h`` is the CRC-32 (polynomial 0x04C11DB7, reflected, initial value and final
XOR 0xFFFFFFFF, as in Ethernet) of the four bytes of (client IPv4 address XOR ``LIM_SEED``)
in network order. The set is ``h[7:0]`` and the tag ``h[22:8]``. An entry holds a valid
bit, the 15-bit tag and a 16-bit theoretical arrival time ``TAT``.

Time counts in ticks of ``LIM_PRESCALE + 1`` cycles, as a 16-bit tick count ``t`` that wraps.
``t`` is zero at the core reset and advances when a cycle counter, also cleared then, reaches
or exceeds ``LIM_PRESCALE``, and the counter then restarts from zero. A lookup uses ``t`` of
the cycle in which it compares the entries of its set: the eighth cycle after the beat that
carries the UDP destination port, later while other lookups or a walk step go first, and
always before the decision.
A lookup of a client whose entry is found passes when ``TAT - t`` (as a signed 16-bit value)
is at most ``LIM_TOLERANCE``; it then sets ``TAT = max(TAT, t) + LIM_INTERVAL`` (the maximum
taken on the signed difference). Over the limit, the entry is left unchanged. A client with no
entry passes and gets one with ``TAT = t + LIM_INTERVAL``, in the first invalid way, else in
the way with the smallest ``TAT - t`` (the lowest way on a tie). So ``LIM_TOLERANCE / LIM_INTERVAL``
requests can follow the first one in a burst, and one more passes every ``LIM_INTERVAL``
ticks. ``LIM_INTERVAL`` times (burst + 1) must stay below 2^14 ticks.

A background walk visits one set every 256 cycles and invalidates each entry whose ``TAT``
lies 2^14 or more ticks in the past (``t - TAT`` at least 16384 as a signed value). Such an
entry would pass with a full burst anyway, so the walk changes no decision; it keeps ``TAT - t``
from wrapping for clients that poll seldom. A full walk takes 65,536 cycles, which is
shorter than 2^14 ticks only if ``LIM_PRESCALE`` is at least 3; smaller values are for tests. Lookups and walk steps are done one at a time in
arrival order, so two lookups of one set see each other's update. With ``CTRL.LIM_EN`` low
every request passes and no lookup touches the table; the walk goes on.

Keys
----

Each key ID holds a 128-bit AES key and the 128-bit CMAC subkey K1 = dbl(AES_K(0^128)),
both computed and written by the host (RFC 4493, section 2.3). Only K1 is needed because
the NTP header is three whole blocks. A key ID whose stored K1 is zero is unprovisioned.
Keys are written, never read: the host writes the eight ``KEY_DATA`` words and then the key
ID to ``KEY_COMMIT``. ``KEY_DATA3`` holds key bytes 0 to 3 (byte 0 in bits 31:24) and
``KEY_DATA0`` bytes 12 to 15; ``KEY_DATA7`` to ``KEY_DATA4`` hold K1 likewise. The commit is
complete when the AHB transfer ends. An exchange fetches its key when its key ID arrives;
a fetch of the key ID being committed waits until the commit is complete, so an exchange
uses either the old key and subkey or the new ones, never a mix.

Time counter
------------

The counter holds seconds (48 bits), nanoseconds (30 bits) and a 32-bit fraction of a
nanosecond. Each cycle it adds ``TIME_ADDEND`` (whole ns in ``TIME_ADDEND_NS``, fraction in
``TIME_ADDEND_FRAC``, reset 7.518 ns), carrying into seconds at 10^9 ns. The seconds are
PTP (TAI) seconds; ``NTP_SEC_OFFSET`` converts to NTP seconds (reset 2,208,988,763, the
offset of 1 January 1900 less 37 leap seconds). The counter takes a new addend only when no
time reading or ``TIME_CMD`` command still uses the old one, so after a ``TIME_ADDEND_NS`` or
``TIME_ADDEND_FRAC`` write that takes effect in cycle ``w`` (the first cycle in which the
register holds it) it adds the new value from cycle ``w + 8`` at the latest, at most 5 cycles
after the write's AHB transfer ends.

A ``TIME_CMD`` write takes effect in one cycle within its AHB transfer, in this order if
several bits are set: ``SET`` loads ``TIME_SET_*`` with a zero fraction (the addend is not
added in that cycle); ``STEP`` adds the signed ``TIME_STEP_SEC`` and ``TIME_STEP_NS`` (its
magnitude below 10^9) on top of that cycle's addend; ``SNAP`` copies the counter, after ``SET``
and ``STEP``, into ``TIME_SNAP_*``. With ``SET`` and ``STEP`` in one write the counter takes
``TIME_SET_*`` plus the step, without the addend. ``tod_valid`` rises on the first ``SET`` or
1PPS alignment after a core reset.

1PPS. ``pps_in`` passes a two-flop synchronizer and is sampled at each rising edge of
``clk_core``. The first sample's cycle is the cycle at whose end ``pps_in`` is first sampled
high, and a rising edge is detected three cycles after it. The block captures the time of the
first sample's cycle, time(detect) - 3 x ``TIME_ADDEND``, in ``PPS_CAPT_*`` and counts it in
``PPS_COUNT``. With ``PPS_CTRL.ALIGN`` set it also aligns the counter in the detect cycle: from
the cycle after the detect cycle the counter reads as if the first sample's cycle had been the
whole second nearest to its time (nanoseconds below 5 x 10^8 round down), with a zero fraction.

Registers
---------

Word addresses; every access is a 32-bit word (``hsize`` = 2). Fabric registers are
always accessible. Core registers (0x100 and above) and ``KEY_COMMIT`` writes take wait
states while the transfer crosses into the core, about ten fabric cycles, and get an ERROR
response while the core is in reset or not ready. Other sizes, and writes to read-only
registers, get an ERROR response. Unmapped addresses read zero and ignore writes. Bits outside
a register's fields read as zero and are ignored when written, so ``KEY_COMMIT`` takes the key
ID from bits 8:0 alone and ``TIME_CMD`` ignores bits 31:3.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 14 46

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - R
     - 0x54535201
     - block identifier
   * - 0x004
     - ``STATUS``
     - R
     - 0
     - bit 0 core ready, bit 1 key commit in progress
   * - 0x008
     - ``KEY_COMMIT``
     - W
     -
     - bits 8:0 key ID; writes ``KEY_DATA0..7`` to that ID; reads return 0
   * - 0x020 + 4i
     - ``KEY_DATAi``
     - W
     - none
     - key staging, i = 0 to 7; reads return 0
   * - 0x100
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``PORT0_EN``, 1 ``PORT1_EN``, 2 ``NTP_EN``, 3 ``PTP_EN``, 4 ``LIM_EN``
   * - 0x104
     - ``LAT_AUTH``
     - RW
     - 74
     - class latency, cycles, bits 15:0
   * - 0x108
     - ``LAT_PLAIN``
     - RW
     - 50
     -
   * - 0x10C
     - ``LAT_PTP``
     - RW
     - 50
     -
   * - 0x110
     - ``NTP_CFG``
     - RW
     - 0x00E51003
     - bits 1:0 ``LEAP``, 15:8 ``STRATUM``, 23:16 ``PRECISION``
   * - 0x114
     - ``NTP_ROOT_DELAY``
     - RW
     - 0
     -
   * - 0x118
     - ``NTP_ROOT_DISP``
     - RW
     - 0
     -
   * - 0x11C
     - ``NTP_REFID``
     - RW
     - 0
     -
   * - 0x120
     - ``NTP_REF_SEC``
     - RW
     - 0
     - reference timestamp, seconds
   * - 0x124
     - ``NTP_REF_FRAC``
     - RW
     - 0
     - reference timestamp, fraction
   * - 0x128
     - ``NTP_SEC_OFFSET``
     - RW
     - 0x83AA7E5B
     -
   * - 0x130
     - ``PTP_CLOCK_ID_HI``
     - RW
     - 0
     - clockIdentity bytes 0 to 3
   * - 0x134
     - ``PTP_CLOCK_ID_LO``
     - RW
     - 0
     - clockIdentity bytes 4 to 7
   * - 0x138
     - ``PTP_CFG``
     - RW
     - 0
     - bits 7:0 ``DOMAIN``, 15:8 ``LOG_INTERVAL``
   * - 0x140
     - ``LIM_INTERVAL``
     - RW
     - 0
     - ticks, bits 15:0
   * - 0x144
     - ``LIM_TOLERANCE``
     - RW
     - 0
     - ticks, bits 15:0
   * - 0x148
     - ``LIM_PRESCALE``
     - RW
     - 0xFFFFF
     - cycles per tick minus one, bits 23:0
   * - 0x14C
     - ``LIM_SEED``
     - RW
     - 0
     -
   * - 0x180
     - ``TIME_ADDEND_NS``
     - RW
     - 7
     - bits 7:0
   * - 0x184
     - ``TIME_ADDEND_FRAC``
     - RW
     - 0x849BA5E3
     -
   * - 0x188
     - ``TIME_SET_SEC_HI``
     - RW
     - 0
     - bits 15:0, seconds 47:32
   * - 0x18C
     - ``TIME_SET_SEC_LO``
     - RW
     - 0
     -
   * - 0x190
     - ``TIME_SET_NS``
     - RW
     - 0
     - bits 29:0
   * - 0x194
     - ``TIME_STEP_SEC``
     - RW
     - 0
     - signed
   * - 0x198
     - ``TIME_STEP_NS``
     - RW
     - 0
     - signed
   * - 0x19C
     - ``TIME_CMD``
     - W
     -
     - bit 0 ``SET``, 1 ``STEP``, 2 ``SNAP``; reads return 0
   * - 0x1A0
     - ``TIME_SNAP_SEC_HI``
     - R
     - 0
     -
   * - 0x1A4
     - ``TIME_SNAP_SEC_LO``
     - R
     - 0
     -
   * - 0x1A8
     - ``TIME_SNAP_NS``
     - R
     - 0
     -
   * - 0x1C0
     - ``PPS_CTRL``
     - RW
     - 0
     - bit 0 ``ALIGN``
   * - 0x1C4
     - ``PPS_CAPT_SEC_HI``
     - R
     - 0
     -
   * - 0x1C8
     - ``PPS_CAPT_SEC_LO``
     - R
     - 0
     -
   * - 0x1CC
     - ``PPS_CAPT_NS``
     - R
     - 0
     -
   * - 0x1D0
     - ``PPS_COUNT``
     - R
     - 0
     -
   * - 0x200 + 0x80N
     - ``MAC_HI``
     - RW
     - 0
     - port N MAC bytes 0 and 1 in bits 15:0
   * - 0x204 + 0x80N
     - ``MAC_LO``
     - RW
     - 0
     - bytes 2 to 5
   * - 0x208 + 0x80N
     - ``IPV4``
     - RW
     - 0
     -
   * - 0x20C + 0x80N
     - ``LINK_SPEED``
     - RW
     - 0
     - 0 = 1000, 1 = 100, 2 or 3 = 10 Mb/s; a write flushes the port
   * - 0x210 + 0x80N
     - ``EGRESS_LAT``
     - RW
     - 0
     - ns, bits 15:0; a write flushes the port
   * - 0x214 + 0x80N
     - ``INGRESS_LAT``
     - RW
     - 0
     - ns, bits 15:0
   * - 0x240 + 0x80N + 4k
     - counters
     - R
     - 0
     - k below; 32 bits, wrapping

Counters, k = 0 to 12: ``RX_FRAMES`` (every accepted beat with ``tlast``, the tail of an
interrupted frame included), ``RX_ERRORS`` (those with ``tuser``),
``RX_NTP``, ``RX_PTP`` (requests that met every field condition), ``DROP_SLOT`` (no request
slot or no stamp), ``DROP_RATE``, ``DROP_KEY``, ``DROP_AUTH``, ``DROP_BUSY``,
``DROP_LAUNCH``, ``DROP_FLUSH``, ``TX_REPLIES``, ``TX_STALLS``. Every request ends in exactly
one drop counter or in ``TX_REPLIES``, so once the port is idle ``RX_NTP + RX_PTP`` equals
the sum of the drop counters and ``TX_REPLIES``.

A flush in cycle ``w`` marks every reply of the port that was admitted in or before ``w``
and whose launch cycle is after ``w``. Each is dropped in its launch cycle and counted in
``DROP_FLUSH``, and its slot is freed then. A reply whose launch cycle is ``w`` or earlier
leaves as planned, and a request admitted after ``w`` is not flushed. A reply whose digest
check fails frees its slot and scheduler entry when the check completes. A flushed reply whose
digest check fails before its launch cycle counts in ``DROP_AUTH``.

Where requests meet
-------------------

- Both ports want the engine: exchanges run in admission order, and one admission happens
  at most every other cycle, alternating between ports when both are ready.
- Two requests of one port ready for admission: they are decided in free order, so a younger
  request can be admitted or dropped before an older one that still waits for its key, for
  the engine or for the port's previous admission. Each request keeps its own fetched key
  while it waits. A port's replies leave in the order of their admission, because every
  launch cycle is at or after ``F``, which each admission moves past its own launch cycle.
  The reply to a request can therefore leave before the reply to an older request of its
  port only if its last beat came before the older request was admitted.
- Key commit against key fetch: a fetch of the key ID being committed waits for the commit;
  other fetches may go before or after it, and the order is free.
- Host time step or set against pending launches: launch cycles never move, and T2 and T3
  of an admitted reply keep the scale they were computed on.
- Clear walk against commit: a commit before the core is ready gets an ERROR response and
  writes nothing.
- Two lookups of one limiter set: done in arrival order, the second sees the first's
  update; a walk step and a lookup likewise.
- AHB access against a core reset: a core-register access gets an ERROR response if the
  core is in reset or not ready when the transfer starts, or when its request reaches the
  core. A core reset that begins less than three ``clk_fabric`` cycles before the response
  is not yet seen through the synchronizers, so that transfer may end OKAY; a write it
  carried is then cleared by the reset anyway.
- ``LINK_SPEED`` or ``EGRESS_LAT`` write in cycle ``w`` against an admission in ``w``: the
  admitted reply is flushed, while a reply whose launch cycle is ``w`` leaves.
- Launches of both ports in one cycle are independent.

Resets
------

A core reset (``rst_core_n`` low) clears requests, replies, configuration, counters and
time, drops ``macN_rx_tready`` and ``macN_tx_tvalid`` at once, and makes core accesses
return ERROR. After it ends, a clear walk zeroes both tables in 256 cycles, and only then
does the core count as ready (``STATUS`` bit 0; ``rx_tready`` rises). Keys are lost.

A fabric reset (``rst_fabric_n`` low) ends any AHB transfer and aborts a crossing on both
sides; the core keeps serving and its registers keep their values. ``KEY_DATA`` registers
have no reset, so a fabric reset during a commit cannot write a partial key: the core takes
all 256 bits and the key ID in one cycle or not at all.

Minimum lengths: ``rst_core_n`` low for at least 4 ``clk_core`` cycles and 3 ``clk_fabric``
cycles; ``rst_fabric_n`` low for at least 4 ``clk_fabric`` cycles and 3 ``clk_core``
cycles. Both resets are released through two-flop synchronizers: the reset of a domain
ends at the second rising edge of its clock after the pin rises. An AHB transfer may start in
the first ``clk_fabric`` cycle after that edge, and the host bus must not start one earlier.
A core access in the first cycles after the core reset ends gets an ERROR response, because
the clear walk is running.

Test mode
---------

With ``test_mode`` high the reset synchronizers pass the reset pins through. ``test_mode`` is
synchronized to ``clk_core`` and to ``clk_fabric``. Counting the rising edges of each clock
after ``test_mode`` rises, every register of that clock's domain that can hold key material is
cleared by edge 3, or by edge 4 if the rise came too close to edge 1, and ``scan_en`` is
ignored up to and including that edge. The first edge that can shift is edge 4 or 5. The key
macros' read data is never captured while ``test_mode`` is high. From the ``clk_core`` edge at
which the core's synchronized ``test_mode`` rises, no key commit starts, so a ``KEY_COMMIT``
write then waits until ``test_mode`` falls.

ECO revision
------------

The block ships in two revisions. The ECO revision answers an NTP request that is over the limit,
plain or authenticated, with a RATE kiss-of-death (KoD) instead of dropping it, unless the reply
buffer of its port is over half full, that is, unless more than four of the port's eight reply
slots are taken when the request is decided. Everything else in this document holds for both
revisions, and this section states only what the ECO revision adds or changes.

Kiss-of-death decision
~~~~~~~~~~~~~~~~~~~~~~

A request is over the limit when its lookup finds the client's entry and ``TAT - t`` exceeds
``LIM_TOLERANCE`` (see *Rate limiter*). These are exactly the requests that the base revision
drops. The limiter's verdict is the same in both revisions, and a KoD leaves the client's entry
unchanged.

The verdict is taken once, by the lookup, which starts at or after the beat that carries the UDP
destination port and ends before the request is decided. A request is over the limit only if
``CTRL.LIM_EN`` is set both when its lookup starts and when it ends. A request looked up while
``LIM_EN`` is low is never over the limit and never gets a KoD. Once the lookup has ended, no
register write changes the verdict, so a request found over the limit gets its KoD (or its
``DROP_RATE``) even if ``LIM_EN`` is cleared before its decision.

Each over-limit request is decided like any other request. The outcome depends on its class and
on the occupancy of its own port's reply buffer in its decision cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - over-limit request
     - slots taken at its decision
     - outcome
   * - plain NTP
     - 0 to 4
     - admitted as a KoD (see *Admission of a KoD*)
   * - plain NTP
     - 5 to 8
     - dropped, ``DROP_RATE``
   * - authenticated NTP
     - 0 to 4
     - decided as an authenticated request within the limit and answered with a signed KoD (see
       *Admission of a KoD*)
   * - authenticated NTP
     - 5 to 8
     - dropped, ``DROP_RATE``
   * - PTP Delay_Req
     - any
     - dropped, ``DROP_RATE``

An authenticated client discards an unsigned reply, so its KoD is signed. From its decision on,
an over-limit authenticated request at an occupancy of 0 to 4 is handled exactly as an
authenticated request within the limit. A key ID above 511 or an unprovisioned key drops it in
``DROP_KEY``, and a full scheduler in ``DROP_BUSY``. Otherwise it is admitted, the engine checks
its digest and drops it in ``DROP_AUTH`` if the digest does not match, and its reply is a KoD that
carries the request's key ID and a digest made with the request's key. At an occupancy of 5 to 8
it is dropped in ``DROP_RATE`` before its key is looked at, so its digest is not checked, as in
the base revision.

The occupancy is read in the decision cycle, not at the limiter's table read. The table read
comes while the frame is still arriving, and a count taken there would miss the replies that
the port admits before this request is decided.

Decision cycle and occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every request that reaches admission is admitted or dropped in exactly one cycle, its decision
cycle ``D``. An admitted request's admission cycle (``a`` in *Admission and launch*) is
``D + 1``. With no decision of either port in ``D - 1``, no admission of its own port still in
flight and its limiter verdict known, a request is decided in the second cycle after the cycle
of its last beat. Otherwise its decision comes later, by an amount that depends on the other
port's traffic and on the port's previous admission, and that is free.

An authenticated request that is not dropped for its occupancy is decided only once its key is
known and, if it is to be admitted, once the engine can take it (see *Admission and launch*).
The occupancy of its actual decision cycle applies, as for every request.

The occupancy in ``D`` is the number of the port's reply slots that are taken at the end of
``D - 1``. Every admission of the port decided before ``D`` is counted, because decisions are at
least two cycles apart. A slot stops counting as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - the reply
     - first decision cycle that no longer counts its slot
   * - is sent
     - the cycle before the one in which its last beat (``tlast``) is presented
   * - is dropped in its launch cycle ``L`` (``DROP_LAUNCH`` or ``DROP_FLUSH``)
     - ``L + 1``
   * - fails its digest check
     - ``s + 37``, where the check completes in ``s + 35``
   * - is authenticated and dropped in ``L`` before its exchange has ended
     - ``s + 67``, or ``s + 37`` if its check fails

Here ``s = a + 1 + B`` is the first cycle of the reply's exchange in the engine, which runs to
``s + 65``. A slot counts from the admission of its reply, before any of the reply's words are
written. A flushed reply keeps its slot until its launch cycle, so a flush does not make room for
a KoD at once.

These slot rules are those of the base revision, where the same count decides whether a reply
slot is free for admission (``DROP_BUSY``).

When a request's decision is delayed by the other port or by its own port's previous
admission, a slot released during that wait may or may not be counted. Both outcomes are
allowed, and the one given by the occupancy in the actual decision cycle applies.

Admission of a KoD
~~~~~~~~~~~~~~~~~~

A plain request that gets a KoD is admitted as a plain NTP request that passed the limiter (see
*Admission and launch*). Its class latency is ``LAT_PLAIN``, its reply is 90 bytes (94 with a
VLAN tag), and ``L``, ``F``, T2 and T3 follow the same rules.

An authenticated request that gets a KoD is admitted as an authenticated request that passed the
limiter. Its class latency is ``LAT_AUTH``, it waits ``B`` cycles for the engine, its reply is
110 bytes (114 with a VLAN tag), and it is launched only if its digest check passed. The
81-cycle bound on the authenticated exchange holds for it as for every authenticated request.

A KoD always finds a free reply slot, because at most four of the eight are taken. If no
scheduler entry is free, it is dropped and counted in ``DROP_BUSY``. An admitted KoD is
launched, dropped or flushed like any other reply.

KoD reply
~~~~~~~~~

The Ethernet, IPv4 and UDP headers of a KoD are those of a plain NTP reply, or of an
authenticated one for an authenticated request (see *Replies*). Its NTP header differs from a
normal reply only in the leap indicator, the stratum and the reference ID.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bytes
     - content
   * - 0
     - LI = 3, VN = request's VN, mode 4
   * - 1, 2, 3
     - stratum 0, request's poll, ``NTP_CFG.PRECISION``
   * - 4 to 11
     - ``NTP_ROOT_DELAY``, ``NTP_ROOT_DISP``
   * - 12 to 15
     - reference ID "RATE" (0x52, 0x41, 0x54, 0x45)
   * - 16 to 23
     - ``NTP_REF_SEC``, ``NTP_REF_FRAC``
   * - 24 to 31
     - originate = request's transmit timestamp (bytes 40 to 47)
   * - 32 to 39
     - receive = T2
   * - 40 to 47
     - transmit = T3

``NTP_CFG.LEAP``, ``NTP_CFG.STRATUM`` and ``NTP_REFID`` never appear in a KoD. Its other fields
from the header registers come from the request's one sample (see *Header registers*). T2 and T3
are real times, as in a normal reply. LI 3 and stratum 0 mark the server as unsynchronized, and
the originate field lets the client match the KoD to its request.

A signed KoD adds the request's key ID and the AES-CMAC-128 digest of the 48 header bytes in the
table above, made with the request's key. The digest covers exactly the header that is sent, with
LI 3, stratum 0 and RATE.

Counters
~~~~~~~~

In the ECO revision ``DROP_RATE`` counts the over-limit requests that are dropped in their
decision cycle for their class (PTP) or for their port's occupancy. An over-limit NTP request
decided at an occupancy of 0 to 4 is handled as a passing request of its class from then on and
never counts in ``DROP_RATE``.

- A plain one ends in ``TX_REPLIES``, ``DROP_BUSY``, ``DROP_LAUNCH`` or ``DROP_FLUSH``.
- An authenticated one ends in ``DROP_KEY`` or ``DROP_BUSY`` at its decision or, once admitted,
  in ``DROP_AUTH``, ``DROP_LAUNCH``, ``DROP_FLUSH`` or ``TX_REPLIES``.

Before admission the first drop in this order applies: ``DROP_SLOT``, ``DROP_RATE``,
``DROP_KEY``, ``DROP_BUSY``. The occupancy is therefore judged before the key and the scheduler.
An over-limit authenticated request at five or more taken slots counts in ``DROP_RATE`` whatever
its key ID, and one at four or fewer with a key ID above 511 or an unprovisioned key counts in
``DROP_KEY``. An over-limit PTP request counts in ``DROP_RATE`` at any occupancy. An admitted KoD
that is not sent counts in ``DROP_AUTH``, ``DROP_LAUNCH`` or ``DROP_FLUSH``, whichever takes effect
first, as every admitted request does. A signed KoD whose request digest does not match therefore
counts in ``DROP_AUTH``.

Every request still ends in exactly one counter, so once the port is idle ``RX_NTP + RX_PTP``
equals the sum of the drop counters and ``TX_REPLIES``.

Software tells the revisions apart by ``ID``. In the base revision ``DROP_RATE`` is the number of
over-limit requests. In the ECO revision KoDs that are sent are counted in ``TX_REPLIES`` with the
other replies, over-limit authenticated requests with a bad key or digest in ``DROP_KEY`` and
``DROP_AUTH`` with those within the limit, and neither the number of KoDs nor the number of
over-limit requests can be read. A counter of its own for KoDs would take 32 flops a port, which
is beyond the size of the change.

Where KoD requests meet
~~~~~~~~~~~~~~~~~~~~~~~

- Two over-limit plain requests of one port at an occupancy of four: they are decided in free
  order, at least two cycles apart. The first one decided gets the KoD, and the other finds five
  slots taken and is dropped.
- An over-limit and a passing request of one port at an occupancy of four: decided in free order.
  If the passing one is decided first, the over-limit one finds five and is dropped. Otherwise
  both are admitted.
- An over-limit authenticated request that waits for its key or for the engine at four taken
  slots, against the admission of another request of its port: if that admission comes first,
  the waiting request finds five and is dropped in ``DROP_RATE``. Otherwise it is decided at
  four.
- Signed KoDs and authenticated requests within the limit, of both ports, share the engine.
  Exchanges run in admission order, as in the base revision, so a KoD's exchange adds to the
  engine wait ``B`` of every authenticated request admitted behind it.
- A release against a decision: the slot rules above give the outcome for a decision in a given
  cycle. Only the delay of a decision by other traffic is free.
- A write to ``CTRL``, ``LIM_INTERVAL``, ``LIM_TOLERANCE``, ``LIM_PRESCALE`` or ``LIM_SEED`` that
  takes effect while a request's lookup is in progress applies to that lookup or not, in free
  order. A write that takes effect after the lookup has ended has no effect on the request, and
  the KoD decision itself reads no register.
- A write to the port's ``LINK_SPEED`` or ``EGRESS_LAT`` that takes effect in the admission cycle
  ``w`` of a KoD flushes the KoD with the port's other pending replies. The flush sets ``F``
  (see *Admission and launch*) before the KoD's launch cycle is formed, so
  ``L = max(E, ceil(F))`` with that ``F``, and ``F`` keeps that value because a flushed
  admission does not move it. The KoD is dropped in ``L`` and counted in ``DROP_FLUSH``,
  and its slot counts until ``L``.
- Such a write in the decision cycle of an over-limit request that is dropped for its occupancy
  has no effect on that request, which counts in ``DROP_RATE``.
- Over-limit requests on both ports: each port counts only its own slots, so one port's buffer
  never decides the other port's KoDs. The scheduler entries are shared (see *Load*).

Load
~~~~

In a burst of over-limit plain requests at full line rate on both ports, every request is
answered. With ``LAT_PLAIN`` at its reset value a KoD holds its slot for about 72 cycles from
its admission, less than the 121.3 cycles between requests, so each decision finds the previous
KoD's slot released while ``F`` stays behind ``E``. A VLAN-tagged request and its KoD take 125.6
cycles.

The same holds for over-limit authenticated requests at full line rate on both ports. A request
and its signed KoD each take 134 bytes on the wire (142.6 cycles). With ``LAT_AUTH`` at its reset
value a signed KoD holds its slot for about 100 cycles plus its engine wait ``B`` of at most 66,
so each decision finds at most one earlier KoD of its port still holding a slot. The engine
serves these exchanges as it serves those within the limit, 66 cycles of every 71.3.

In a sustained flood this no longer holds exactly. A KoD occupies ``W = 114 x 69738 / 65536 =
121.3094`` cycles of wire time, while its request takes 121.3088 cycles at 7.518 ns, because
``BYTE_CYCLES`` is rounded up. A link partner whose clock is fast adds its offset to the
difference. ``F`` therefore gains about 0.0006 cycles a request on ``E`` at nominal clocks, and
about 0.013 cycles with a partner 100 ppm fast. Once ``L - a`` has grown by about 420 cycles,
the port holds five replies at some decisions, which takes in the order of 7 x 10^5 requests at
nominal clocks and 3 x 10^4 with the fast partner. From then on the port holds four or five
replies at each decision, and over-limit requests that find five are dropped in ``DROP_RATE``, at
the rate at which the wire time exceeds the arrival time: about one in 2 x 10^5 at nominal
clocks and one in 10^4 with the fast partner.

Signed KoDs drift in the same way. Their ``W = 134 x 69738 / 65536 = 142.5917`` cycles against
142.5911 cycles for the request, so ``F`` gains about 0.0006 cycles a request at nominal clocks
and about 0.015 with the fast partner. The port reaches five replies once ``L - a`` has grown by
about 470 cycles less the engine wait, and from then on drops over-limit authenticated requests
at about the rates given for plain ones.

KoDs now use reply slots, wire time and scheduler entries, and signed KoDs use the engine, none of
which over-limit requests used in the base revision.

- On one port, replies that are longer than their requests and over-limit plain requests at full
  line rate together need more wire time than the requests bring. For PTP Delay_Req alternating
  with over-limit plain NTP, a pair needs 249.0 cycles of egress against 238.4 cycles of arrival.
  The port then backs up to four or five replies, about 9% of the over-limit requests are
  dropped in ``DROP_RATE``, and a passing reply waits behind the replies the port holds, so its
  launch comes about four wire times (some 500 cycles) after its admission instead of
  ``LAT_PTP`` cycles after it. The 81-cycle bound on the authenticated exchange holds only
  uncontended, as before.
- A port can hold five KoD replies in the scheduler. With ``SCHED_DEPTH`` at 8, a flood of
  over-limit requests on one port and a burst of passing requests on the other can exhaust the
  scheduler, so that passing requests are dropped in ``DROP_BUSY`` where the base revision would
  have admitted them. This cannot happen with 13 entries or more. The base revision already
  couples the ports below 16 entries when both carry passing bursts.
- Each signed KoD takes a 66-cycle engine exchange. Authenticated requests within the limit wait
  behind KoD exchanges as they wait behind each other, so over-limit authenticated traffic on
  one port lengthens ``B``, and with it the launch, of authenticated replies on both ports.

Differences between the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - base revision
     - ECO revision
   * - over-limit plain NTP request, 0 to 4 slots taken at its decision
     - dropped, ``DROP_RATE``
     - admitted as a KoD: ``TX_REPLIES``, or ``DROP_BUSY``, ``DROP_LAUNCH``, ``DROP_FLUSH``
   * - over-limit plain NTP request, 5 to 8 slots taken
     - dropped, ``DROP_RATE``
     - unchanged
   * - over-limit authenticated NTP request, 0 to 4 slots taken at its decision
     - dropped, ``DROP_RATE``
     - key and digest checked, then admitted as a signed KoD: ``TX_REPLIES``, or ``DROP_KEY``,
       ``DROP_BUSY``, ``DROP_AUTH``, ``DROP_LAUNCH``, ``DROP_FLUSH``
   * - over-limit authenticated NTP request, 5 to 8 slots taken
     - dropped, ``DROP_RATE``
     - unchanged
   * - over-limit PTP request
     - dropped, ``DROP_RATE``
     - unchanged
   * - ``DROP_RATE``
     - every over-limit request
     - over-limit requests dropped for their class or occupancy
   * - ``DROP_KEY``, ``DROP_AUTH``
     - requests within the limit
     - also over-limit authenticated requests decided at 0 to 4 slots taken
   * - ``ID`` (0x000)
     - 0x54535201
     - 0x54535202
   * - ports, other registers, reset values
     -
     - unchanged

Known limitations
~~~~~~~~~~~~~~~~~

These follow from the design above and need the customer's agreement with the change.

- An over-limit authenticated client gets its KoD only if its key is provisioned and its digest
  matches, because the KoD is signed with that key and only a verified request is answered.
  Otherwise the request counts in ``DROP_KEY`` or ``DROP_AUTH``.
- "Over half full" is judged in reply slots, counted from admission, not in words written. Five
  pending plain replies take 115 of the 256 words, yet an over-limit request decided then is
  dropped.
- In a sustained flood at full line rate a small share of over-limit requests is dropped instead
  of answered (see *Load*).
- Over-limit traffic can delay passing replies on its port, delay authenticated replies of both
  ports in the engine and, with 8 scheduler entries, cause ``DROP_BUSY`` on the other port (see
  *Load*).
- Software can count neither KoDs nor over-limit requests in the ECO revision.
- Every over-limit NTP request that is answered gets its own KoD (90 bytes, or 110 signed), and
  the block does not limit the rate of KoDs. Traffic with a spoofed source address, which the
  base revision suppressed, is therefore reflected one for one. This includes authenticated
  requests replayed from another address, because the digest does not cover the addresses. A
  KoD carries real receive and transmit timestamps and echoes the request's poll, so it gives
  the client no polling interval to back off to. Common NTP servers limit their own KoDs, copy
  the client's transmit timestamp into both fields and raise the poll field to the server's
  minimum interval. The requirement asks only for leap 3, stratum 0 and RATE.
