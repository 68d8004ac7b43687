Integration notes
=================

These notes are for the chip team that places the two instances of ``ah_transform``, one for egress traffic and one for
ingress. Both are the same netlist, and the direction is a per-packet sideband bit, so either instance can carry both
kinds of traffic if the classifier sends them. The block is not signed off (see the README), and the figures below say
which run they come from. "Views run" means ``make views`` on the third pass's routed base with the scripts of commit
9c00628 (``runs/views_base.rst``), and "third pass" means the records of that routed base at commit 165e722.

Outline and pins
----------------

The die is 2,732.64 x 1,833.30 um, the long side east-west, and the core is 2,713.44 x 1,810.62 um inside it. The
outline is frozen, and neither ECO moves a pin. ``flow/scripts/pin_place.tcl`` places the pins: each group is spread
over the middle 80% of its band or of the spine, on the routing grid, in bit order so that byte lanes stay together.
Every pin is 0.30 x 1.44 um. The spans below are read from the abstract of the views run.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span
     - Pins
   * - west, facing band B
     - Metal3
     - y = 587.4 to 957.9 um
     - 184, every ``in_`` port with ``in_ready``, ``in_esn`` and ``in_seq_high``
   * - east, facing band C
     - Metal3
     - y = 1,273.3 to 1,508.1 um
     - 140, every ``out_`` port with ``out_ready``
   * - south, under the spine
     - Metal2
     - x = 912.8 to 1,819.5 um
     - 105, west to east: the register port (83), ``ctrl_rst_n``, ``ctrl_clk``, ``core_clk``, ``core_rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``
   * - north
     -
     -
     - none

Every output is driven by a flop and every input lands in a flop after at most a short decode, so no path runs from an
input port to an output port.

Supplies and top layers
-----------------------

* The block's VDD and VSS pins are its TopMetal1 stripes, which run north to south from y = 11.12 to about 1,822.6 um.
  There are 36 of each, 2.2 um wide, each net repeating every 75.6 um with VSS at x = 22.1 um and VDD at x = 59.9 um
  first. The chip joins them from TopMetal2 with TopVia2.
* Signals use Metal2 to Metal5. The block grid uses Metal1 rails, Metal5 stripes over the SRAMs and the TopMetal1
  stripes. The abstract blocks Metal1 to TopMetal1 apart from the pins, from the south edge up to y = 1,826.7 um, the
  top of the block's shapes.
