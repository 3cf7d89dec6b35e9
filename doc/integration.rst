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
between them.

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
   * - test and scan
     - both
     - 20% of the period
     - 20% of the period
     - both
   * - ``pps_in``, resets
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
test controller must hold both reset pins high while it shifts. The block clears its key
registers in the first cycle of each clock after ``test_mode`` rises, and it ignores
``scan_en`` until then. The test controller must therefore give each clock at least one edge
between raising ``test_mode`` and the first shift.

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
       obstructions on Metal1 to TopMetal1 away from the pins
   * - Liberty
     - timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast corners
       (1.32 V, -40 C for the standard cells and -55 C for the macros), one corner to each
       file
   * - netlist
     - the final Verilog netlist with its scan chains; the ECO revision's holds the RATE change
   * - SPEF
     - extracted parasitics, one file for each corner, as sign-off extracts them: the kit's
       OpenRCX rules with the kit's cut resistances give the typical file, and the slow and
       fast files scale its capacitance by 1.12 and 0.88; each Liberty view is written with
       its own corner's file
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
