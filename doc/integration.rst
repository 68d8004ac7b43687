Integration notes
=================

These notes are for the chip team that places the two instances of ``ah_transform``, one for egress traffic and one for
ingress. Both are the same netlist, and the direction is a per-packet sideband bit, so either instance can carry both
kinds of traffic if the classifier sends them.

Placement and supplies
----------------------

* The block is a rectangle of 1.5:1, long side east-west. Packet inputs are on the west edge, packet outputs on the east
  edge, and the register port, scan, clocks and resets on the south edge under the spine.
* Signals use Metal1 to Metal5. The block's grid uses Metal5 and TopMetal1, with its VDD and VSS pins on TopMetal1.
  TopMetal2 is free for the chip. The chip's TopMetal2 straps reach the block's TopMetal1 pins with vias only.
* The chip's TopMetal2 lines wider than 5 um that run side by side for over 50 um must keep 5 um apart (the kit's rule
  TM2.bR). The block draws nothing on TopMetal2, so this is the chip's to keep.
* The block's static IR-drop limit of 3% per rail counts from its TopMetal1 pins. The chip's share of the drop comes on
  top and must be budgeted at the chip level.

Clocks and resets
-----------------

* ``core_clk`` (141 MHz) and ``ctrl_clk`` (50 MHz) are asynchronous. Both must run during reset.
* Drive ``core_rst_n`` and ``ctrl_rst_n`` for at least 4 cycles of their own clock. They may come from any source, since
  each is synchronized inside. They can be asserted alone or together.
* The block's port budgets count from the mean clock arrival at its registers. The chip's clock tree should deliver
  ``core_clk`` to both instances with the latency that the block's timing views give.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
     - Neighbour
   * - ``in_``
     - 3.2 ns each way
     - classifier
   * - ``out_``
     - 3.5 ns each way
     - traffic manager
   * - ``reg_``
     - 8 ns each way, on ``ctrl_clk``
     - register bus
   * - ``scan_``
     - 10 ns each way at 40 ns, shift mode only
     - test controller

Every output comes from a flop and every input lands in a flop after at most a short decode, so no path runs from an
input port to an output port.

Test
----

* Eight scan chains, seven on ``core_clk`` and one on ``ctrl_clk``. ``scan_mode`` = 1 takes the reset pins straight to
  the flops, and ``scan_en`` = 1 shifts and opens the clock gates. Shift at 25 MHz.
* The SRAM BIST pins are tied off inside the block. The SRAMs are tested through their functional ports.

Sideband reserved for later revisions
-------------------------------------

``in_esn`` and ``in_seq_high`` are read by no logic in this revision. Tie them low, or drive them from the classifier's
ESN fields so that the revision with extended sequence numbers needs no chip change. ``CONTROL`` bit 0 is reserved.
