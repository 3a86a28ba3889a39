DRC and antennas at their cause
===============================

Runs SO3 and SO4 were DRC and antenna clean only through the ECO stage:
it moved the cell at an npc.2 marker copied from an earlier sign-off report
(flow/eco_npc.txt, one marker at x 1832.8, y 605.185 um), added diodes at
pins taken from an earlier antenna report, and read an earlier run's SPEF.
A clean checkout could not give a clean layout in one pass, and any change
to the RTL or the placement moves the markers.

npc.2
-----

The cell at the marker was ``and2_0`` (``_36664_``), with ``o21ai_1`` abutting
on its left. A spacing check of the nitride poly-cut layer on every abutting
pair of the library's GDS found 18 pairs closer than 0.27 um: thirteen with
``and2_0`` on the right (``o21ai_1``, ``buf_1``, ``a2111oi_0`` and others) and
five with ``conb_1``, which the flow already padded. The sign-off DRC deck on
a two-cell layout agreed: ``o21ai_1|and2_0`` and ``buf_1|and2_0`` each gave
one npc.2 marker at the same offset as the real one, and none with one site
between the cells.

Fix: ``set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1`` in
every stage that legalizes (place, tree, route, ECO), and a check in the
route and ECO stages that stops on any abutting pair of the list
(``NPC_PAIRS`` in flow/backend.mk). The marker list and the ECO's moves are
gone.

Antennas
--------

The flow already read the LEF views that sign-off reads, with
``ANTENNAGATEAREA 0.06`` on every SRAM input pin in the run-time copies. SO4's
antenna report was empty and its ECO added no diode. The 33 nets of the
first sign-off run had come from the kit's own LEF rules, which the flow had
stopped using. The route stage now checks antennas on the routed wires,
repairs and reroutes up to three rounds, and fails if any net is left; the
ECO stage does the same after its own rerouting.

ECO extraction
--------------

The ECO stage extracts the routed wires itself, with the kit's max rules for
the slow corner and min rules for the fast one after setting the kit's cut
resistances, writes a SPEF per corner and reads it back. Sign-off's files
are no longer among its inputs.

Results
-------

The flow was run from the floorplan in a separate build folder (4 threads,
7 minutes to the ECO stage) and judged with
``signoff run --only drc,antenna,slack``.

.. list-table::
   :header-rows: 1

   * - Check
     - SO4 layout before its ECO
     - New layout, one pass
   * - npc.2 markers (own npc.2-only deck run)
     - 1
     - 0
   * - Sign-off DRC
     - 1 (npc.2, SO3)
     - 0 (3074 s)
   * - Sign-off antenna
     - 0 after the ECO's diodes
     - 0
   * - Global-route overflow
     - 0
     - 0

Open
----

- The ECO stage's extraction runs in the layout tool, whose figures differ
  from sign-off's (0.3 ns pessimistic on setup and 27 ps optimistic on hold
  on that layout). It decides whether the ECO repairs; the views and the
  project's checks extract as sign-off does.
- The antenna repair after detailed routing never had to act, so its
  failure branch has not been seen to fire.
- The pair list was made by a script that is not committed; NPC_PAIRS was
  entered from its output.
