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
place-03  1a88b40   12         place    -0.046     -0.63   not run    not run  not run         1.559
========= ========= ========== ======== ========== ======= ========== ======== =============== ====================

Records: ``place-01-first.rst``, ``place-03-depth12.rst`` (which also
covers place-02) and ``function.rst`` for the function checks. The
layout picture ``place.png`` is that of run place-03.
