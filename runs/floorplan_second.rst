Second floorplan: glue placement and band heights
=================================================

Cause
-----

The first full pass left 17,874 tracks of global-route overflow (runs/flow_first_route.rst). Heat maps by layer of
that global route showed two separate faults:

- Metal2 and Metal4 overflow lay over the macro pairs of rows 2-3 and 4-5 in the west and rows 4-5 and 6-7 in the
  east. Macros block Metal1 to Metal4, so each such route had no capacity at all. The guides of 436 nets ran over a
  macro's interior on those layers. Among them were the tie cells of the SRAMs' BIST inputs, placed by the global
  placer up to 2.3 mm from their pins (``u_copy_buffer.u_ram_b0_lo.u_macro_161`` at x = 2,498 um for a pin at
  x = 154 um), input-port buffers up to 1.4 mm from their ports, and raw-data and key nets whose repair buffers
  stood in the band beyond a macro row.
- Metal3 and Metal5 overflow lay in band B at x = 470 to 794 um and in band C at x = 1,938 to 2,200 um, the middles
  of mask and align and of the splice. These are the two byte crossbars, and their horizontal wires across their
  middles exceeded the band heights' tracks.

Global placement with regions places each region and the cells of no region separately, and the cells of no region
(10,990 of them: ties, port buffers, the buffers' glue, the SRAM wrappers' logic) were placed against the region
members' starting positions at the core's centre. Measured on 3_3_place_gp.odb, 1,162 of them stood over 600 um from
the median of the pins they connect to (463 ties, 212 port buffers, 487 others).

Fix
---

- after_global_place.tcl places the cells of no region again on their own, with every region member legalized and
  fixed. The first attempt, with members unlegalized and the floorplan's 60% target, diverged (``GPL-0305``, overflow
  stuck at 245%). With legal members and a 70% target it converged in 507 iterations. Legalized wirelength went
  from 6.81 m to 4.81 m, and no tie or port buffer stands over 200 um from its pins.
- macro_place.tcl gives the bands shares of 0.7, 1.9, 1.2 and 0.2 of the height between macro rows in place of 1,
  1.5, 1 and 0.5. Band B grows from 367 to 465 um and band C from 245 to 294 um, and mask and align no longer fills
  band B up to the spine channel (68% there before, 60% now).

Results
-------

Global route after the clock tree, 10 rounds, adjustments 0.20 / 0.15 / 0.05, overflow allowed, two threads:

================================  ==============  ===============  ==============
Run                               first pass      glue placement   glue and bands
================================  ==============  ===============  ==============
placed setup WNS / TNS (ns)       n/a             -0.15 / -2.07    -0.09 / -1.63
overflow (tracks)                 17,874          331              33
Metal2 / Metal3 / Metal4 / Metal5 6680/3839/      198/0/132/1      33/0/0/0
                                  4764/2591
wirelength (m)                    10.59           8.61             9.17
setup WNS / TNS at global route   not reported    -1.95 / -737.7   -1.86 / -546.8
global route runtime              4 min           1 min            1 min
================================  ==============  ===============  ==============

The worst setup path at global route is now inside engine 0's key expansion (``round_key_q[7]`` to
``round_key_q[15]``, 25 levels of logic), not a detoured wire. The glue placement's target of 70% lets some
key-store cells into the engine regions. Hard blockages over the regions in that pass raised the wirelength to
7.0 m, so they were left out.

The same placement and tree, routed again with adjustments of 0.45, 0.35 and 0.10 and up to 50 rounds without
``-allow_congestion``, ended with no overflow in 7 minutes on four threads (wirelength 9.39 m). Those settings now
stand in before_global_route.tcl, so that detailed routing gets more room around the pins. All runs above are from
68da365 with the changes named, on its synthesis netlist.
