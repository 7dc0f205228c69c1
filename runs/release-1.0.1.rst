.. ==========================================================================
.. release-1.0.1.rst  Release record of Howlite-PME 1.0.1
.. ==========================================================================

===============================
Howlite-PME release 1.0.1
===============================

1 What was released
===================

Release 1.0.1 is release 1.0 rebuilt from a fresh clone and an empty
build folder by the flow of commit c267f05: the release commit is on the
branch ``release-1.0.1`` and carries that commit's flow, RTL and
constraints unchanged (commit d715439 added records only), with the
views, the open items and the recorded figures of the rebuild. It is not
signed off.

The steps were, all in one clone and one build folder at 8 threads:

1. ``make route`` of commit c267f05 in a fresh clone with an empty build
   folder, then ``make signoff``, which make resumed from the clock tree
   database in a second session after the first had ended in detailed
   routing (run 32; ``run-24.rst``, section 9, and ``run-34.rst``,
   section 1). The run took about seven hours of machine time.
2. ``make views`` on run 32's final database and sign-off's extraction
   of it. The views' own check, ``tests/check_views.py``, passed: 32
   ports, 279 bits, the same in the netlist, the LEF, the three Liberty
   views and the pin-order file.
3. The LEF and the slow and fast Liberty views copied to ``views/``,
   ``signoff/pending`` rewritten with run 32's figures (the antenna row
   dropped, since run 32 has no antenna violation, and a row added for
   the SRAM clock lead at the fast corner), ``runs/signoff.csv`` recorded
   from run 32's layout with ``signoff run --only
   placement,routing,power,slack --record``, and the layout picture
   ``route.png`` drawn from run 32's final database.
4. ``signoff run signoff/howlite.toml --release`` with an output folder of
   its own.

2 Run 32's sign-off
===================

``make signoff`` ended ``SIGNOFF FAIL howlite (not signed off)``: 25
groups passed; antenna failed only because its pending row named nothing
that failed, rebuilt with an error because the views had not been
written yet (no build/flow/views/howlite.lef when it ran), and
record because ``runs/signoff.csv`` held run signoff-16's figures; slack,
clocks and electrical were open. The project's own checks then failed on
the clock report only (scan shift through eight chains and the
four-state simulation passed).

==================== =========================== ===========================
Class                Run 32                      Run signoff-16
==================== =========================== ===========================
Setup, func, slow    -0.912 ns, 256 endpoints,   -1.203 ns, 449 endpoints,
                     TNS -83.6 ns                TNS -190.9 ns
Hold                 -0.192 ns fast (36),        -0.086 ns fast (2),
                     -0.181 typical (12),        -0.024 typical (1)
                     -0.185 slow (2)
Slew over 1.0 ns     41 pins slow, 5 typical     238 slow, 22 typical,
                                                 8 fast
SRAM output load     2 over 64 fF (to 77.4 fF)   10 (to 90.3 fF)
Clock slew           13 of 6,999 pins over       22 of 6,931 over 150 ps
                     150 ps (to 502.6 ps)        (to 395.7 ps)
Antenna              none                        1 net (ratio 220.05)
Register skew (own)  0.835 ns slow, 0.509 fast   0.730 slow, 0.438 fast
SRAM clock lead      0.757 ns slow, 0.236 fast   0.725 slow, 0.317 fast
(own)                (fast window 0.25 to 0.60)
DRC, LVS, IR drop    pass, pass, 0.17%           pass, pass, 0.17%
Power                109.6 mW                    106.1 mW
Cell area            1.171 mm2                   1.137 mm2
==================== =========================== ===========================

The worst setup path runs from ``u_depth_ctrl.rd_data_bank`` to
``u_depth_ctrl.g_lane[1].u_lane/fb0[16]`` through three
``sg13g2_dlygate4sd3_1`` hold cells (0.75, 0.80 and 0.84 ns) that sit
on a segment shared with the meta fb hold paths. The worst hold paths
run from ``u_cons0/rd_data`` to the scan data pins of
``u_matcher/cons0_wdata``. The ECO round read -0.424 ns setup and
-0.253 ns hold (fast) on the routed database before its repair, and
-0.660 ns and -0.218 ns on its own extraction after its reroute.

3 Verdict
=========

The release run (``signoff run signoff/howlite.toml --release`` at 7
threads, on release commit 6d5a711 in run 32's clone and build folder)
ends ``SIGNOFF FAIL howlite (not signed off)``: 28 groups pass, and
slack, clocks and electrical fail, as each is still open (a release run
allows no open item). Frozen, levels and faults have nothing to judge.
The ``[[rebuilt]]`` group passes its three items: the committed LEF and
slow and fast Liberty views equal those that ``make views`` wrote. The
record group passes all 18 items against ``runs/signoff.csv``, and the
antenna group passes with no pending row. The release's DRC ran the
kit's main deck only, with the note that the extra rules are not run for
a release of over 10,000 cells; run 32's whole sign-off ran both and
passed.

==================== ============================= =========================
Group                Result                        Figure
==================== ============================= =========================
slack                fail (29 of 36 items)         setup -0.912 ns, hold
                                                   -0.192 ns
electrical           fail (11 of 19 items)         41 slew pins (slow),
                                                   2 SRAM outputs over 64 fF
clocks               fail (14 of 16 items)         13 clock pins over 150 ps
                                                   (typical, to 502.6 ps)
rebuilt              pass (3 of 3 items)           LEF, slow and fast Liberty
record               pass (18 of 18 items)         figures of run 32
antenna, drc, lvs    pass                          no violation
==================== ============================= =========================

Each open item, with its figure, is a row of ``signoff/pending``; the
project's own register skew (0.835 ns slow, 0.509 ns fast against
0.3 ns) and SRAM clock lead (0.236 ns fast, below 0.25 ns) are missed as
well. Release 1.0.1 is therefore delivered as not signed off.
