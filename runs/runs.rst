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
========= ========= ========== ======== ========== ======= ========== ======== =============== ====================

(1) Fast corner with ideal clocks; only SRAM inputs miss.

Run place-04 adds the window placement clusters and is the flow's
present state. It meets the window distance (124.1 um) and misses the
slack on a row-writer path.

Records: ``place-01-first.rst``, ``place-03-depth12.rst`` (which also
covers place-02), ``place-04-window-clusters.rst`` and ``function.rst``
for the function checks. The layout picture ``place.png`` is that of run
place-04.
