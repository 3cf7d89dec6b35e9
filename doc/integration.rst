Integration notes for tsr
=========================

The tsr block is hardened as one flat macro, a 3:1 rectangle placed between the MAC block on
its north side and the host block on its south side. Every signal pin is on one of its two long
edges, and its short edges carry none. Both revisions, the base design and the RATE
kiss-of-death ECO, have the same outline, pins, clocks and grid, so one set of notes serves
both.

Neighbors
---------

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 30

   * - neighbor
     - edge
     - interfaces
     - clock
   * - MAC block
     - north
     - receive and transmit streams of ports 0 and 1 (32-bit AXI4-Stream with ``sof``)
     - ``clk_core``
   * - host block
     - south
     - AHB-Lite slave, time of day out
     - ``clk_fabric`` for AHB-Lite, ``clk_core`` for time of day
   * - chip
     - south
     - clocks, resets, ``pps_in``, test mode and scan
     - ``pps_in`` is asynchronous

The block's behavior at these ports is specified in *Interface of tsr*. The MAC block must
meet that document's MAC contract (section *MAC contract*). In short, it strobes ``sof`` at a
fixed latency after the SFD of each frame that it delivers, it drops without a strobe every
frame that starts while ``rx_tready`` is low, and it puts an accepted first transmit beat on
the wire at a fixed latency, ahead of any other traffic. The timestamps are only as good as
those fixed latencies, which the host writes into each port's ``INGRESS_LAT`` and
``EGRESS_LAT`` registers.

Pin order
---------

The pins sit on Metal2 and Metal4. The tables give their order along each edge from west to
east. Within a group the pins follow the RTL port list, and every bus runs from bit 0 at the
west end. The flow's pin script places the pins in this order and on these sides. The exact
order, layer and position of every pin on both edges, as built, is in *Pin order*
(doc/pin_order.rst), which ``make pin-order`` generates from the final database;
``make check-pin-order`` compares both revisions' final databases with it.

North edge, toward the MAC block (162 pins). The receive groups lie west of the center and the
transmit groups east of it.

.. list-table::
   :header-rows: 1
   :widths: 18 70 12

   * - group
     - pins
     - count
   * - port 0 receive
     - ``mac0_rx_tdata[0]`` to ``[31]``, ``mac0_rx_tkeep[0]`` to ``[3]``, ``mac0_rx_tvalid``,
       ``mac0_rx_tready``, ``mac0_rx_tlast``, ``mac0_rx_tuser``, ``mac0_rx_sof``
     - 41
   * - port 1 receive
     - as port 0, with ``mac1_rx_*``
     - 41
   * - port 0 transmit
     - ``mac0_tx_tdata[0]`` to ``[31]``, ``mac0_tx_tkeep[0]`` to ``[3]``, ``mac0_tx_tvalid``,
       ``mac0_tx_tready``, ``mac0_tx_tlast``, ``mac0_tx_sof``
     - 40
   * - port 1 transmit
     - as port 0, with ``mac1_tx_*``
     - 40

South edge, toward the host block (189 pins). The clock pins are at the middle of the edge.
The AHB group lies west of them over the host unit, and the time-of-day group east of them over
the time unit.

.. list-table::
   :header-rows: 1
   :widths: 18 70 12

   * - group
     - pins
     - count
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr[0]`` to ``[11]``, ``ahb_htrans[0]`` to ``[1]``, ``ahb_hwrite``,
       ``ahb_hsize[0]`` to ``[2]``, ``ahb_hwdata[0]`` to ``[31]``, ``ahb_hready``,
       ``ahb_hreadyout``, ``ahb_hrdata[0]`` to ``[31]``, ``ahb_hresp``
     - 86
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - 18
   * - clocks
     - ``clk_fabric``, ``clk_core``
     - 2
   * - resets
     - ``rst_fabric_n``, ``rst_core_n``
     - 2
   * - time of day
     - ``tod_sec[0]`` to ``[47]``, ``tod_nsec[0]`` to ``[29]``, ``tod_valid``, ``tod_pps``
     - 80
   * - 1PPS
     - ``pps_in``
     - 1

