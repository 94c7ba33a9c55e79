Run 29: count for the run-start fix in metal
============================================

Release 1.2 needed five metal-only layouts before a count showed that its
change could not close, so the run-start fix was counted before any layout.
``make rsfix-count`` (``eco/rsfix_count.tcl``) reads release 1.2's base-layer
database (``e5acq-ssb-base``) from its DEF with the slow-corner extraction of
its last round, finds the registers whose D pins the fix gates, the taps of
the two signals the gates read (``run_start`` and ``busy``) and the tied
spares, and times each D pin at ss.

The fix needs seven two-input gates, each a ``mux2_1`` spare with one data
input left on its tie: ``live = busy & ~run_start`` beside ``busy``, a gate
with ``live`` on the D pins of ``step``, ``best_valid`` and ``run_open`` in
the path-metric engine, and a gate with ``~run_start`` on the D pins of
``ready_delay[0]``, ``ready_delay[1]`` and ``window_ready`` in the history.
No flip-flop is added.

``run_start`` has one source gate (``remap95018``, a nand2 of the two halves
of the sequencer's run start) with 151 tap pins on its repeater tree. Every
figure below is a Manhattan distance in um from the D pin, and the slack is
the setup slack at that pin at ss without the port budgets:

======================= ============== =========== ============= ======== ================== =============
Register (D pin)        Place (um)     Setup at ss run_start tap busy tap Spares in 150 um   Nearest group
======================= ============== =========== ============= ======== ================== =============
``step``                1809.5, 633.0  +6.932 ns   36.2          27.7     none               271.8
``best_valid``          1405.6, 645.5  +4.894 ns   413.9         381.0    2 mux2, 10 others  88.9
``run_open``            1539.3, 601.9  +2.594 ns   323.7         290.7    2 mux2, 10 others  78.3
``busy`` (for ``live``) 2001.8, 650.9  +2.891 ns   15.4          4.4      no mux2, 16 others 103.5
``ready_delay[0]``      1601.4, 1612.2 +4.719 ns   104.2         n/a      6 mux2, 34 others  22.2
``ready_delay[1]``      1625.3, 1619.2 +7.502 ns   87.4          n/a      7 mux2, 43 others  8.6
``window_ready``        1654.8, 1585.0 +6.771 ns   23.7          n/a      7 mux2, 38 others  26.9
======================= ============== =========== ============= ======== ================== =============

Conclusion
----------

The history's three gates would close in metal: each D pin has free ``mux2_1``
spares within 30 um and a ``run_start`` tap within 105 um, and their paths
have over 4.7 ns of setup slack.

The engine's four do not. A ``buf_2`` or ``inv_2`` spare drives about 150 um
of these layers within the 0.45 ns slew limit at ss (run 24). The ``step``
register stands 272 um from the nearest spare group, so its gate, or the last
repeater ahead of it, would drive at least 272 um, and no spare lies closer to
take a repeater. ``live`` can only be formed beside ``busy`` (x = 2002 um),
where the one ``run_start`` tap of the engine runs, and it must reach
``run_open`` and ``best_valid`` at x = 1539 and 1406 um. Along that way the
spare rows leave a stretch of about 460 um with no group (between group 21 at
x = 1579 um and group 22 at x = 2041 um), so no chain of spare repeaters can
carry it. The fix is therefore made as a base-layer revision of the same
database, as release 1.2 was (``e5acq-rsfix-base``), with new cells in free
sites beside the pins they serve.

Not done
--------

The base-layer revision itself was not laid out in this run, and no layout
of the fix has been made.
