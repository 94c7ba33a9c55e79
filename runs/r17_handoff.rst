Run 17: hand-off views that stand alone
=======================================

Run 17 rebuilt the hand-off views of the kit-update ECO database and checked
them with the new ``make handoff-check``. The database is the one that
``make eco`` rebuilt from commit f099bc5, whose layout and sign-off figures
are those of run 15. The views come from commits 3fefd21 and fda1b3c.

Sign-off's figures for the comparison come from

.. code-block:: text

   signoff run signoff/e5acq-eco.toml --only timing --out build/signoff-b-timing
   figures: period_ns=9.3 setup_slack_ns=0.10585 hold_slack_ns=0.12414 timed_endpoints=1.1602e+05
   SIGNOFF PARTIAL e5acq-eco (not signed off): 8 passed

What was wrong
--------------

Until run 15 the hand-off SDC files were copies of the project's own. They
source the port-budget helper of the sign-off installation by its install
path, and the integration notes asked the chip's timing run to read it too,
which a chip team can't do. The LEF blocked every layer from nwell to met5
over the whole die, the keep-out included, and gave ``VDD`` and ``VSS`` only
as their edge feed points. Nothing checked the views.

Timing the old SPEF with the project's SDC in a fresh session also showed
that it did not reproduce sign-off. The router's extractor gave 1,425.95 pF
of wire capacitance at ss, against 1,323.81 pF from OpenROAD's extractor with
the same rules (sign-off reports 1,323.8). That is 7.7% more, and on the
worst shift path (``core_rst_n`` into ``u_res_tx.u_drop_gate``) the data
arrived at 7.440 ns against sign-off's 7.328.

What changed
------------

* Each SDC is now written per mode and corner. A session with the database
  and that corner's SPEF sources the project's SDC, reads the clock arrival
  of the register that the helper picks, and writes the SDC out with the
  budgets as numbers: inputs take the late arrival for ``-max`` and the early
  one for ``-min``, outputs the early one for ``-max`` and the late one for
  ``-min``, as the timer does with a reference register. The generator stops
  on any line it can't resolve, and the check rejects any ``source`` or
  helper name.
* The SPEF files are extracted from the routed DEF by OpenROAD's extractor,
  with the cut resistances of the kit's layer RC file.
* The LEF gives ``VDD`` and ``VSS`` as all 109 met5 straps with the feed
  points, and obstructs met1 to met4 only, over the die less the keep-out.
* The netlists keep the 599 antenna diodes, which the flow's own final
  netlist leaves out.

The first model check failed on the outputs, by up to 0.40 ns at ss
(``cmd_ready`` +0.403 ns, ``res_data[0]`` +0.345 ns): the model's arcs carry
no derate, and the wrapper's SDC had left the derates out.
With the SDC's derates applied to the model, as the chip must do too, the
model agrees with flat timing to 9 ps.

Results
-------

``make handoff`` took 1 min 52 s and 2 min 8 s in two runs (three
extractions side by side on one thread each, then nine sessions of the router
at 8 threads), and ``make handoff-check`` 12 to 15 s with three sessions at a
time on 2 threads each. Every item passed, with sign-off's report of the
timing run above and with that of run 15's whole run:

.. code-block:: text

   PASS  gds                      the same bytes as .../eco/6_final.gds
   PASS  netlist                  283136 statements as in 6_final.v, and 599 antenna diodes, which it leaves out
   PASS  netlist:supplies         140808 instances, the same as without supplies
   PASS  sdc:e5acq_func_slow.sdc  42 commands, all plain SDC with numbers
   PASS  lef:pins                 107 signal pins at the DEF's layer and place, supply pins cover the DEF's 404 feed points
   PASS  lef:obstructions         8 rectangles on met1, met2, met3, met4
   PASS  lef:supply               513 supply shapes on met5
   PASS  lef:keep-out             no obstruction or supply shape in x 2559 to 2859, y 0 to 300
   handoff-check: 36 passed, 0 failed

