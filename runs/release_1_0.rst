Release 1.0: clean-checkout make signoff of 9130d44
===================================================

``make signoff`` on a fresh clone of 9130d44 (8 threads, its build folder linked by hand to the one that the
clean-checkout runs of 71807a6, 9f01004 and 9130d44 had used; log ``release_signoff.log`` beside that folder, not
committed), 09:20 to 13:13 UTC. ``make signoff`` exited 2: **release 1.0 is not signed off.**

What the run did, as its log shows:

* ``make layout``: every layout stage kept (stage key a44b5497005914cd).
* Base, ``signoff run signoff/ah_transform.toml -D layout=eco_cap``::

      SIGNOFF PASS ah_transform: 30 passed; not applicable: frozen, rebuilt, levels, faults

  figures: setup +0.009682 ns at slow, hold +0.090072 ns (fast), workload 4,231, long_short 4,380, short 3,803,
  64,247 synthesized cells, 135.25 mW, 43,429 timed endpoints.
* ``make own-checks``: no check failed. ``make views check-views VIEWS_VARIANT=eco_cap``: VIEWS CHECK PASS; the
  views' own sessions read setup +0.010 / +1.389 / +2.143 ns and hold +0.106 / +0.114 / +0.090 ns at slow, typical and
  fast, global route 32.24% of the tracks, overflow 0.
* ``make signoff-eco``: stage ``eco_1`` kept (key 5ceadd6cdfdf4baf, made from empty by the earlier run of the same
  commit: 385 cells, ``runs/signoff_clean_thirteenth.rst``); stage ``eco_both`` made (ended 12:02 UTC): ECO 2 added
  183 cells, moved none, removed 15, then 33 delay cells after input ports; 4 antenna diodes; the stage's own antenna
  count left 1 net. ``make eco-report`` on it: setup -0.294 ns at slow (TNS -7.730 ns), hold +0.027 ns at slow and
  +0.021 ns at fast.
* Revision, ``signoff run signoff/ah_transform_eco.toml -D base=eco_cap``::

      SIGNOFF FAIL ah_transform_eco (not signed off): 27 passed; failed: antenna, record; open: slack, electrical;
      not applicable: rebuilt, levels, faults

  - slack: setup -0.294 ns at slow, ``u_copy_buffer.copy_wr_ready`` to ``u_mask_align/drain_last_q`` (the path that
    the new-load step left on the base nand2_2 ``u_mask_align/_15519_``, ``runs/eco_revision_twelfth.rst``), 49 of
    21,613 endpoints, TNS -3.602 ns. Hold passes at every corner (+0.062 ns the least).
  - electrical: 29 pins over the slew limit at slow (worst 2.915 ns at ``u_mask_align/_21803_/A2`` against 2.507),
    17 over the capacitance limit at slow (worst 332.4 fF at ``u_input_stage/beat_data[70]`` Q against 300), and
    ``u_mask_align/_14374_/Y`` with a fanout of 9 against 8.
  - antenna: one net, net17759 on Metal4 at ``gen_engine[0].u_engine/_14427_/A0``, ratio 206.80 against 200. The
    twelfth pass's revision passed this check; the ECO 2 route of this run differs from it.
  - record: ``eco_cells_added_or_moved`` 601 (385 + 216) against 569 recorded by the last run in that folder, outside
    the command's tolerance of 11.4.
  - passed, among the 27: frozen, rtl, equiv, bench (workload 4,396, ESN short 3,282), gatesim, coverage, mutants,
    routing, lvs, drc, ir, grid, crossings, clocks, goals.
* ``make check-eco-counts``: ECO 1 385 added + 0 moved, ECO 2 216 added + 0 moved, each at most 400: pass.
* ``make views check-views VIEWS_VARIANT=eco_both``: VIEWS CHECK PASS; setup -0.294 ns (TNS -3.602 ns, 49 endpoints)
  at slow, +1.387 at typical, +2.142 at fast; hold +0.108, +0.115, +0.062 ns; global route 32.93% of the tracks,
  overflow 0.

Not done in this run: an antenna repair of net17759 and any new attempt at the revision's setup and electrical misses.

Beside the release: the new-load step on legal places, routed
-------------------------------------------------------------

A trial at 92943d8 (worktree of that commit, 6 threads, ``ECO_ISOLATE_LEGAL=1``, ``make eco-layout ECO=1`` then
``ECO=both`` on the same ``eco_cap``), 09:20 to 14:22 UTC beside the release run. ``make eco-report`` (the flow's
reading, not sign-off's):

* ECO 1: 391 cells added, 0 moved; setup -0.300 ns at slow (TNS -6.291 ns), hold +0.026 / +0.021 ns; no antenna net
  left. The release's ECO 1 read -0.245 ns.
* Both ECOs: 185 cells added for ECO 2, 0 moved; setup -0.275 ns at slow (TNS -7.466 ns, 96 endpoints over both
  corners), hold +0.026 / +0.021 ns; the stage's own count left 2 antenna nets. The release's read -0.294 ns.

The second pass does not close setup, and the difference from the release is within what the detailed route varies
run to run (ECO 1 of the same commit read -0.387 and -0.245 ns in two runs). Sign-off was not run on the trial.
