Layout of the two-context front end
===================================

We laid the block out again from the RTL with the two-context front end (22f93bf, parser casts only; the synthesized
netlist is the same file as at 09d3aab), with `make layout NUM_CORES=8` at aba9e1f, whose chains are keyed on their own
inputs (base 06fa1f99a9a2ec51). Every stage ran from an empty folder: synthesis to GDS in 2 h 17 min, then the closing
sessions of the released flow (eco_timing to eco_cap) in 5 h 12 min.

The flow was not tuned for this RTL. Placement and the tree gave the same figures as the earlier run of the same
netlist (placed repair: setup -0.38 ns, TNS -3.63, hold -0.74 before the tree's repair).

Closing sessions, slow setup on each session's own extraction:

=================  ====================  ==========================
Session            Setup (ns)            Notes
=================  ====================  ==========================
eco_timing         -1.424 (round 1)      scan_en paths into the splice's SCE pins, copy buffer to engine prefetch
eco_skew           -0.166, TNS -0.186    3 endpoints, round_key_q to round_key_q in an engine
eco_cap            -0.205, TNS -0.241    hold +0.124 slow, +0.087 fast
=================  ====================  ==========================

Sign-off of eco_skew
--------------------

`signoff run signoff/ah_transform.toml -D layout=eco_skew` on the eco_skew block of an earlier chain from the same
netlist and flow scripts (its 6_final.odb is byte for byte this run's)
(run so_eco_skew_front) gave SIGNOFF FAIL with 27 checks passed:

- slack: setup -0.16635 ns at slow, `gen_engine[1].u_engine/round_key_q[28]` to `round_key_q[4]`, 3 of 22117
  endpoints; hold +0.0869 ns.
- electrical: `u_dispatch/rebuffer24023/X` at 300.2 fF against 300, and `u_key_store.u_ram_k3_hi` A_ADDR[6] slew
  0.4883 ns at typical (0.476) and 0.4097 ns at fast (0.38).
- record: the figures recorded for release 1.0 no longer hold for the new RTL (synthesized cells 65,857 against 64,247,
  cell area 1,548,800 against 1,500,700 um2, power 139.94 against 135.25 mW, timed endpoints 44,611 against 43,429).

Every other check passed, DRC, LVS, antenna, routing, IR drop, equivalence, gate-level simulation and the bench among
them. Sign-off of eco_cap, both ECOs and the views of the new layout were not run to the end at this commit.