Worst slack of the hand-off netlist, SPEF and SDC in a fresh session with
only the kit's Liberty and the SRAM views, against sign-off (tolerance
0.010 ns). The old column is the SPEF of the router's extractor, timed with
the project's SDC on the database.

====== ====== ===== ======== ========= =========
Mode   Corner Slack Sign-off Old views New views
====== ====== ===== ======== ========= =========
func   ss     setup +0.106   +0.065    +0.106
func   ss     hold  +0.440             +0.436
func   tt     setup +2.334             +2.335
func   tt     hold  +0.234             +0.233
func   ff     setup +2.933             +2.935
func   ff     hold  +0.124   +0.131    +0.124
shift  ss     setup +1.506   +1.394    +1.509
shift  ss     hold  +0.440             +0.436
shift  tt     setup +5.059             +5.062
shift  tt     hold  +0.234             +0.233
shift  ff     setup +6.517             +6.519
shift  ff     hold  +0.124   +0.131    +0.124
====== ====== ===== ======== ========= =========

Port slacks with the hand-off SDC against the project's SDC, on the same
netlist and SPEF, and the reference register's arrivals (early/late, ns):

====== ======= ==================================== ================ ==================
Mode   Corner  Arrivals                             Inputs           Outputs
====== ======= ==================================== ================ ==================
func   ss      core_clk 3.604/3.983, adc_clk        -0.001 to 0.000  -0.270 to -0.077
               3.525/3.896
func   tt      core_clk 1.999/2.209, adc_clk        -0.001 to 0.000  -0.138 to -0.044
               1.938/2.142
func   ff      core_clk 1.332/1.472, adc_clk        -0.001 to 0.000  -0.082 to -0.030
               1.296/1.433
shift  ss      scan_clk 3.603/3.982                 -0.001 to 0.000  -0.249 to -0.077
shift  tt      scan_clk 1.998/2.208                 -0.001 to 0.000  -0.133 to -0.043
shift  ff      scan_clk 1.332/1.472                 -0.001 to 0.000  -0.109 to -0.030
====== ======= ==================================== ================ ==================

Inputs match to the 1 ps rounding. Every output loses slack and none gains:
the project's SDC credits the clock path that the launching register shares
with the reference register, up to the register's early-to-late spread, and a
plain number can't. The worst port paths with the hand-off SDC are +0.203 ns
setup at ss and +0.160 ns hold at ff.

The timing model in a wrapper top, against flat timing of the same 101 ports
in functional mode (tolerance 0.025 ns): -0.009 to +0.005 ns at ss, -0.003 to
+0.003 at tt and -0.002 to +0.002 at ff.

``make handoff-check-bad`` moved ``cmd_data[5]`` 10 um in the LEF, made the
sample input budget 0.5 ns longer in the ss functional SDC, sourced the helper
in the tt shift SDC, made ``res_valid`` 0.3 ns slower in the ff model and
removed the supply netlist. The check failed on exactly those five items
(``res_valid setup -0.316; res_valid hold +0.283``, ``smp_data[0] setup
-0.500`` and so on) and passed the rest.

Not checked
-----------

* The GDS is the database's own, so it was checked only as the same bytes.
  Its pin shapes stand on datatype 16 with labels on 5. Whether a chip's
  wires reach them on the drawing layer was not tried.
* The models' power and leakage tables, and their capacitance and slew
  limits.
* The reset inputs in the model, which turns their 9.3 ns bound into a setup
  check against the clock, so they are left out of the model comparison.
  The model also leaves out exceptions with ``-through`` or ``-to``.
* The supply connections of ``e5acq_pg.v``, beyond having the same instances
  as ``e5acq.v``. No LVS was run on the hand-off netlists.
* Paths through the SRAMs rest on their typical-only views and are
  estimates in the views as in sign-off.
