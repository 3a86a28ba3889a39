Runs
====

Each row is a run that decided something. Slacks are at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold, in ns. Placement rows time with ideal
clocks. Overflow is global-route overflow in tracks (a trial route for
placement rows). DRC counts the router's markers, and KLayout's where a
sign-off run gave them. Area is the die. The records named in the last
column give the cause, the fix and the report lines.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 8 8 8 9 8 11 18

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - S1
     - d090e7a
     - synthesis
     - +0.005
     - 0
     -
     -
     -
     -
     - synth_size.rst
   * - P5
     - 325fa32
     - placement
     - +0.152
     - 0
     -
     - 27
     -
     - 7.085
     - doc/floorplan.rst
   * - P6
     - 325fa32
     - placement
     - +0.018
     - 0
     -
     - 33
     -
     - 7.085
     - route_overflow.rst
   * - P9
     - 9631660
     - placement
     - +0.661
     - 0
     -
     - 5
     -
     - 7.085
     - route_overflow.rst
   * - R1
     - 88b7194
     - detailed route
     - +1.219
     - 0
     - +0.116
     - 0
     - 0
     - 7.085
     - signoff_first.rst
   * - SO1
     - 88b7194
     - full sign-off
     - +1.286
     - 0
     - +0.114
     - 0
     - 0
     - 7.085
     - signoff_first.rst
   * - SO2
     - 92ee19e
     - full sign-off
     - +0.993
     - 0
     - +0.109
     - 0
     - 1
     - 7.085
     - signoff_second.rst
   * - SO3
     - a57cfdb
     - full sign-off
     - +1.760
     - 0
     - +0.089
     - 0
     - 1
     - 7.085
     - signoff_third.rst
   * - SO4
     - e3b5819
     - full sign-off
     - +1.760
     - 0
     - +0.089
     - 0
     - 0
     - 7.085
     - signoff_third.rst
   * - DR1
     - 5832061
     - DRC and antenna
     - +2.254
     - 0
     - +0.102
     - 0
     - 0
     - 7.085
     - drc_antenna.rst
   * - CT-E
     - ded2c32
     - routed, clock check
     - +1.592
     - 0
     - +0.103
     - 0
     -
     - 7.085
     - clock_tree.rst
   * - RL1
     - 6ea635e
     - full sign-off, clean checkout
     - +1.581
     - 0
     - +0.137
     - 0
     - 0
     - 7.085
     - release.rst
   * - RL2
     - 6bcc85f
     - full sign-off, clean checkout
     - +1.532
     - 0
     - +0.086
     - 0
     - 0
     - 7.085
     - release.rst
   * - CT-F
     - ff40f08
     - ECO stage, clock check
     - +1.553
     - 0
     - +0.026
     - 0
     -
     - 7.085
     - clock_tree.rst
   * - CT-F/RL1
     - ff40f08
     - ECO stage on RL1's placement, clock check
     - +1.584
     - 0
     - +0.059
     - 0
     -
     - 7.085
     - clock_tree.rst
   * - RL3
     - ff40f08
     - full sign-off, clean checkout
     - +1.552
     - 0
     - +0.026
     - 0
     - 0
     - 7.085
     - release.rst
   * - RL3R
     - ff40f08
     - release bars, RL3's build
     - +1.552
     - 0
     - +0.026
     - 0
     - 0
     - 7.085
     - release.rst
   * - PT1
     - 8b1ac8d
     - patch stage, full sign-off, working build
     - +1.551
     - 0
     - +0.026
     - 0
     - 0
     - 7.085
     - release_1_2.rst
   * - RL4
     - 3a63562
     - patch stage, full sign-off, clean checkout
     - +1.551
     - 0
     - +0.026
     - 0
     - 0
     - 7.085
     - release_1_2.rst
   * - RL4R
     - 3a63562
     - release bars, RL4's build
     - +1.551
     - 0
     - +0.026
     - 0
     - 0
     - 7.085
     - release_1_2.rst

S1 times with synthesis's own estimate. P5 used a stand-in netlist of the
same RTL, P6 onwards the synthesis netlist. R1 is the first route, with the
router's layer adjustments at 0.20, 0.10 and 0.05 in the global-route stage,
which left no overflow where the placement trial's 0.45, 0.35 and 0.1 left
five tracks. SO1 to SO3 judged the finished database, SO4 the ECO stage's.
DR1 ran the flow from the floorplan in a build folder of its own with the
working tree that became commit 5832061, and judged it with ``--only
drc,antenna,slack``. CT-E is design E of the clock tree record, routed from
the working tree just before commit ded2c32 (which added the and2_0 padding
to the tree stage) and judged with ``--only slack`` and the project's clock
check. RL1 is release 1.0: ``make signoff`` from a clean clone with an empty
build folder. RL2 is the same on commit 6bcc85f, which carries the fix of
the scan chain ends. CT-F is design F of the clock tree record on the
current placement and CT-F/RL1 on release 1.0's, each taken from its
placement through the ECO stage of commit ff40f08; their slacks are the ECO
stage's own, on an extraction equal to sign-off's, not sign-off's. RL3 is
release 1.1: ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
ff40f08, and RL3R is ``signoff run --release`` on RL3's build once its
record was committed. PT1 is the first patch stage (one ``nor4b_2`` a lane
at the parser loads), judged by the sign-off command in the working build:
30 checks passed and the electrical check failed on the long wires back to
the word registers. RL4 is release 1.2: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of 3a63562, which rebuilds
release 1.1 and patches it, and RL4R is ``signoff run --release`` on RL4's
build. runs/signoff.csv holds the figures of the last run made with
``--record``, which is RL4.