* TopMetal2 is left to the chip and may cross the block anywhere. The block draws nothing on it (``make
  check-topmetal2`` on the third pass, and the views check on the abstract). The chip's TopMetal2 lines wider than
  5 um that run side by side for over 50 um must keep 5 um apart (the kit's TM2.bR), in straps and rings too.

IR drop
-------

We take the whole of the specification's static IR-drop limit, 3% of each rail, at this level, counted from the
block's TopMetal1 pins. The drop in the chip's grid down to those pins adds to it, so the chip's own share must fit
beside the block's 3%.

* Sign-off on the third pass gives 0.14% (1.7 mV) at 137.7 mW, with the testbench workload's activity at typical
  (``runs/signoff_third.rst``).
* The views run gives 8.74% on VDD and 8.31% on VSS at 0.947 W, vectorless (OpenSTA's default input activity carried
  through the logic) at typical and fed over the TopMetal1 pins. The worst nodes lie in the engine regions along the
  spine. This activity gives about seven times the workload's power, so it is an upper figure and not the one judged.

Clocks
------

``core_clk`` (141 MHz) and ``ctrl_clk`` (50 MHz) are asynchronous to each other, and both must run during reset. The
tree is built without latency balancing, so the register arrivals spread widely. The timing models carry each clock's
earliest and latest insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``, so a chip tree that reads them can
balance the block's clock pins. The port budgets count from the mean arrival at the block's registers.

.. list-table:: Insertion from the clock pin, ns
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - ``core_clk`` timing model, earliest and latest sink (views run)
     - 1.49 / 3.83
     - 0.96 / 2.88
     - 0.65 / 2.32
   * - ``ctrl_clk`` timing model, earliest and latest sink (views run)
     - 0.98 / 1.78
     - 0.66 / 1.18
     - 0.48 / 0.85
   * - ``core_clk`` flops, earliest / mean / latest (clock check)
     - 2.33 / 2.87 / 4.13
     -
     - 1.06 / 1.40 / 2.42
   * - ``ctrl_clk`` flops, earliest / mean / latest (clock check)
     - 1.22 / 1.61 / 2.03
     -
     - 0.56 / 0.72 / 0.93
   * - SRAM clock pins, earliest / latest (clock check)
     - 1.81 / 2.06
     -
     - 0.76 / 0.93

The clock-check rows come from ``checks/clock_check.tcl`` (``make check-clocks``) on the third pass's routed base, run
again for these notes with the same figures as at 165e722. It reads the mode constraints, whose ``sg13g2_buf_4`` driver
at the clock pin adds about 0.30 ns at slow, while the models leave the driver out. The earliest sinks of ``core_clk``
are the SRAM clock pins, whose branch leads the flops' mean by 0.91 ns at slow and 0.53 ns at fast. The clock check
holds these figures to the plan's clock budgets, and the flops' spread of 1.80 ns at slow against 0.71 ns is open
(``signoff/pending``).

Port budgets
------------

The constraints give each port the time taken outside the block, counted from the mean clock arrival at the block's
registers. The block keeps the rest of the period, less 0.21 ns of setup uncertainty. Every minimum delay is 0, so the
constraints ask the block to meet hold on its own for data that changes at the outside clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Left inside
   * - ``in_`` inputs
     - ``core_clk``
     - 3.2 ns (the classifier)
     - 3.89 ns
   * - ``in_ready``
     - ``core_clk``
     - 3.2 ns
     - 3.89 ns
   * - ``out_`` outputs, ``out_ready``
     - ``core_clk``
     - 3.5 ns (the traffic manager)
     - 3.59 ns
   * - ``reg_``
     - ``ctrl_clk``
     - 8.0 ns
     - 12.0 ns
   * - ``scan_in[0:6]``, ``scan_out[0:6]``
     - ``core_clk``
     - 10 ns at 40 ns in shift, 1.77 ns in func
     - 30 ns, 5.32 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ctrl_clk``
     - 10 ns at 40 ns in shift, 5.0 ns in func
     - 30 ns, 15 ns
   * - ``core_rst_n``, ``ctrl_rst_n``
     - own clock
     - asynchronous
     - one period of the own clock from the pin to the synchronizer, no hold check
   * - ``scan_en``, ``scan_mode``
     -
     - static in both modes
     -

Seen from the block's clock pins, the timing models of the views run give the following, where a negative setup means
that the data may arrive after the clock edge at the pin. Output delays are at the tables' smallest load (1 fF).

.. list-table:: Worst port timing in the models (views run), ns
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - ``in_`` setup / hold to ``core_clk``
     - 0.65 / 1.66
     - 0.33 / 1.21
     - 0.12 / 0.96
   * - ``out_`` clock to output, earliest / latest
     - 3.31 / 4.98
     - 2.33 / 3.48
     - 1.76 / 2.59
   * - ``reg_`` setup / hold to ``ctrl_clk``
     - 1.19 / 0.55
     - 0.68 / 0.40
     - 0.40 / 0.31
   * - ``reg_ack``, ``reg_rdata`` clock to output, latest
     - 2.95
     - 1.89
     - 1.30

The input hold of up to 1.66 ns and the output spread of 1.7 ns at slow come from the tree's insertion and its spread.
Sign-off also holds every port register to within 0.5 ns of the mean arrival, and finds 0.971 ns at slow on the third
pass, an open item (``signoff/pending``). The models give each port its own arcs, so chip timing on them sees the
actual arrivals.

Resets
------

* Both resets are active low and asynchronous at the pin. Each is taken into its own domain through a two-flop
  synchronizer, so it may come from any source.
* The minimum assertion is 4 cycles of the domain's own clock (28.4 ns for ``core_rst_n``, 80 ns for
  ``ctrl_rst_n``).
