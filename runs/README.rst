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
   * - RL5
     - 98ea6d0
     - metal-only ECO, full sign-off, clean checkout
     - +1.536
     - 0
     - +0.027
     - 0
     - 0
     - 7.085
     - release_1_3.rst
   * - RL5R
     - f37a89b
     - release bars, RL5's build
     - +1.536
     - 0
     - +0.027
     - 0
     - 0
     - 7.085
     - release_1_3.rst
   * - SO12
     - f37a89b
     - release 1.2 configuration, RL5's build
     - +1.551
     - 0
     - +0.026
     - 0
     - 0
     - 7.085
     - release_1_3.rst
   * - SO11
     - f37a89b
     - release 1.1 configuration, RL5's build
     - +1.552
     - 0
     - +0.026
     - 0
     - 0
     - 7.085
     - release_1_3.rst
   * - TR1
     - 7394610
     - full sign-off, tarball on a replacement machine
     - +1.536
     - 0
     - +0.027
     - 0
     - 0
     - 7.085
     - release_1_3.rst
   * - TR12
     - 7394610
     - release 1.2 configuration, TR1's build
     - +1.551
     - 0
     - +0.026
     - 0
     - 0
     - 7.085
     - release_1_3.rst
   * - TR11
     - 7394610
     - release 1.1 configuration, TR1's build
     - +1.552
     - 0
     - +0.026
     - 0
     - 0
     - 7.085
     - release_1_3.rst
   * - RL6
     - b233435
     - full sign-off, release 1.4
     - +1.536
     - 0
     - +0.027
     - 0
     - 0
     - 7.085
     - release_1_4.rst
   * - RL6R
     - 77a42a7
     - release bars on RL6's build
     - +1.536
     - 0
     - +0.027
     - 0
     - 0
     - 7.085
     - release_1_4.rst
   * - SO13
     - fb6998d
     - release 1.3 configuration, RL6's build (record item fails against 1.4's record)
     - +1.536
     - 0
     - +0.027
     - 0
     - 0
     - 7.085
     - release_1_4.rst
   * - RL7
     - 8c6ec6d
     - full sign-off, release 1.5
     - +1.536
     - 0
     - +0.027
     - 0
     - 0
     - 7.085
     - release_1_5.rst
   * - RL7R
     - 8c6ec6d
     - release bars on RL7's build
     - +1.536
     - 0
     - +0.027
     - 0
     - 0
     - 7.085
     - release_1_5.rst
   * - L16A
     - d6bbb3f
     - eco stage, release 1.6
     - +1.371
     - 0
     - +0.180
     - 0
     - 0
     - 7.085
     - clock_tree.rst
   * - RL8
     - 97fd87a
     - full sign-off, release 1.6
     - +1.229
     - 0
     - +0.028
     - 0
     - 0
     - 7.085
     - release_1_6.rst
   * - RL8R
     - 97fd87a
     - release bars on RL8's build
     - +1.229
     - 0
     - +0.028
     - 0
     - 0
     - 7.085
     - release_1_6.rst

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
build. RL5 is release 1.3: ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of 98ea6d0 with the specification's lock folder beside it,
which rebuilds releases 1.1 and 1.2 from the tree and makes the metal-only
ECO of 1.3, and RL5R is ``signoff run signoff/xcor-1.3.toml --release`` on
RL5's build once its record was committed (f37a89b). SO12 and SO11 are
``make signoff-1.2`` and ``make signoff-1.1`` on RL5's build, each against
its own configuration. TR1 is ``make signoff`` from a tarball of commit
7394610 (no git history) with an empty build folder on the machine that
replaced RL5's, and TR12 and TR11 are ``make signoff-1.2`` and ``make
signoff-1.1`` on TR1's build. RL6 is release 1.4: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of b233435, which rebuilds
releases 1.1 to 1.3 from the tree and makes the functional ECO of 1.4.
runs/signoff.csv holds the figures of the last run made with ``--record``,
which is RL6, and RL6R is ``signoff run signoff/xcor-1.4.toml --release``
on RL6's build once that record was committed (77a42a7). SO13 is ``make
signoff-1.3`` on RL6's build. RL7 is release 1.5: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of 8c6ec6d, which rebuilds
releases 1.1 to 1.4 and copies release 1.4's layout. It wrote
runs/signoff.csv with the same bytes as RL6, so RL7R, ``signoff run
signoff/xcor-1.5.toml --release`` on RL7's build, ran against the record
already committed.
L16A is release 1.6's first layout run, in the working build with the RTL
of commit d6bbb3f and the tree stage's express window at 0.25 ns; its
slacks are the eco stage's own, and its core clock tree came out 63 ps
over the insertion limit. RL8 is release 1.6: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of 97fd87a, a new layout run of
the whole flow, which wrote runs/signoff.csv, and RL8R is ``signoff run
signoff/xcor.toml --release`` on RL8's build against that record.

Release notes
-------------

Release 1.6, commit ``97fd87a``, runs RL8 (``--record``) and RL8R
(``--release``), from a clean clone on 2026-12-24 (release_1_6.rst):

- Records dropped at a full lane descriptor queue put ``loss`` on the first
  record after them in (``eof_time``, lane) order, and ``RECORD_DROPS``
  counts every drop of a cycle (design review F1).
- A peer write applies only when the context's generation and its new
  stamp match, so one for an exchange evicted 16 misses ago is dropped and
  unlinks (F2).
- The register handshake's request and response registers have no reset,
  and ``make check-reset-crossings`` finds no register that one domain's
  reset clears loaded by another domain (F3). The reload after a pclk reset
  ends about 48 core cycles after the release (about 40 before).
