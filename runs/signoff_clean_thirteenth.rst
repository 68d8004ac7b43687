Clean-checkout make signoff of 9130d44, thirteenth pass (not finished)
=======================================================================

``make signoff`` on a clean clone of 9130d44 (8 threads, an empty ``HOME``, its build folder linked by hand to the one
that the clean-checkout runs of 71807a6 and 9f01004 used; log ``release_signoff.log`` beside that folder, not
committed). Its ECO revision key (``Makefile flow rtl eco tb doc/interface.rst design.json``, 8 threads and the
tools' versions) is 5ceadd6cdfdf4baf; later commits change ``flow/scripts/eco_apply.tcl`` and ``eco/``, so a run from
them makes both ECO stages again.

What it did, as its log shows:

* ``make layout``: every stage kept (stage key a44b5497005914cd, the same ``Makefile``, ``flow/`` and ``rtl/``).
* ``signoff run signoff/ah_transform.toml -D layout=eco_cap``, started 02:03 UTC::

      SIGNOFF PASS ah_transform: 30 passed; not applicable: frozen, rebuilt, levels, faults

  setup +0.0097 ns at slow, hold +0.090 ns at fast, workload 4,231, IR drop 0.139%, DRC 0 (the same figures as the
  eleventh pass's clean run).
* ``make own-checks``: no check failed (scan shift through 8 chains of 10,216 flops, four-state reset, utilization
  47.82% and 57.10%, clock budgets, TopMetal2, density and congestion, SRAM pins).
* ``make views check-views`` on ``eco_cap``: VIEWS CHECK PASS.
* ``make signoff-eco``: the ``eco_1`` stage was made from empty (03:26 to 07:10 UTC): ECO 1 adds 385 cells and moves
  none (30 removed), 1,518 nets routed again (608 of them had a wire), detailed route 8,188 s, 10 antenna diodes;
  ``make eco-report``: setup -0.245 ns at slow (TNS -6.436 ns, 91 endpoints over both corners), hold +0.027 ns at
  slow and +0.021 ns at fast. The eleventh pass's ECO 1 on the same start had read -0.387 ns: the detailed route
  differs run to run. The ``eco_both`` stage started at 07:10.

The run began its revision part late: a second clone of the same commit was meant to make the ECO stages
beside the base sign-off and a watcher to hold the run at the base's views until they were made, but the watcher held
the wrong process group, both made ``eco_1`` in the same folder for five minutes (03:28 to 03:33), and the second
clone's run was stopped. Its log was truncated by the first run's and then overwritten as that one grew; the stage
above is the first run's own. The rest of the run (the revision's sign-off run, ``make check-eco-counts``, its views)
had not ended when this was written. Release 1.0 is therefore not made.
