Ninth pass: the last capacitance miss, and SIGNOFF PASS
=======================================================

The eighth pass's release (``eco_skew``) passed 28 of sign-off's checks and failed one capacitance limit by 0.7 fF:
``u_dispatch/done_bits[82]``, a scan register of size 1, drove 300.7 fF at slow against the kit's 300 fF
(``runs/route_eighth.rst``). The stage's driver sizing took its list from OpenSTA's violator report, which leaves out a
pin over its limit by so little. The near-limit trials of that pass (every driver within 5% of its limit) resized 63
to 65 drivers, among them registers on the engines' critical paths, and rerouted a load's net into a new miss.

Cause and fix
-------------

The miss is one register output at 100.24% of its limit; the session's own extraction read it just under 100%. A
fifth session of the stage on ``eco_skew`` (``make eco-cap``, variant ``eco_cap``) is the near-limit session with its
threshold at 99.5% of the limit, on the session's extraction at sign-off's capacitance scale. It runs the released
sessions' settings otherwise (setup repair by sizes and swaps, weak drivers, clock sinks, ``ctrl_clk`` balance, hold,
kept guides), with the driver sizing after hold repair and no SRAM clock step. On ``eco_skew`` it found no setup,
hold, weak-driver or clock-sink work, and sized five drivers::

    Driver sizing, round 1: 5 drivers within 0% of their limit
      sized u_dispatch/done_bits[105]$_SDFFE_PN0P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2 (capacitance, factor 1.15)
      sized u_dispatch/done_bits[82]$_SDFFE_PN0P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2 (capacitance, factor 1.15)
      sized u_reg_cdc.key_commit_keys[109]$_DFF_P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2 (capacitance, factor 1.15)
      sized u_reg_cdc.key_commit_keys[236]$_DFF_P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2 (capacitance, factor 1.14)
      sized u_copy_buffer.write_data_q[8]$_DFFE_PP_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2 (capacitance, factor 1.15)
    Driver sizing, round 2: 0 drivers within 0% of their limit
    ECO cells: 0 added, 5 resized, 0 moved without resizing, 0 removed
    Nets to route again: 30, of which 30 still had a wire
    Nets that keep their old guides: 30 of 30

(The printed "0%" is the rounded gap below the limit, 0.5%.) ``u_mask_align/desc_mac`` stood at 299.2 fF and was kept,
since its data pin has 0.038 ns of setup slack. Every one of the 30 nets was routed again on its old guides; the
detailed route took 675 s on 4 threads and left no violation and no antenna net, and the antenna session found none.

.. list-table::
   :header-rows: 1

   * - Figure at slow
     - ``eco_skew`` (signoff_eighth)
     - ``eco_cap`` (signoff_ninth)
   * - setup worst slack
     - +0.009 ns
     - +0.009 ns
   * - hold worst slack at slow, typical, fast
     - +0.106, +0.114, +0.090 ns
     - +0.106, +0.114, +0.090 ns
   * - worst capacitance against its limit
     - ``done_bits[82]`` 300.7 fF against 300 (failed)
     - ``u_mask_align/desc_mac`` 299.2 fF against 300
   * - worst slew against its limit
     - met
     - ``u_ram_k1_lo`` A_DIN[49] 0.577 ns against 0.595
   * - clock pins, worst slew at typical
     - 87 ps
     - 86.9 ps
   * - port skew, ``core_clk`` and ``ctrl_clk`` at slow
     - 0.219 and 0.155 ns
     - 0.219 and 0.155 ns
   * - IR drop, power on the workload
     - 0.14%, 135.2 mW
     - 0.139% (1.67 mV), 135.2 mW

Sign-off
--------

``signoff run signoff/ah_transform.toml -D layout=eco_cap --out build/signoff_ninth --record -j 6`` from e047f7c, with
the capacitance row taken off the pending list, beside other runs (about 60 minutes, drc the last at 3,560 s)::

    PASS  electrical   19 of 19 items passed, 896 s
    PASS  slack        30 of 30 items passed, 899 s
    PASS  clocks       16 of 16 items passed, 1438 s
    PASS  ir           2 of 2 items passed, 1505 s
    PASS  drc          3 of 3 items passed, 3560 s
    SIGNOFF PASS ah_transform: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup is engine 1's round path (``state_q[89]`` to ``state_q[64]``) at +0.009 ns, as on ``eco_skew``. The
recorded figures are in ``runs/signoff.csv``.

What this does not cover
------------------------

* The margin is thin: +0.009 ns of setup at slow and the worst capacitance at 99.7% of its limit. The released
  sessions ran on 4 threads, and ``make layout`` at another thread count may route otherwise (pending list).
* The pending rows on region density, the SRAM input registers and the register port's region stand as before: they
  are the plan's own targets, which sign-off does not judge.
