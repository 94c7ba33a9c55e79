Run 10: antenna diodes at the SRAMs and repair on the routed wires
=================================================================

Commit 2e4d6e7, flow on eight threads, then
``signoff run signoff/e5acq.toml --only slack,electrical,antenna``. Run 8
had failed antenna on three nets and electrical on one net's slew.

Antenna
-------

The three nets all end on history SRAM data inputs, whose pins lie on met4
with 0.06 um2 of gate. We read the same final DEF, with the same LEFs, into
the router and into OpenROAD and ran ``check_antennas`` in each. The router
found no violation and OpenROAD found two (the rebuilt layout had other
nets than run 8). For net16190 the two reports differ in one figure only:

.. code-block:: text

   router    met4  Partial area ratio: 452.67  Required ratio: 4408.36 (Side area)
   OpenROAD  met4  Partial area ratio: 445.60  Required ratio:  400.00 (Side area) (VIOLATED)

The router credits the 4.5 um2 of diffusion of the net's driver, a
clkinv_16 600 um away, while OpenROAD credits none. The route from the
driver reaches the pin through a met4 bridge that the router's own antenna
repair had put in. OpenROAD, like sign-off, counts only diffusion that joins
the gate below the layer being etched. The router also counts what joins it
across met4 itself. So the router's repair put in bridges that its own check
accepts and sign-off rejects. None of the nets was changed after the repair.

``flow/sram_diodes.tcl`` now runs before global routing. It places a
sky130_fd_sc_hd__diode_2 one row outside the macro edge beside every driven
SRAM input, leaving out clock pins and tied inputs (558 diodes). Every SRAM
gate then has its own diffusion on the lower metal, whatever route the nets
take. After the change OpenROAD's check on the final DEF finds nothing, and
so does sign-off.

Slew
----

Run 8's miss was one long net at 0.621 ns. Repair after the clock tree
holds 0.4 ns on estimated wires, and the flow's final extraction uses the
platform's own rules, which read long met2 and met3 runs lighter than the
kit's rules that sign-off takes (met2 coupling at minimum spacing differs
by 31%). ``flow/route_repair.tcl`` is a new stage after detailed routing.
It saves the unrepaired database as ``5_2_route_unrepaired.odb`` and
extracts with the kit's max and min rules at the slow and fast corners. It
then repairs slew and load with a 10% margin, and setup and hold. The new
and resized cells are legalized with all other cells locked, and only
their nets are routed again. In this run it changed 70 cells and rerouted
142 nets. The stage's own report (``5_2_route_repair.txt``) read setup
-0.019 ns before and +0.124 ns after, with no slew or load violations.

.. code-block:: text

   PASS  antenna      (only the pending row, now removed, failed)
   PASS  electrical   (only the two pending rows, now removed, failed)
   PASS  slack        45 of 45 items passed
   figures: period_ns=9.3 setup_slack_ns=0.23217 hold_slack_ns=0.13074

============================ ============ ============
Figure                       Run 8        Run 10
============================ ============ ============
Antenna nets, sign-off       3            0
Worst slew, sign-off         0.621 ns     under 0.5
Setup slack, ss              +0.296 ns    +0.232 ns
Hold slack, ff               +0.097 ns    +0.131 ns
Router markers               0            0
============================ ============ ============

Worst setup paths at ss and hold paths at ff, functional mode:

.. code-block:: text

   setup  0.232  u_mixer_b.z[7][15] -> u_mixer_b.y[8][11]
          0.246  res_ready -> u_res_tx.res_data[12]
          0.258  u_pm_engine.word_now[0] -> u_pm_engine.pp_di_low[10]
          0.259  u_mixer_b.z[7][15] -> u_mixer_b.y[8][10]
          0.262  res_ready -> u_res_tx.res_data[20]
   hold   0.131  u_mixer_a.z[6][14] -> u_mixer_a.y[5][8]
          0.131  u_mixer_a.z[5][3] -> u_mixer_a.y[4][8]
          0.131  u_corr_bank.lane[7].u_lane.sample[7] -> u_corr_bank.lane[7].u_lane.dump_sums[100]
          0.132  u_corr_bank.lane[9]...sums[152] -> u_corr_bank.lane[10]...sums[32]
          0.133  u_corr_bank.lane[9].u_lane.dump_sums[147] -> u_corr_bank.lane[10]...sums[26]

Setup at ss is 64 ps below run 8's figure. The routed repair aimed at only
0.05 ns, and run 11 raises that target.
Only the three checks above were run. The whole sign-off follows in run 12.