* At power-up both resets must be asserted, and ``core_rst_n`` must be held until ``ctrl_rst_n`` has been asserted for
  at least 3 ``ctrl_clk`` cycles (60 ns). Later, either reset may be asserted alone, or both in any order.
* The interface specification (Clocks and resets) gives the clock edges at which each reset takes effect and ends, what
  it clears and what the ports do meanwhile.

Test
----

Full scan with clock gating in eight chains. ``scan_en`` = 1 shifts every flop and opens the clock gates, and
``scan_mode`` = 1 takes the reset pins straight to the flops past their synchronizers. Both clocks shift at 25 MHz. Only
the two modes below are constrained, so a capture cycle (``scan_en`` = 0 with ``scan_mode`` = 1) is not timed here.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk`` 7.09 ns, ``ctrl_clk`` 20 ns
   * - shift
     - 1
     - 1
     - both 40 ns

.. list-table:: Chains (``make check-scan`` on the third pass's routed netlist)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 6 (``scan_in[0:6]`` to ``scan_out[0:6]``)
     - ``core_clk``
     - 1,389 or 1,390 each
   * - 7 (``scan_in[7]`` to ``scan_out[7]``)
     - ``ctrl_clk``
     - 488

No chain crosses clocks. The SRAM BIST pins are tied off inside the block, and the SRAMs are tested through their
functional ports.

Revisions
---------

Two revisions are delivered from the same outline and pins: the base, and the base with both ECOs. The ECOs are made on
the routed base with at most 400 cells added or moved, without rebuilding the clock tree, and their new flops join
existing clock leaves and chains. The pins and the outline are therefore the same for both, while the netlist, the GDS,
the parasitics and the timing models differ.

.. list-table::
   :header-rows: 1

   * - Change
     - Base
     - Base with ECO 1 and ECO 2
   * - ``in_esn``, ``in_seq_high``
     - Read by no logic and without arcs in the timing models. Tie them low or drive them like the other ``in_`` ports.
     - Read at ``in_sop`` with the other sideband and timed as ``in_`` ports. The four ESN bytes enter the MAC after the
       packet and are not sent.
   * - ``in_ready``
     - As the interface specification gives it.
     - After an ``in_sop`` beat with ``in_esn`` set, also low ahead of the next ``in_sop`` until that packet is parsed
       and its copy written.
   * - ``CONTROL`` bit 0
     - Reserved, reads 0.
     - Read and write, cleared by ``ctrl_rst_n`` only. When it is set, an IPv4 option that RFC 4302 does not list sends
       the packet to the CPU path with status 4 instead of being zeroed.
   * - rate with ESN
     -
     - 3.99 bytes per cycle from an IP length of 207 bytes on.

The ECO revision's patched interface specification (``make eco-source ECO=both``) gives these rules in full. ``make
eco-revision`` builds its routed database, the flow variant ``eco_both``, on the released layout, and
``signoff/ah_transform_eco.toml`` signs it off. It is not signed off: its last sign-off run (signoff_eco_twelfth,
``runs/eco_revision_twelfth.rst``) misses setup by 0.312 ns at slow on aligner paths and has 27 slew, 20 capacitance
and one fanout pins over their limits (``signoff/pending``); hold passes at every corner and its ``rtl`` check passes.
Each of ECO 1's inputs ``in_seq_high`` and ``in_esn`` drives its loads through a delay cell that ECO 2's stage adds
for hold. ECO 1 adds 385 cells and ECO 2 on it 216 (33 of them those delay cells), none moved, against
the limit of 400 each (``make check-eco-counts``). Its views are made with ``make views VIEWS_VARIANT=eco_both``; on
that revision they were written and passed ``make check-views``.

Hand-off views
--------------

``make views`` writes the views of one revision into ``VIEWS_OUT``, and ``make check-views`` checks them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ah_transform.gds``
     - copy of the routed block's GDS
   * - ``ah_transform.lef``
     - abstract: pins, supply pins on TopMetal1, every used layer blocked over the block
   * - ``ah_transform.<corner>.lib``
     - timing model of the functional mode at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - ``ah_transform.v``
     - netlist without supply pins, fill and antenna diodes, for simulation and timing
   * - ``ah_transform.pg.v``
     - netlist with supply pins and antenna diodes, for chip-level LVS (fill cells hold no devices)
   * - ``ah_transform.<corner>.spef``
     - parasitics of the routed block, one file per corner
   * - ``ah_transform.<mode>.<corner>.sdc``
     - the constraints of ``func`` and ``shift`` as read after the tree at each corner
   * - ``reports/``
     - setup and hold by mode and corner with the worst paths, power and static IR drop, and a global route of the final
       netlist

Points that the chip team would not expect:

* The kit's extraction rules have one corner, so the three SPEF files hold the same nominal extraction, and each says so
  in its first line. Sign-off extracts with its own rules at each corner, so its slack differs from the views' reports.
* Each timing model is written in a session of its own, from the functional constraints without ``set_driving_cell``,
  since the model would otherwise count the clock port's driver into every arc (0.30 ns more insertion on
  ``core_clk`` at slow). Writing a model again with the uncertainty and the 5% derate removed gave the same values, so
  the models carry neither, and the chip applies its own.
