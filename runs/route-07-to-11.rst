.. ==========================================================================
.. route-07-to-11.rst  First routing runs on the cts-07 database
.. ==========================================================================

========================================
Runs route-07 to route-11: first routing
========================================

1 Purpose
=========

These runs took the clock tree database of run cts-07 into global and
detailed routing. Each failed run decided one setting of
``flow/global_route.tcl``.

2 Runs
======

Run route-07 reserved 65% of Metal2, 50% of Metal3 and 15% above. Global
routing did not converge. The overflow was 4,013 cells after 5 extra
iterations, 1,697 after 20 and 5,620 after 25, and 4,859 of those were
cells with no capacity at all:

.. code-block:: text

   violation type: Vertical congestion
   comment: capacity:0 usage:1 overflow:1

Metal2 to Metal4 are blocked over the SRAM columns and Metal5 runs
horizontally, so every vertical route between the tiers must pass the
spine on Metal2 or Metal4. With most of Metal2 reserved, the router put
nets over the SRAMs. The run was stopped. Run route-08 reserved 35%,
30%, 10% and 10% and routed with no overflow in 65 seconds:

.. code-block:: text

   Metal2          353530        151262           42.79%             0 /  0 /  0
   Metal3          463122        252685           54.56%             0 /  0 /  0
   Metal4          503646         78066           15.50%             0 /  0 /  0
   Metal5          612167        169705           27.72%             0 /  0 /  0
   Total          1932465        651718           33.72%             0 /  0 /  0

Its repair after global routing then stopped in the incremental route
that follows hold repair:

.. code-block:: text

   [ERROR DRT-9419] Inst _11382_ not found in insts_set_
   [WARNING EST-0165] Exception during parasitic update: DRT-9419.

``_11382_`` is a ``sg13g2_nand2_1`` of the row-pair control, resized by
setup repair. Run route-09 kept every buffer and stopped the same way.
Run route-10 skipped repair at this stage, and the estimate after global
routing showed why it is needed: a ``sg13g2_nor2_1`` of the left row
writer drove 0.25 pF with a 3.22 ns transition, and the worst slack was
-2.94 ns (TNS -424.7 ns). Run route-11 repairs slew, load and setup at
global routing and leaves hold to the clock tree stage. It passed.

3 Run route-11
==============

=================================== ===============================
Figure                              route-11
=================================== ===============================
Global routing overflow             0
Antenna violations after repair     0 (94 before)
Setup WNS, slow, after repair       -0.94 ns (estimate), TNS -14.41 ns
Hold WNS, fast                      -0.35 ns (estimate)
Detailed routing markers            35,725 after the first pass; 505,
                                    151, 56, 9, 6 and 4 at iterations
                                    4, 5, 9, 16, 20 and 25, still 4 at
                                    iteration 45
=================================== ===============================

The worst setup path after repair is the left row writer's beat maximum
again, from ``skid_count[0]`` through the head select and the invalid
checks to ``beat_max_q[6]``. The worst hold path is a scan path from
``u_cons1/rd_data[7]`` to the scan input of a lane interpolation
register, with no cell between them.

The remaining detailed-routing markers are Metal2 spacing and shorts
between clock nets with the double-spacing rule and signal nets in the
window and lane cluster. The late iterations took two minutes each at
first and more than eight from the 46th on, of 64 allowed, so the run
could not end within this session and was stopped with it. Both clock
nets named in the markers carry a non-default rule from the tree
builder, as do 114 clock nets in all. Building the
tree without the clock non-default rule in that dense cluster, or ending
the router earlier and clearing the last markers by a reroute of the
nets involved, is the next step.

4 Not checked
=============

No extracted timing, antenna check after detailed routing, fill, GDS or
sign-off run exists for these runs yet. ``flow/eco.tcl``, the hold and
setup repair on the routed database, is written but has not been run.
