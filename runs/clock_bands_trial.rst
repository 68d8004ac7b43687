Clock tree by bands, trial on the fourth pass's placement
=========================================================

The released tree is built by the tree builder alone, which clusters the ``core_clk`` sinks by place and never sees
the SRAM rows. In this trial ``core_clk`` gets a trunk up the spine and one tap for every band and side, and the tree
builder builds only below the taps, so that no clock net has pins on both sides of an SRAM wall. The trial starts
from the fourth pass's placement and runs the tree and global route. It is not released: ``CTS_BAND_TAPS`` stays 0
in ``flow/config.mk``, and the released flow is unchanged.

Cause
-----

The fourteen SRAMs block Metal1 to Metal4, and Metal5 runs east to west, so no signal crosses an SRAM north to
south. The rows stand in abutting pairs, which makes three walls on each side of the spine (and the K1 row along the
south edge):

.. list-table::
   :header-rows: 1

   * - Wall
     - Rows
     - y, um
   * - between bands A and B
     - K2, copy bank 0
     - 302 to 540
   * - between bands B and C
     - copy bank 1, packet bank 0
     - 1,005 to 1,243
   * - between bands C and D
     - packet bank 1, K3
     - 1,538 to 1,776

The side columns run from x 10 to 794 um (west) and 1,939 to 2,723 um (east), and the spine between them is the only
passage from one band to the next. The tree builder left clock nets with a driver in one band and loads in the next
band of the same side, for example ``clknet_4_14_0_core_clk`` from (2547, 1336) to (2553, 985), and global route took
such nets round the wall's spine end. We count a clock net as crossing a wall when it has pins in two bands of one
side column. The fourth pass's tree has 40 such nets, and 9 clock nets were detoured at its last full route. The late
east branches behind them set the port skew (0.833 ns at sign-off against 0.5 ns), the ``core_clk`` flop spread
(1.579 ns at slow on the routed block against 0.71 ns) and much of the hold repair (``runs/route_fourth.rst``).

The tree by bands
-----------------

``flow/scripts/clock_band_taps.tcl`` runs in the hook before the tree when ``CTS_BAND_TAPS`` is 1, after the SRAM
clock pins have been taken off ``core_clk``:

* the walls, the bands and the spine are found from the placed macros (``flow/scripts/clock_bands.tcl``). Each band
  has a west, a spine and an east region. The spine is split between bands at the middle of each wall;
* a ``sg13g2_buf_16`` at the clock pin drives a trunk along the south edge to the middle of the spine and up to the
  middle of the tap heights. From there a branch with three buffers runs to a node at the height of each band, so
  that every node sits behind the same number of buffers;
* each node drives one tap chain of two buffers for the registers and one for the clock gates of every region of its
  band that has sinks. The side taps stand 10 um inside the spine at their band's height. A clock gate joins the tap of
  the region where its registers lie, because the tree builder moves every gate to the middle of its registers;
* every ``core_clk`` sink moves to its tap, and the tree builder gets the tap nets, the gated nets and ``ctrl_clk``
  as ``-clk_nets``. Buffers in the trunk stand at most 300 um apart.

``flow/scripts/clock_band_balance.tcl`` then runs at the start of the hook after the tree:

* a tree buffer that the builder pushed out of a macro into the band beyond the wall goes back to the edge of the band
  that holds all the registers below it. In a first run without this step, 18 of the builder's own nets crossed a
  wall this way, among them the trees behind the K2 and copy bank 0 capture gates. The step moved 8 and 9 buffers
  in the two versions below;
* delay cells go ahead of the early taps, one a round, until the centre of every register tap's arrival window lies
  within 0.05 ns of the latest. A gate tap is judged by the registers behind its gates and gets delay cells the same
  way, but does not set the latest.

The hook's existing gate taps then move each clock gate to the tree net whose arrival suits it, as in the released
flow, but only to a net whose driver stands in the gate's own band, on its own side or in the spine. The SRAM clock
branch and the repair after the tree are unchanged.

Besides that first run, which stopped after the tree, two versions ran to global route. The first (55c02c9) put the clock gates on the register taps. Their registers then ended a gate
and a gated subtree after the tap's own registers, and the gate taps could reach the east capture gates of the copy
banks only from the spine's middle, through about 1,200 um of unbuffered wire, so those capture registers ended up to
0.5 ns after the other registers' mean. The second (c893ae0) gives the gates taps of their own.

