Run 32: release 1.4 sign-off
============================

Release 1.4's base-layer revision (``e5acq-mend-base``, run 31) was signed
off with the release bars on the development build in the project's folder,
where the lock check applies, from the sources of commit cae4c48. A
recording run of sign-off's figure checks (``--only
bench,size,placement,routing,power,slack,exceptions,constrained --record``,
8 passed, about 8 minutes) wrote the database's rows into
``runs/signoff.csv`` first, and the whole run then took 40 minutes::

    PASS  bench        16 of 16 items passed, 126 s
            note: the runs took 137 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     8 of 8 items passed, 599 s
    PASS  frozen       8 of 8 items passed, 608 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  gatesim      24 of 24 items passed, 1142 s
    PASS  mutants      2 of 2 items passed, 1252 s
    PASS  lvs          11 of 11 items passed, 1614 s
    SIGNOFF PASS e5acq-mend-base: 31 passed; not applicable: rebuilt, levels, faults

=================================== ======================= =======================
Figure (sign-off)                   Release 1.2 (run 26)    Release 1.4
=================================== ======================= =======================
Setup at ss, functional             +0.113 ns               +0.114 ns
Hold at ff                          +0.124 ns               +0.124 ns
Shift setup at ss                   +1.496 ns               +1.496 ns
Port skew, core clock at ss         0.185 ns                0.183 ns
Worst slew at ss                    0.373 ns (SRAM address) 0.373 ns (SRAM address)
Static IR drop, VDD                 0.40% (7.25 mV)         0.40% (7.25 mV)
Power, workload at tt               228.4 mW                228.4 mW
Coverage, lines and branches        100%, 100%              100% (1,273), 100% (491)
Mutants, full and control draws     27 of 30, 19 of 20      27 of 30, 19 of 20
Frozen items against release 1.2    n/a                     8 of 8
DRC, LVS, antenna                   clean                   clean
=================================== ======================= =======================

The worst setup path is still in ``pm_engine`` (``slot[0]`` to
``pilot_chips[12]``) and does not pass the change. The mutant draw keeps the
same survivors as release 1.2 (``code_nco.code_chips`` and
``pm_engine.run_open`` never reset, a bit of a ``pm_acs`` sign compare stuck
at 1, and ``history.hist_rvalid`` never reset in the control draw). The
frozen check finds no change of placement, pins, pin order, outline, clock
tree, via4 or met5 against release 1.2's base-layer database, apart from the
two new flops that ``frozen.except`` names.

The four earlier releases match their digests after the rebuild of this
round (``make release-digest-check``)::

    DIGEST MATCH e5acq: DEF, GDS without dates and netlist as released
    DIGEST MATCH e5acq-eco: DEF, GDS without dates and netlist as released
    DIGEST MATCH e5acq-spare: DEF, GDS without dates and netlist as released
    DIGEST MATCH e5acq-ssb-base: DEF, GDS without dates and netlist as released

The project's own checks (``make signoff-checks``, about 11 minutes) pass
for every database: the routed checks, floorplans, banned cells, instance
changes, scan shift, the four-state reset checks, the spare checks, and for
each base-layer database its own checks, its proof against its patched RTL
(equivalent for releases 1.2, 1.3 and 1.4) and its stuck-at bound (9, 0 and
0 sites), and the digest check's 22 bad inputs. The hand-off views, built
from this database (``make handoff``), pass ``make handoff-check`` with 36
of 36 items (setup and hold within 0.005 ns of sign-off, models within
0.009 ns of flat timing, LEF pins and outline as routed, GDS the same bytes),
and ``make handoff-check-bad`` rejects its five faulty views.

Release run
-----------

``make signoff`` then ran as a whole from a clean checkout of commit 7e190c7
in a folder beside the project's, where the lock check applies, with
``build/`` empty and an empty HOME. It rebuilt every database, found the four
earlier releases equal to their digests, signed off release 1.4 with the same
figures as above, ran the own checks and built and checked the hand-off
views, in 60 minutes::

    e5acq-ssb-base   DIGEST MATCH e5acq-ssb-base: DEF, GDS without dates and netlist as released
    e5acq-rsfix-base rebuilt, neither compared nor signed off
    e5acq-mend-base  SIGNOFF PASS e5acq-mend-base: 31 passed; not applicable: rebuilt, levels, faults
    hand-off views from e5acq-mend-base (flow variant mend-base)

Its sign-off passed the ``record`` check against the rows written above (18
of 18 items) and the ``lock`` check.

Not run
-------

``make signoff-all`` was not run. Release 1.3's revision
(``e5acq-rsfix-base``) was not signed off on its own, since every cell of it
is in release 1.4's database.
