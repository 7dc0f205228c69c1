.. ==========================================================================
.. release-1.0.rst  Release record of Howlite-PME 1.0
.. ==========================================================================

===============================
Howlite-PME release 1.0
===============================

1 What was released
===================

Release 1.0 is commit 70257fc, tagged ``v1.0``. It delivers the final
database of ``make final`` of commit e83dcd5 (placement of run place-14e,
ECO round eco-16), on which run signoff-16 is the whole sign-off run, and
the views that ``make views`` wrote from it.

The release database is not a clean rebuild. The closure work asks for
release 1.0 from a fresh clone and an empty build folder; the clean
rebuild of the present flow, run 21 (``make signoff`` of commit e990818),
had reached detailed routing when the release was made and could not end
with a whole sign-off run in the same session (``run-21.rst``). With
classes still open, the release therefore goes out from the best routed
database, which is run signoff-16's: it is the only layout with a whole
sign-off run, and its setup miss (-1.203 ns) is the smallest of any
routed database extracted by sign-off.

The steps were:

1. ``make views`` on the run signoff-16 database and sign-off's
   extraction of it, with the final database taken as it stands
   (``make -o build/flow/final.odb views``): the flow files changed since
   e83dcd5, so make would otherwise have rebuilt the layout. The views'
   own check, ``tests/check_views.py``, passed (32 ports, 279 bits, in the
   netlist, LEF, the three Liberty views and the pin-order file).
2. The LEF and the slow and fast Liberty views copied to ``views/`` and
   committed with the release commit, and the pending row that waited for
   them dropped.
3. ``signoff run signoff/howlite.toml --release`` at 7 threads, with its
   own output folder. ``runs/signoff.csv`` already held the figures of
   run signoff-16, which the release run compares with; sign-off does not
   allow ``--record`` in a release run.

2 Verdict
=========

The release run ends ``SIGNOFF FAIL howlite (not signed off)``: 27
groups pass, and antenna, slack, clocks and electrical fail, as each is
still open. Frozen, levels and faults have nothing to judge. Its
figures equal those of run signoff-16, and the record group, which
compares them with ``runs/signoff.csv``, passes all 18 items. The
``[[rebuilt]]`` group passes its three items: the committed LEF and
Liberty views equal those that ``make views`` wrote. The release's DRC
ran the kit's main deck only, with the note that the extra rules are not
run for a release of over 10,000 cells; run signoff-16 ran both.

==================== ============================= =========================
Group                Result                        Figure
==================== ============================= =========================
slack                fail (31 of 36 items)         setup -1.203 ns, hold
                                                   -0.086 ns
electrical           fail (7 of 19 items)          238 slew pins, 10 SRAM
                                                   outputs over 64 fF
clocks               fail (14 of 16 items)         22 clock pins to 395.7 ps
antenna              fail (0 of 1 items)           1 net, ratio 220.05
rebuilt              pass (3 of 3 items)
record               pass (18 of 18 items)
drc, lvs, routing    pass                          0 violations
every other group    pass
==================== ============================= =========================

The run took 15 minutes at 7 threads (DRC 14 minutes).

3 Open items
============

Each item below is open in ``signoff/pending`` with its figure from run
signoff-16, the sign-off run of the release database.

=================== =============================================== ===========
Class               Figure (run signoff-16)                         Limit
=================== =============================================== ===========
Setup               -1.203 ns, func mode, slow corner, 449 of       0 ns
                    14,485 endpoints, TNS -190.9 ns
Hold                -0.086 ns fast (2 endpoints), -0.024 ns         0 ns
                    typical (1), both modes
Slew                238 pins over at the slow corner (22 typical,   1.0 ns
                    8 fast), worst 1.991 ns
Load                10 SRAM data outputs over at the slow corner,   64 fF
                    to 90.3 fF
Antenna             1 net, ratio 220.05                             200
Clock slew          22 of 6,931 clock pins over at the typical      150 ps
                    corner, to 395.7 ps
Register skew       0.730 ns slow, 0.438 ns fast (own target)       0.3 ns
=================== =============================================== ===========

4 What the release does not show
================================

- The release database was built by the flow of commit e83dcd5. The
  present flow, with the wire estimate fitted to sign-off, builds another
  layout; its views will differ from the committed ones, and the
  ``[[rebuilt]]`` check of a later run on it fails until a new release
  commits them.
- The typical Liberty view, the GDS, the netlist, the SPEF and the SDC
  are written by ``make views`` and not committed.