The supply pins ``VDD`` and ``VSS`` are the TopMetal1 straps, which run north to south over the
whole block.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - clock
     - frequency
     - source
   * - ``clk_core``
     - 133 MHz (7.518 ns)
     - the chip clock that also runs the MAC block's streams
   * - ``clk_fabric``
     - 100 MHz (10.0 ns)
     - the host block's AHB fabric clock, asynchronous to ``clk_core``

In scan shift both clocks run at 20 MHz, with ``test_mode`` and ``scan_en`` high. The block
synchronizes everything that crosses between the two clocks, so the chip needs no relation
between them, and ``clk_fabric`` may run at any frequency up to the 100 MHz at which the block
is timed, asynchronous to ``clk_core``.

The port budgets below are the specification's. Each counts from the mean arrival of the clock
at the block's port registers. The chip must therefore balance ``clk_core`` between the MAC
block's registers and the block's port registers, and ``clk_fabric`` between the host block and
the AHB registers, using the insertion delay in the block's Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - ports
     - clock
     - input delay
     - output delay
     - mode
   * - ``mac0_*``, ``mac1_*``
     - ``clk_core``
     - 2.7 ns
     - 2.9 ns
     - functional
   * - ``ahb_*``
     - ``clk_fabric``
     - 5.0 ns
     - 5.0 ns
     - functional
   * - ``tod_*``
     - ``clk_core``
     -
     - 3.4 ns
     - functional
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - 20% of the period
     - 20% of the period
     - both
   * - ``pps_in``, ``test_mode``, resets
     - none
     - asynchronous
     -
     - both