- A new layout run of the whole flow; the eco stage places the spare
  groups, every register has scan (W7 closed). Releases 1.2 to 1.5 are
  built by the tree of commit ``10e71a2``.

Release 1.5, commit ``8c6ec6d``, runs RL7 (``--record``) and RL7R
(``--release``), from a clean clone on 2026-12-23 (release_1_5.rst):

- The bench's ``reset_lane`` run checks a frame whose EOF may still be in
  the lane buffer at a lane reset as possibly cut, clean or in the reset's
  window, and passes seeds 1 to 100 (design review W2). ``make seed-runs``
  runs the three reset runs at seeds 1 to 100 in ``make signoff``.
- ``make prove-slot`` proves that no frame parser fills its second context
  result slot, which the one surviving mutant needs (W6).
- The floorplan check reads the released layout and lists
  ``reload_pending`` as the one register without scan (W7).
- The RTL and the layout are release 1.4's.

Release 1.4, commit ``b233435``, runs RL6 (``--record``) and RL6R
(``--release``), from a clean clone on 2026-12-23 (release_1_4.rst):

- After ``rst_pclk_n`` the core holds every lane disabled and
  ``core_ready`` low until the reload has brought the reset offsets and
  window across, so no lane takes its reset offset inside a frame and
  STATUS no longer shows ``core_ready`` during the reload (design review,
  Release 1.4, W1). A negative ``sof_delta`` reads 1023.
- The ``pclk_reload`` cases close the ``reset_pclk`` run and fail on
  release 1.3's RTL at every seed. ``make reset-seeds`` runs a bench run at
  seeds 1 to 100 outside CI.
- The fix is a functional ECO on release 1.3's routed database: one new
  flop and ten spare gates of six groups, no cell of release 1.3 moved,
  removed or resized.

Release 1.3, commit ``8c23a00`` (tools notes ``98ea6d0``), runs RL5
(``--record``) and RL5R (``--release``), from a clean clone on 2026-12-22
(release_1_3.rst):

- A frame cut by a lane reset, a disable or the core leaving the ready
  state ends at the core time of the cycle before the cut, so its record
  keeps its place in the order also when the lane's recovered clock stopped
  long before the reset (design review, Release 1.3, C1).
- Two clock-stop cases close the ``reset_lane`` run, and every cut record's
  time is checked against its window. On release 1.2's RTL four runs fail.
- The fix is a metal-only ECO on release 1.2's routed database: 128 D pins
  moved to the timebase nets, 128 enable pins to four spare tie outputs,
  one spare buf_4 as a repeater, and no cell added, removed, resized or
  moved.
- The tree holds release 1.1 with the ECOs of 1.2 and 1.3 as folders in
  eco/, and each release has its own sign-off configuration.

Release 1.2, commit ``3a63562``, runs RL4 (``--record``) and RL4R
(``--release``), from a clean clone on 2026-12-22 (runs/release_1_2.rst):

- The frame parser's EOF decode requires ``k == 4'b1000``, as the interface
  defines an ordered set, so an EOF-shaped word with other K flags is a data
  word with a K flag. The bench cases that show the fault close the
  ``errors`` run and fail on release 1.1's RTL.
- The fix is a functional ECO on release 1.1's routed database (two gates a
  lane), with 54 groups of spare cells (432 cells) in free sites for later
  metal-only fixes (doc/floorplan.rst, Spare cells). The base, release
  1.1, is rebuilt from this tree and is byte-equal to RL3's.
- Three order rules in the interface document: the time of a record cut by
  a lane reset, offsets written only while a lane is disabled, and
  ``COUNTER_CLEAR`` winning over an event in the same cycle, each checked
  by a case of the ``order`` run (doc/design_review.rst, Release 1.2).

Release 1.1, commit ``ff40f08``, runs RL3 (``--record``) and RL3R
(``--release``), from a clean clone on 2026-12-21 and 22:

- Core clock tree closed by design F (runs/clock_tree.rst): loads split
  under 0.25 pF, two feed chains to six arms, an express feed for the
  latest clock gates, late subtrees moved to nearer drivers, delay cells in
  the balance, and a closed loop in the ECO stage that balances the routed
  trees on an extraction equal to sign-off's and repairs hold on the same.
  It passes the clock check on the current placement and on release 1.0's.
- Scan outputs gated with ``scan_en`` and no chain ending on a
  synchronizer (``ad3993c``), the floorplan check following chains through
  that gate, the npc.2 pair list generated from the cell GDS
  (``make check-npc-pairs``), and each clock sink counted once in the clock
  check.

Release 1.0, commit ``6ea635e``, run RL1 (runs/release.rst), from a clean
clone on 2026-12-21. It carried the bucketed pending-command table (review
case S1, runs/function_change.rst), the own core and lane clock trees of
design E, wire RC fitted to sign-off's extraction
(runs/rc_calibration.rst), npc.2 and antennas fixed at their cause
(runs/drc_antenna.rst), IR judged at the strap ends, hand-off views with
their checks, and the scan-shift and reset checks on the final netlist. It
also carried the scan-chain end fault and the core clock skew of the table
above; ``signoff run --release`` was not run on it.

RTL freeze
----------

The RTL was frozen at commit ``17e0f53``: 36,443 cells after synthesis, ten
SRAMs, and a die of 3260.02 x 2173.28 um (7.085 mm2, core 3239.78 x
2151.52 um) from the 48% starting utilization at 3:2. The one change since,
the bucketed pending-command table for review case S1, added 2,580 cells and
kept the outline.
