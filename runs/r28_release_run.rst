Run 28: a release run in a working day
======================================

``make signoff`` signed off every database one after another, about five and
a half hours, and release 1.3 would add a sixth. It now holds each earlier
release to a digest of the layout and netlist that its own release sign-off
read, and signs off only the newest release.

The release run
---------------

``make signoff`` rebuilds every database as before. It then checks the
earlier releases (``DIGEST_NAMES``: ``e5acq``, ``e5acq-eco`` and
``e5acq-spare``) against their files in ``signoff/digests`` (``make
release-digest-check``, about 8 s for each database), signs off the newest
release (``SIGNOFF_NAMES``: ``e5acq-ssb-base``, release 1.2, until release
1.3's database is in the tree) with ``--release``, runs the project's own
checks, now with the digest's bad inputs, and builds and checks the hand-off
views of that database. The verdict lines at the end give ``DIGEST MATCH`` or
``DIGEST FAIL`` for each earlier release and the sign-off's last line for the
new one. ``e5acq-ssb``, which no release uses, is rebuilt and not compared.
Every step goes ahead when one fails, and the target fails at the end.
``make signoff-all`` is the whole run of before. When release 1.3's database
lands, ``e5acq-ssb-base`` moves to the digest list and the new database takes
its place.

=================================== ============================ ============================
Item                                Before                       After
=================================== ============================ ============================
Sign-offs in ``make signoff``       5                            1 (the newest release)
Earlier releases                    signed off again, about an   compared with their digests,
                                    hour each                    about 8 s each
From a clean checkout (estimate)    about 5.5 h                  about 2 h
``make -n signoff``                 started a release sign-off   prints the plan in 0.3 s
                                    of ``e5acq``
=================================== ============================ ============================

The times are estimates from the sign-off times of runs 22 to 26, about an
hour for each whole sign-off, and have not been measured on a whole run.

The digest
----------

A digest file is written once for each release, from the report of its
release sign-off, by ``make release-digest DIGEST_NAME=... DIGEST_RUN=...``,
and committed. The writer refuses a report that is not from a ``--release``
run or whose verdict is not PASS. It takes the DEF, GDS and synthesized
netlist from the ``[files]`` table of the sign-off configuration, and their
sha256 from the report's ``inputs``. The check recomputes each digest on the
rebuilt files. A missing or unreadable file, a digest line that it cannot
parse, a missing or doubled entry, or any difference fails, and its line
names the file::

    MATCH   def   build/flow/results/sky130hd/e5acq/base/6_final.def
    MATCH   gds   build/flow/results/sky130hd/e5acq/base/6_final.gds
    MATCH   synth build/synth/e5acq.v
    DIGEST MATCH e5acq: DEF, GDS without dates and netlist as released

Rebuilds and the GDS dates
--------------------------

A rebuild in this checkout gives the released sha256 for the DEF and the
synthesized netlist of both databases whose release reports are on disk,
and a different one for the GDS. Comparing the records of the streams shows
why. The stream's BGNLIB record and every BGNSTR record carry a modification
and an access date, and the layout writer puts the second at which it
starts writing into all of them (590 date records in the frozen database,
584 in the base-layer database). Nothing else differs, because the rebuilt
stream with the released stamp written back into those fields has the
released sha256 byte for byte:

================ ============ ============ ========================== ========================
Database         DEF          Netlist      GDS as rebuilt             Released stamp restores
================ ============ ============ ========================== ========================
e5acq            ``b7ae995a`` ``8bbde0cd`` differs, stamped 10:57:53    03:50:22, ``f1ad4280``
                 as released  as released
e5acq-ssb-base   ``92a46dda`` ``5399c5cd`` differs, stamped 10:41:04    05:25:52, ``f6b294b4``
                 as released  as released
================ ============ ============ ========================== ========================

All times are UTC on 24 December 2026. The frozen database's stream was
written again three times after the released one from the same DEF (at
10:35:02, 10:57:53 and 11:04:23, against 03:50:22), and all four have the
same digest without dates (``06ac8fab``). The normalized GDS is therefore
the stream with every date field set to zero and all other bytes kept,
trailing bytes included, and the digest records its sha256 as
``gds-nodate-sha256``.

The report holds only the sha256 of the stream with its dates, so the
writer takes the dateless digest from the file on disk once it has shown
that the file is the released stream. Either its sha256 is the report's, or
a second within ``DIGEST_STAMP_WINDOW`` restores it, which the writer finds
by trying each second (about 0.25 s a try on each of four processes). The
digest of ``e5acq`` was written this way, with a window of 03:45 to 03:55::

    gds-released f1ad4280...c521 from this stream with the stamp 2026-12-24T03:50:22, which then has the released sha256

The digests of ``e5acq-eco`` and ``e5acq-spare`` were written from their
release sign-offs of the development build (10:49 to 11:38 and 11:38 to
12:23 UTC), whose streams were still on disk and needed no search::

    SIGNOFF PASS e5acq-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS e5acq-spare: 31 passed; not applicable: rebuilt, levels, faults

``make release-digest-check`` on the files on disk then took 23 s for the
four databases::

    DIGEST MATCH e5acq: DEF, GDS without dates and netlist as released
    DIGEST MATCH e5acq-eco: DEF, GDS without dates and netlist as released
    DIGEST MATCH e5acq-spare: DEF, GDS without dates and netlist as released
    DIGEST FAIL signoff/digests/e5acq-ssb-base.txt: the digest file cannot be read

make -n
-------

GNU make runs a recipe line that names ``$(MAKE)`` even under ``-n``, so
that a sub-make can print its own plan. The sign-off recipe was one shell
line joined by backslashes, with ``$(MAKE) signoff-checks`` and the
hand-off's sub-makes beside the ``signoff run`` loop, so ``make -n
signoff`` ran all of it, starting with the release sign-off of ``e5acq``.
That sign-off alone takes over half an hour, and four more followed it.
``signoff-checks`` had the same form, and ran the floorplan, banned-cell and
instance checks under ``-n`` too. A dry run of the old Makefile with a shell
that records what it is given and runs nothing showed two calls, the
``$(shell)`` that lists the RTL and the whole sign-off recipe::

    -c status=0; \
    mkdir -p build/signoff-logs; \
    for name in e5acq e5acq-eco e5acq-spare e5acq-ssb-base e5acq-ssb; do \
    ...
      signoff run signoff/$name.toml $flags > build/signoff-logs/$name.log 2>&1 || status=1; \
    ...
    make signoff-checks || status=1; \

The sign-off steps now call make through ``STEP_MAKE``, which holds
``$(MAKE) --no-print-directory``. make takes a line as recursive only when
``$(MAKE)`` is written in it, so under ``-n`` these lines are printed and
not run. ``make -n signoff`` now prints its plan of 40 lines in 0.27 s,
and with the recording shell the only call left is the RTL list's
``$(shell)``. ``make -n signoff-all`` hands the shell one call, ``make
signoff`` with every name, which prints the same plan with every sign-off.
Both were first run with a stand-in for release 1.3's target, and ``make -n
signoff`` again, as committed, in under a second. The plan lists every flow step from synthesis on,
because ``build/synth/parameters`` depends on a phony target, which ``-n``
takes as remade.

Bad inputs
----------

``make release-digest-bad`` (``tests/release_digest/run.sh``) builds a small
database of its own (a DEF, a netlist and a GDS of two cells), a release
report of it and rebuilds with one fault each, and expects each result::

    as expected: check restamped against digest.txt (exit 0): DIGEST MATCH e5acq-test: DEF, GDS without dates and netlist as released
    as expected: check def_changed against digest.txt (exit 1): DIGEST FAIL e5acq-test: DEF differs
    as expected: check netlist_changed against digest.txt (exit 1): DIGEST FAIL e5acq-test: netlist differs
    as expected: check gds_changed against digest.txt (exit 1): DIGEST FAIL e5acq-test: GDS differs
    as expected: check netlist_missing against digest.txt (exit 1): DIGEST FAIL e5acq-test: netlist missing
    release digest test: 22 of 22 cases as expected

The 22 cases are the writer on a good report, on a report that is not from
a release run, on one that failed, on a restamped GDS with and without a
window that holds the stamp, and on a GDS whose geometry changed. Then the
check on the released files, on a restamped GDS, on a changed DEF, netlist
and GDS, on a truncated GDS and on a missing netlist, and on seven malformed
or absent digest files. With the check changed to pass any DEF, the test
failed on the changed DEF (21 of 22). With the dates kept in the GDS
digest, it failed on both restamped cases (20 of 22).

Not run, and open
-----------------

* Neither ``make signoff`` nor ``make signoff-all`` was run as a whole.
* The only release report of ``e5acq-ssb-base`` on disk at first, from run
  26's first release run, had the verdict FAIL on the record check alone
  (the second, passing run of run 26 wrote its report in a clean clone that
  is gone). A new release sign-off of the development build, 14:30 to 15:21
  UTC, passed with the lock check applying::

      SIGNOFF PASS e5acq-ssb-base: 31 passed; not applicable: rebuilt, levels, faults

  Its digest was written from that report, and ``make release-digest-check``
  then matched all four earlier databases.
* CI runs ``make release-digest-bad``, and ``make release-digest-check`` on
  the frozen, ECO, spare-cell and base-layer databases that it rebuilds. In
  CI on a clean clone of ``e2c9233`` with an empty HOME (49 passed, 1
  failed, 42 minutes) the three first matched and the base-layer one failed
  with "netlist missing", because CI had not synthesized release 1.2's
  patched RTL. With ``make ssb-synth`` ahead of the check, all four matched
  in the same clone, so rebuilds from a clean checkout are bit-identical in
  DEF and netlists and differ in the GDS only by its dates. CI was not run
  again after that change.