Inputs are timed with a ``sg13g2_buf_4`` driver (``sg13g2_buf_8`` on the clock pins) and
outputs with a 10 fF load.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` come from the chip's reset controller and may be asserted
alone or together. Each is active low, asserted asynchronously and released inside the block
through a two-flop synchronizer. The minimum lengths are given in *Interface of tsr*, section
*Resets*. At the nominal periods they come to 30.1 ns for ``rst_core_n`` and 40 ns for
``rst_fabric_n``.

After a core reset the block clears its two tables for 256 cycles before it counts as ready.
Until then ``mac*_rx_tready`` stays low and core register accesses get an ERROR response, so
the host must poll ``STATUS`` before it configures the block.

In test mode the reset synchronizers are bypassed and the pins reset the flops directly, so the
test controller must hold both reset pins high while it shifts. The block synchronizes
``test_mode`` to each clock before it clears its key registers and lets ``scan_en`` through
(*Interface of tsr*, section *Test mode*). The test controller may therefore raise
``test_mode`` with the clocks running or stopped, and must give at least four rising edges of
each clock between raising ``test_mode`` and the first shift edge.

Power
-----

The block's grid is Metal5 horizontally and TopMetal1 vertically, and the TopMetal1 straps are
its supply pins. The block draws nothing on TopMetal2, which is left for the chip's grid. That
grid connects down to the TopMetal1 straps, and over the block the chip routes on TopMetal2
only.

The block's static IR drop is at most 3% on each rail, measured from its TopMetal1 pins. The
chip's grid adds its own drop above those pins, so the chip's budget for the supply at the block
must leave room for both.

Hand-off views
--------------

``make handoff`` writes the views of each revision from its final database, the base's under
``build/handoff/base/`` and the ECO revision's under ``build/handoff/eco/``. Nothing in those
folders is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - the full layout, with the kit's cells and SRAM macros merged in
   * - LEF
     - the abstract: outline, signal pins on Metal2 and Metal4, supply pins on TopMetal1, and
       one obstruction on each of Metal1 to TopMetal1 over everything that the layout draws on
       that layer, pins included (99.6% of the die); nothing on TopMetal2
   * - Liberty
     - timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast corners
       (1.32 V, -40 C for the standard cells and -55 C for the macros), one corner to each
       file; ``VDD`` and ``VSS`` are supply pins, and ``pps_in`` and the resets carry no arc
   * - netlist
     - the final Verilog netlist with its scan chains; the ECO revision's holds the RATE change
   * - SPEF
     - extracted parasitics, one file for each corner: sign-off's own files when the views are
       written after a sign-off run, else the flow's extraction with sign-off's settings (the
       kit's OpenRCX rules with the kit's cut resistances for the typical file, and its
       capacitance scaled by 1.12 and 0.88 for the slow and fast files); each Liberty view is
       written with its own corner's file
   * - SDC
     - ``func`` and ``shift``, one file for each mode, written after the clock tree with every
       port budget resolved to a number
   * - pin list
     - each pin's edge, layer and position, read back from the layout

Each Liberty view is written in a session that holds one corner. The views assume a zero
input transition at ``clk_core`` and ``clk_fabric`` and no driving cell there, so the chip's own
clock driver is counted once, in the chip's timing. A zero transition alone does not do this:
with the SDC's ``sg13g2_buf_8`` on the clock ports, the slow view's clock arcs came out 0.106 ns
longer. The hand-off session therefore skips the SDC's driving cell on the clock ports, and its
slow view was compared with one written from a copy of the SDC without that line: the two files
are the same. The other inputs keep the SDC's ``sg13g2_buf_4`` driver.

We write the Liberty views from sign-off's parasitics, because the chip then gets a timing
model of exactly the layout that sign-off timed. The flow's own extraction copies sign-off's
settings, and in the release 1.1 build its files equal sign-off's but for the date line, yet
nothing but this check would notice a change in one and not the other. Taking sign-off's files
also saves the extraction.

``pps_in``, ``rst_core_n`` and ``rst_fabric_n`` have no timing arcs. The block bounds each from
its pin to its synchronizer at 7.5 ns without clock latency, and sign-off holds that bound. A
Liberty setup value counts from the clock pin and subtracts the insertion delay, so the arcs
that the timing model wrote for these pins were 1.0 to 2.7 ns more generous than the bound
(release 1.1 build, slow corner). The chip constrains its own path to these pins.

Checking the views
~~~~~~~~~~~~~~~~~~

Sign-off does not judge a block's Liberty against its layout, so ``make check-handoff`` does,
for one revision: ``HANDOFF_VIEWS``, ``HANDOFF_ODB`` and ``HANDOFF_PARASITICS`` name its views,
final database and sign-off parasitics, and default to the base. ``make test-check-handoff``
makes a slow view with the rising setup value of ``mac0_rx_sof`` 50 ps later and a LEF with
``mac0_rx_tdata[0]`` one Metal2 pitch (0.48 um) east, each from the real view, and fails unless
the check fails on each at that port.

At each corner the block is timed twice on sign-off's parasitics and the views' functional
SDC, each in a session with that corner alone: flat from the final database, and through the
Liberty view as the one instance of a wrapper with the same ports. Both read the same port
delays, each resolved from its reference pin to the clock's edge at the block's pin. For every
port, edge and side we compare the worst slack: setup and hold at each input, and the latest
and earliest clock-to-output delay at each output. To compare like with like, both timings take
what the timing model holds:

- the clock pins undriven at zero transition, as stated above;
- no derates, which the timing model sets aside;
- the SDC's ``sg13g2_buf_4`` at each data input in the flat timing only, since the view's
  setup and hold values hold its delay;
- the SDC's 10 fF at each output in both, which the view's output tables look up.

The check also holds the clock tree arcs (the insertion delay that the chip balances against)
to the earliest and latest clock arrival at the register and macro clock pins, each input pin's
capacitance to its net's pin and wire capacitance, and the clock pins' transition to zero. An
input that the SDC bounds without clock latency must have no arc.

The tolerance is 5 ps on every slack and insertion delay, and 0.1 fF on capacitance.

- Setup and hold values are the flat figures written to 10 fs, so they agree to the rounding.
- A clock-to-output table is the flat delay at the port net's own load plus the output
  buffer's own table from there, at a lumped load. The flat timing puts the 10 fF behind the
  port wire. Every output buffer sits within 47 um of its pin, under 150 ohm of wire and vias,
  so the two differ by 1.5 ps at most.
- Capacitance is written to 0.1 fF.

That leaves room over the expected error and stays below the smallest real fault that the runs
showed, the input driver counted twice (4 to 10 ps, below).

For the LEF, the check holds the size and origin to the die, and every pin's name, direction,
use, layers and shapes to the database. Metal1 to Metal5 and TopMetal1 each need an obstruction
over the extent of the layout's shapes on that layer: instances by the layers that their masters
draw on, supply wires, signal wires with their widths, vias and pins. A router patch cannot be
read from the database, so it is taken as reaching the layer's minimum area over its width from
its point. TopMetal2 and TopVia2 must be empty in the LEF and in the layout.

Checked figures
~~~~~~~~~~~~~~~

The figures below come from ``make check-handoff`` on both revisions of the release 1.1
recorded build (``make signoff THREADS=12 RECORD=1`` on commit ``4b54c26``), with that build's
final databases and sign-off parasitics. The views checked were written again from the same
databases and parasitics by the hand-off script as described above; the check passes on both
revisions at every corner. The views that ``make handoff`` wrote for the release fail it on two
counts, both fixed in the views checked here: ``VDD`` and ``VSS`` as signal input pins in every
Liberty view, and setup arcs on ``pps_in``, ``rst_core_n`` and ``rst_fabric_n``. Their other
arcs are the same.

Slacks are in the functional SDC's port budgets, with no derate and the clock pins undriven,
so they are not sign-off's figures. Clock-to-output delays count from the clock's edge at the
block's pin. Through the view every figure is within 0.8 ps of the flat one (0.0 ps at the
inputs), and the clock insertion delays agree to the picosecond. Every input pin's capacitance
agrees to 0.1 fF. The LEF matches the database in outline (4,037.04 x 1,345.68 um) and in all
353 pins with their 487 shapes, each layer's obstruction covers its shapes, and there is
nothing on TopMetal2. A check of one revision took 5 to 6 minutes on three cores.

.. list-table:: Slow corner (1.08 V, 125 C), base / ECO revision, ns
   :header-rows: 1
   :widths: 22 18 18 21 21

   * - ports
     - worst setup slack
     - worst hold slack
     - latest clock to output
     - earliest clock to output
   * - MAC receive
     - 3.418 / 3.424
     - 0.414 / 0.409
     - 3.645 / 3.647
     - 3.285 / 3.288
   * - MAC transmit
     - 1.127 / 1.135
     - 0.762 / 0.752
     - 4.117 / 4.118
     - 3.029 / 3.036
   * - AHB-Lite
     - 1.552 / 1.499
     - 0.318 / 0.318
     - 1.904 / 1.908
     - 1.355 / 1.354
   * - time of day
     -
     -
     - 4.615 / 4.618
     - 3.313 / 3.316
   * - scan and test
     - 4.532 / 4.535
     - 0.680 / 0.677
     - 4.852 / 4.853
     - 1.987 / 1.987

.. list-table:: Typical corner (1.20 V, 25 C), base / ECO revision, ns
   :header-rows: 1
   :widths: 22 18 18 21 21

   * - ports
     - worst setup slack
     - worst hold slack
     - latest clock to output
     - earliest clock to output
   * - MAC receive
     - 3.845 / 3.849
     - 0.260 / 0.256
     - 2.272 / 2.273
     - 2.041 / 2.042
   * - MAC transmit
     - 2.523 / 2.528
     - 0.466 / 0.460
     - 2.567 / 2.567
     - 1.908 / 1.912
   * - AHB-Lite
     - 2.791 / 2.755
     - 0.180 / 0.180
     - 1.191 / 1.194
     - 0.872 / 0.872
   * - time of day
     -
     -
     - 2.831 / 2.833
     - 2.071 / 2.073
   * - scan and test
     - 5.005 / 5.007
     - 0.401 / 0.401
     - 3.043 / 3.043
     - 1.231 / 1.231

.. list-table:: Fast corner (1.32 V, -40 C, macros -55 C), base / ECO revision, ns
   :header-rows: 1
   :widths: 22 18 18 21 21

   * - ports
     - worst setup slack
     - worst hold slack
     - latest clock to output
     - earliest clock to output
   * - MAC receive
     - 4.096 / 4.098
     - 0.149 / 0.146
     - 1.510 / 1.511
     - 1.373 / 1.374
   * - MAC transmit
     - 3.292 / 3.295
     - 0.278 / 0.274
     - 1.688 / 1.688
     - 1.297 / 1.299
   * - AHB-Lite
     - 3.494 / 3.477
     - 0.096 / 0.097
     - 0.797 / 0.799
     - 0.597 / 0.597
   * - time of day
     -
     -
     - 1.837 / 1.838
     - 1.402 / 1.403
   * - scan and test
     - 5.254 / 5.255
     - 0.235 / 0.245
     - 2.018 / 2.018
     - 0.833 / 0.833

.. list-table:: Clock pins, base / ECO revision, ns
   :header-rows: 1
   :widths: 16 16 23 23 22

   * - clock
     - transition
     - insertion, slow
     - insertion, typical
     - insertion, fast
   * - ``clk_core``
     - 0 / 0
     - 2.327 to 2.879 / 2.328 to 2.879
     - 1.478 to 1.825 / 1.479 to 1.825
     - 1.002 to 1.241 / 1.003 to 1.241
   * - ``clk_fabric``
     - 0 / 0
     - 0.910 to 1.033
     - 0.593 to 0.664
     - 0.408 to 0.469

What the views cannot carry
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two shares of the block's timing cannot be put into a Liberty view, and the chip's timing must
allow for them.

The timing model sets the derates aside. The chip's 5% derates reach the view's
clock-to-output delays like any cell delay, and there the view agrees with the flat timing
under the same derates to 0.9 ps. They do not reach a setup or hold value, which holds the
input's path into the block and the insertion delay to its register. With the SDC's derates
the flat slack at an input is below the slack through the view by up to the figures below
(the ECO revision's within 3 ps of these). The chip's timing must take this much off the
view's input slacks, or time the block flat. Hold at the fast corner is where it matters:
the AHB-Lite inputs keep 0.096 ns there without derates, of which the derates take up to
47 ps, and at the MAC transmit inputs they take up to 90 ps.

.. list-table:: Input slack through the view above the flat slack with the derates, base revision, ps
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - inputs
     - setup, slow
     - hold, slow
     - setup, typical
     - hold, typical
     - setup, fast
     - hold, fast
   * - MAC receive
     - 176
     - 175
     - 111
     - 110
     - 75
     - 75
   * - MAC transmit
     - 276
     - 164
     - 168
     - 106
     - 110
     - 90
   * - AHB-Lite
     - 132
     - 113
     - 82
     - 70
     - 53
     - 47
   * - scan and test
     - 180
     - 180
     - 113
     - 113
     - 77
     - 77

Each setup and hold value also holds the delay of the SDC's ``sg13g2_buf_4`` driving the
block's pin, where the chip times the delay of its own driver into the pin's capacitance. The
driver's delay is then counted twice: a ``sg13g2_buf_4`` at the wrapper's port lowers the
setup slack and raises the hold slack by up to 9.8 ps at the slow corner, 6.1 at typical and
3.9 at fast. The hold side is optimistic by that much.

What was not checked: the shift mode's views (the check reads the functional SDC only), the
Liberty values' dependence on the input transition (they are single values, taken at the
``sg13g2_buf_4``'s transition into each pin), the output pins' capacitance, and the GDS,
netlist, SPEF and pin list views, which are copies of the flow's and sign-off's files or read
back from the database.