Commands, on 3 threads at most::

    git worktree add /work/wt_trunk -b trunk b36bdaa
    cp <fourth pass>/results/.../base/{1_synth.odb,1_2_yosys.v,1_2_yosys.sdc,1_synth.sdc,2_floorplan.*,3_*.odb,
       3_place.sdc,3_2_place_iop.tcl,clock_period.txt,mem.json} and kit/ into build/flow_main
    make do-cts CTS_BAND_TAPS=1 NUM_CORES=3                  # 55c02c9
    make do-grt CTS_BAND_TAPS=1 NUM_CORES=2
    make do-cts CTS_BAND_TAPS=1 NUM_CORES=1 FLOW_RUN=gates   # c893ae0, a second copy of the placement
    make do-grt CTS_BAND_TAPS=1 NUM_CORES=1 FLOW_RUN=gates
    make do-cts NUM_CORES=3 FLOW_RUN=off                     # the released tree, for comparison

and for each database, on 1 thread::

    BAND_ODB=<db> BAND_CORNER=slow BAND_SRAM_LIB=<slow SRAM Liberty> BAND_PARASITICS=placement \
      BAND_SPEF_OUT=<db>.spef openroad -exit flow/scripts/clock_band_report.tcl    # global_routing after the stage
    BAND_ODB=<db> BAND_CORNER=fast BAND_SRAM_LIB=<fast SRAM Liberty> BAND_PARASITICS=<db>.spef \
      openroad -exit flow/scripts/clock_band_report.tcl
    CLOCKS_ODB=<db> CLOCKS_SPEF=<db>.spef CLOCKS_MODE=func CLOCKS_CORNER=slow ... openroad -exit checks/clock_check.tcl

Measures
--------

``flow/scripts/clock_band_report.tcl`` reads a database at one corner, without derate, and reports the ``core_clk``
flop arrivals, the port registers' furthest offset from the mean arrival of all ``core_clk`` registers, and the
clock nets with pins in two bands of one side. The port registers are those that an input port of ``core_clk``
reaches or that reach an output port (470). After the tree it uses the placement estimate. After global route it
routes the database again in full with the stage's layer settings and uses that estimate, since the stage's guides
file cannot be estimated (``GRT-0008``). It writes the estimate as SPEF, and the fast corner and
``checks/clock_check.tcl`` (``CLOCKS_ODB``, ``CLOCKS_SPEF``, mode ``func``) read that file. After global route the
slow corner is read back from the file too. Where the two read the same parasitics, the clock check's flop spread
equals the report's. It also reads setup and hold at its corner with the constraints' derates, after reading the
constraints again so that the port budgets follow the tree. The fourth pass's figures come from its own
``4_cts.odb`` and ``5_1_grt.odb``, measured the same way. Overflow and detours at global route are the stage's own.

Results
-------

After the tree, on the placement estimate without derate (the clock check's own figures; slack and cell counts from
the stage's log):

.. list-table::
   :header-rows: 1

   * - Figure
     - fourth pass
     - first version
     - second version
   * - clock nets with pins in two bands of one side
     - 40
     - 0
     - 0
   * - ``core_clk`` flop spread at slow (budget 0.71 ns)
     - 0.795 ns
     - 0.715 ns
     - 0.566 ns
   * - ``core_clk`` flop spread at fast (budget 0.40 ns)
     - 0.524 ns
     - 0.434 ns
     - 0.391 ns
   * - mean flop insertion at slow
     - 2.990 ns
     - 2.773 ns
     - 2.736 ns
   * - port registers' furthest offset from the mean, slow / fast
     - -0.152 / -0.077 ns
     - -0.120 / -0.049 ns
     - -0.065 / +0.064 ns
   * - setup after the stage's repair (WNS / TNS)
     - -0.35 / -28.39 ns
     - -0.56 / -41.99 ns
     - -0.35 / -22.54 ns
   * - hold buffers in the stage's repair
     - 545
     - 536
     - 343
   * - trunk, tap and delay cells
     - none
     - 18, 22, 8
     - 18, 31, 9
   * - tree builder's buffers
     - 3,610
     - 3,489
     - 3,498
   * - time
     - 6 min on 10 threads
     - 12 min on 3 threads
     - 10 min on 1 thread

In the second version at slow, the registers on the taps arrive between 2.528 and 2.801 ns, those behind the engine
gates between 2.670 and 2.890 ns, and the SRAM capture registers between 2.683 and 2.989 ns. The extremes are the
register port's crossing registers behind ``u_reg_cdc.u_read_gate`` (2.441 ns) and ``u_reg_cdc.u_capture_gate``
(3.008 ns). In the fourth pass the latest were the copy bank 0 capture registers (3.486 ns).

After global route, on a new full route of the stage's database, estimated (the fast corner and the clock check read
the same estimate as SPEF). Setup and hold per corner are read in these sessions with the constraints' derates; the
stage's own reading of its last full route, with both corners loaded, follows below:

.. list-table::
   :header-rows: 1

   * - Figure
     - fourth pass
     - first version
     - second version
   * - clock nets with pins in two bands of one side
     - 40
     - 0
     - 0
   * - detoured clock nets, stage's last full route
     - 9
     - 0
     - 0
   * - ``core_clk`` flop spread at slow (budget 0.71 ns)
     - 2.454 ns
     - 0.575 ns
     - 0.561 ns
   * - ``core_clk`` flop spread at fast (budget 0.40 ns)
     - 2.027 ns
     - 0.311 ns
     - 0.355 ns
   * - latest flop at slow
     - 5.133 ns
     - 3.216 ns
     - 3.141 ns
   * - port registers' furthest offset from the mean, slow / fast
     - +1.261 / +1.079 ns
     - -0.199 / -0.070 ns
     - -0.154 / -0.055 ns
   * - setup at slow, WNS / TNS
     - -0.194 / -1.94 ns
     - -0.210 / -0.21 ns
     - -1.162 / -1.94 ns
   * - hold at slow, WNS / TNS
     - -1.396 / -59.0 ns
     - +0.038 / 0 ns
     - +0.035 / 0 ns
   * - hold at fast, WNS / TNS
     - -1.508 / -287.2 ns
     - -0.225 / -8.8 ns
     - -0.226 / -9.1 ns

.. list-table::
   :header-rows: 1

   * - Stage's reading of its last full route
     - fourth pass
     - first version
     - second version
   * - setup WNS / TNS
     - -0.601 / -13.56 ns
     - -0.620 / -1.52 ns
     - -0.775 / -2.76 ns
   * - hold WNS
     - -1.219 ns
     - -0.220 ns
     - -0.222 ns
   * - overflow
     - 0 (32.33% of the tracks)
     - 0 (32.19%)
     - 0 (31.91%)
   * - detoured nets
     - 143
     - 160
     - 142
   * - cells added by the repair rounds
     - 212
     - 164
     - 172
   * - time
     - 34 min on 8 threads
     - 49 min on 2 threads
     - 65 min on 1 thread

The fourth pass's latest flops (dispatch done bits in band B east, 5.133 ns at slow) hang behind a branch that
crosses the wall between bands B and C on the east side three times (``clknet_2_3_0_core_clk``,
``clknet_4_14_0_core_clk`` and ``clknet_8_224_0_core_clk``), and its longest detour was ``clknet_8_87_0_core_clk``
with 2,923 um of guides for pins 366 um apart. With the bands no clock net is detoured, and the spread at global
route stays close to what the tree had. The stage's own first full route read the difference too: setup -1.071 and -1.648 ns and hold -0.223
ns in the two versions, against -2.073 and -2.368 ns in the fourth pass. Every full route of the three stages ended
without overflow.

What failed or was not run
--------------------------

* The trial stops at global route. Nothing was routed in detail or extracted, and sign-off did not run, so every
  figure above is an estimate. The fourth pass's own figures show how far such an estimate can lie from the routed
  block: 2.454 ns of flop spread at slow at global route against 1.579 ns from the clock check on its routed block.
* The SRAM clock branch is unchanged and still misses its budgets on the estimates: a spread of 0.22 ns at slow
  after the tree and 0.22 to 0.32 ns at global route (budget 0.20), and 0.18 to 0.20 ns at fast (0.12). Its lead of
  1.06 to 1.13 ns at slow lies above the routed block's 0.8 to 1.0 ns by design, since the branch aims at 1.2 ns after
  the tree.
* ``ctrl_clk`` is unchanged. Its flops spread over 1.07 ns at slow after the tree (budget 0.50), as in the fourth
  pass (1.005 ns).
* The gate taps still leave the register port's crossing registers at the extremes of the spread, behind
  ``u_reg_cdc.u_read_gate`` and ``u_reg_cdc.u_capture_gate``.
* Setup read in our own sessions differs from the stage's reading of the same database by about 0.4 ns either way
  (-0.194 against -0.601 ns on the fourth pass, -1.162 against -0.775 ns in the second version). Our sessions route
  the database again and load one corner each, while the stage loads both. The cause was not found, so both
  readings are given.
* The port registers' offset is our own measure on estimates, not sign-off's port skew.
* The stages left 160 and 142 detoured nets in the two versions, against 143 in the fourth pass, all of them signal
  nets and nearly all from the dispatch and the glue logic. They were not examined.
* The trunk and the spine taps stand in the middle of the spine, where a channel is kept free of cells for the
  north-south nets. Their effect on that channel's congestion was not measured.
* With ``CTS_BAND_TAPS`` = 0 the tree step ran again on the same placement (7 min on 3 threads) and wrote a
  ``4_cts.odb`` identical to the fourth pass's (same SHA-1). Global route was not run again that way. Its only change
  is one more line from ``detoured_nets.tcl``. CI was not run.