* ``scan_en`` and ``scan_mode`` have no arcs, since both modes hold them constant, and neither have ``reg_addr[1:0]``,
  which the register port ignores. In the base, ``in_esn`` and ``in_seq_high`` have none either.
* The models list VDD and VSS as inputs without arcs, as the model writer gives every block terminal.
* Each SDC names the registers that the port budgets count from (the reference pins), chosen at its corner as the
  nearest to the mean clock arrival on the views' parasitics. In the views run they differ between corners and not
  between modes: ``core_clk`` at ``u_mask_align/copy_raw_q[86]`` (slow), ``u_packet_buffer.raw_pending_data_q[61]``
  (typical) and ``gen_engine[0].u_engine/prefetch_q[48]`` (fast). Sign-off chose the same register at typical and
  others at slow and fast, where its extraction differs from the views'.

Timing at hand-off
------------------

.. list-table:: Worst slack on the views' parasitics (views run), ns, with violating endpoints
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - -2.089 (257)
     - -0.713 (129)
   * - func, typical
     - +1.309
     - -0.824 (255)
   * - func, fast
     - +1.994
     - -0.860 (569)
   * - shift, slow
     - +26.660
     - -0.713 (129)
   * - shift, typical
     - +27.539
     - -0.824 (255)
   * - shift, fast
     - +28.081
     - -0.860 (569)

Sign-off on the third pass reads -2.85 ns of setup at slow, +1.31 ns at typical and +2.11 ns at fast, and -0.83,
-0.82 and -0.77 ns of hold (``runs/signoff_third.rst``). The global route of the final netlist in the views run uses
32.32% of the tracks with no overflow.

What was checked
----------------

* The views of the base, made by the views run, pass ``make check-views``: every view present and not empty, the GDS a
  copy of the routed block's, the abstract and the netlists with the same 429 port bits, every signal pin at the edge on
  Metal2 to Metal5, the supply pins on TopMetal1 and nothing on TopMetal2, every timed port with its arcs at each
  corner, the corners in order from fast to slow on 183 arcs, each SPEF complete with every port, each SDC with its
  clocks, case analysis, budgets and driving cells, and a figure in every report.
* ``make test-views-check`` shows the check failing on nine broken sets: a missing model, an empty abstract, a lost
  pin, a pin on TopMetal2, lost arcs, the slow model under the fast name, a cut SPEF, a shift SDC without
  ``scan_en`` held, and a GDS that is not the routed block's.
* The abstract and the three models are read back and linked under a one-instance top in a fresh session. The
  functional SDC views, without their driving cells, are read back by the model sessions.

What was not checked
--------------------

* The ECO revision's views were checked by ``make check-views`` on the revision of the twelfth pass, which is not
  signed off (setup -0.312 ns at slow in the aligner); its timing models carry that miss.
* The shift SDC views are written but not read back by a tool, and neither netlist is simulated. The netlist with
  supply pins has not been through a chip-level LVS.
* No chip-level timing was run on the models, and the models' arcs were not compared with flat timing of the block
  in a chip.
* The IR figure of the views run rests on vectorless activity, and the chip's own drop was not estimated.
