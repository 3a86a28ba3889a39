Global-route overflow of the placed block
=========================================

The placed ``xcor`` overflowed the trial global route by 27 tracks on the
stand-in netlist (P5 in doc/floorplan.rst) and by 33 tracks on the
synthesis netlist. The overflow is now 5 tracks, with the worst setup slack
at ss_100C_1v60 up from +0.018 ns to +0.661 ns. It is not yet zero.

All runs P6 to P9b used the synthesis netlist ``build/xcor/synth/xcor.v``
(sha256 ``5f12ec814cd1``, 35,998 cells, 15,095 registers) and
``constraints/xcor_func.sdc`` (``87ed0fe0066c``) on 4 threads. The trial is
``make -f tools/pnr.mk -f flow/flow.mk groute-trial`` (``flow/groute_trial.tcl``):
met1 to met4, with capacity cut by 0.45 on met1, 0.35 on met2 and 0.1 on
met3 and met4 in that stage only. P9 was run again into ``build/xcor``
and gave the same figures, so the working build's place.odb of that day
was P9. The netlist has changed since, and today's build/xcor/place.odb is
release 1.1's placement (doc/floorplan.rst).

Cause
-----

We read the congestion report and the routing heat map of each run. There
were three sources:

- Lane regions. Only the rclk registers were in the lane groups, and the
  placer keeps every other cell out of a region. The write-side logic and
  the read mux of the sixteen slots (864 wires a lane) were placed in a
  pile just east of the region, so every slot bit crossed the region edge.
  The overflow was a column of tiles at x = 290 um in all four lanes.
- Channel mouths and macro sides. The read stages and the centre band's
  logic crowded the west mouths of the street and the read channels. The
  macro sides were off the router's 6.9 um tile grid, so the corner tiles
  of the correlator (capacity 9) and of the engines' west column kept only
  part of their tracks.
- Cell density. The centre band and the read channels were packed to the
  placement density of 0.5. What is left lies in tiles that also hold a
  met4 strap and its via stack down to the rails.

Fix
---

- Gates that read two or more signals of a lane group, or drive nothing but
  the group, join it (about 620 a lane), so only the read mux outputs leave
  the region (``flow/floorplan.tcl``, ``LANE_JOIN_FANOUT``).
- Soft blockages 30 um deep on both sides of the engines' west edge over
  the street and both read channels (``CHANNEL_MOUTH``), and a 24 um band
  round the north-east corner of the upper correlator bank
  (``CORR_CORNER_BAND``).
- Macro sides on the 6.9 um tile grid (``MACRO_SIDE_GRID``): engine
  columns at 1711.20 and 2477.10 um, correlator east edge at 1297.20 um.
- Placement density 0.40. P2b had overflowed at 0.4 because the logic then
  filled the street, which is now blocked.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - met1
     - met2
     - met3
     - met4
     - Total
     - Setup slack (ns)
   * - P5
     - Stand-in netlist, before
     - 12
     - 7
     - 8
     - 0
     - 27
     - +0.152
   * - P6
     - P5 scripts, synthesis netlist
     - 16
     - 11
     - 6
     - 0
     - 33
     - +0.018
   * - P7
     - Lane gates joined, mouth and corner blockages
     - 12
     - 10
     - 2
     - 1
     - 25
     - +1.062
   * - P8
     - P7, macro sides on the tile grid, density 0.45
     - 8
     - 5
     - 2
     - 0
     - 15
     - +0.459
   * - P9
     - P8 at density 0.40 (the state in ``flow/config.mk``)
     - 3
     - 2
     - 0
     - 0
     - 5
     - +0.661
   * - P9b
     - P9 with read channels of 137 um (dropped)
     - 2
     - 4
     - 0
     - 0
     - 6
     - +0.716

The slack is that of the placed design (``reports/place_wns.rpt``),
with ideal clocks. In P7 the lane overflow was gone, and from P8 on the
street mouth was clear. P9b cleared the read channels, but the north
channel shrank to 36 um and the correlator corner grew to 6 tracks.

Lines from the P9 reports::

  lane 0 region: 979 registers of rclk0, 622 gates
  met1    699918    129519    18.50%    1 /  0 /  3
  met2    760438    198907    26.16%    0 /  1 /  2
  Total  2743620    549245    20.02%    1 /  1 /  5
  [INFO GRT-9011] Tightest area (814.2, 731.4) (841.8, 759.0) um: 95% of what detailed routing can fill
  worst slack max 0.661
  18 passed, 0 failed

Open points
-----------

- Five tracks remain, each one track over: three in engine A's read channel
  (x = 1752 and 1835 um, beside met4 straps) and two at the north-east
  corner of the upper correlator bank (x = 1318 um). The corner band did not
  clear the corner, because its demand is wires turning round the bank and
  not cells.
- The slack on global routes in the trial is +0.602 ns. No clock tree,
  hold repair or detailed route was run.
- ``scripts/check_floorplan.tcl`` passes on P9. No placement picture of P9
  was kept.
- The detailed route that followed (run R1 in runs/README.rst) set the
  global router's adjustments to 0.20, 0.10 and 0.05 and had no overflow.
  The five tracks of this trial were an artefact of its stricter
  adjustments, and the router left no violation there.
