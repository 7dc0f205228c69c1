.. ==========================================================================
.. runs.rst  Table of implementation runs
.. ==========================================================================

=====================
Howlite-PME runs
=====================

Every flow run that decided something is listed below, with its record
where it has one. Timing is at the slow corner in func mode, with 5%
derates and ideal clocks, after detailed placement. Area is the
synthesized area with the SRAMs. No run has reached the clock tree,
so hold, overflow and DRC counts do not exist yet.

========= ========= ========== ======== ========== ======= ========== ======== =============== ====================
Run       Commit    Depth      Stage    WNS (ns)   TNS     Hold       Overflow DRC             Area (mm2)
========= ========= ========== ======== ========== ======= ========== ======== =============== ====================
place-01  9deec5f   16         place    -1.654     -634.4  not run    not run  not run         not read
place-02  a57d395   12         place    -0.90      -8.52   not run    not run  not run         not read
place-03  1a88b40   12         place    -0.046     -0.63   -0.23 (1)  not run  not run         1.559
place-04  1a88b40   12         place    -1.143     -43.29  not run    not run  not run         1.559
place-05  5089bd0   12         place    -0.675     -40.60  not run    not run  not run         not read
place-06  02973b7   12         place    -0.765     -9.13   not run    not run  not run         not read
place-07  b12d5b2   12         place    -0.074     -0.64   not run    not run  not run         1.754 (2)
========= ========= ========== ======== ========== ======= ========== ======== =============== ====================

(1) Fast corner with ideal clocks; only SRAM inputs miss.

(2) Placed area, cells and SRAMs, from run place-07 on.

Run place-04 added the window placement clusters. Runs place-05 and
place-06 moved the row maximum and the FIFO gate enable off the worst
paths, and run place-07 is the first to meet both the placement slack
target (-0.074 ns against -0.37 ns) and the window distance (59.1 um
against 250 um).

Records: ``place-01-first.rst``, ``place-03-depth12.rst`` (which also
covers place-02), ``place-04-window-clusters.rst``,
``place-05-row-writer.rst`` (place-05 and place-06),
``place-07-clusters.rst`` and ``function.rst`` for the function checks.
The layout picture ``place.png`` is that of run place-07.
