Release 1.2: EOF decode fix on release 1.1's layout
===================================================

Release 1.2 changes one line of the frame parser after release 1.1 was
signed off, and makes the change on release 1.1's routed database, so that
every placed cell, the clock trees, the pins and the outline stay as chip
integration holds them. It also places spare cells for later fixes in the
metal layers. The release was first built from git history and its own
copy of the RTL; since then it is kept as an ECO folder,
eco/1.2-eof-decode, on release 1.1's tree (section Rebuilt from the tree).

Cause
-----

The interface document (section Lane words) defines an ordered set as a
word with ``laneN_k = 4'b1000`` and a first byte of ``8'hBC``, and counts a
K flag on any word between SOF and EOF as a code error. Release 1.1's
parser tested ``k[3]`` alone in its ordered-set term, and only its SOF
decode added ``k[2:0] == 0``. An EOF-shaped word with other K flags set,
such as ``BC957575`` with ``k = 4'b1001``, therefore ended the frame there,
with ``code_error``. The reference model decodes the word as the interface
says, but no bench run drove such a word.

Two cases now close the ``errors`` run (tb/README.rst, EOF with extra K
flags): the bad word just before a clean EOFt, where the record must carry
the EOFt's time with ``code_error`` and ``crc_error``, and the bad word as
the only EOF, where the next SOF ends the frame as truncated. With the
bench of commit ``fc58412`` on release 1.1's RTL the run fails in the
simulator with 29 errors, the same on every lane:

.. code-block:: text

   ERROR lane 0 frame 36 (9 words, ..., ox_id 0100, seq 01/0) at eof_time 8617: flags 200, model 600 under mask fff
   ERROR lane 0 frame 36 (...): flags 200 where the test expects 600 under mask fff
   ERROR record with no frame: lane 0 eof_time 8650 s_id 150000 d_id 160000 ox_id 0110 flags 200 (...)
   ERROR no record for lane 0 frame 37 (13 words, ...) (eof_time 8653..8660) before eof_time 8676
   ERROR lane 0: no record for the frame whose only EOF has k = 4'b1001
   BENCH FAIL

Fix
---

The ordered-set term requires ``k == 4'b1000`` (commit ``4a63809``), which
makes the SOF's own ``k[2:0]`` test redundant. With it both runs pass in
the simulator and in Verilator, and sign-off's bench check passed 20 of 20
items on the working tree before the release run.

The ECO script
--------------

For RL4 the base was commit ``ff40f08`` extracted into a build folder and
built there by that commit's own ``make eco``. Its eco.def had sha256
``23c72bd9f118...``, the same bytes as RL3's, in each of the three builds
made (the working build twice and RL4's clean clone), so the patch started
from the layout that RL3 signed off.

The script, now eco/1.2-eof-decode/patch.tcl, then works on that database:

- It records the free row segments (runs of fill cells) and removes the
  fill.
- For each lane it finds the registers ``u_laneN.u_read.word[37:34]``
  (``k[3:0]``) by name, follows the ``k[3]`` net through its buffers and
  inverters to its loads, and sorts each load by the registers its logic
  reaches. Scan inputs and the word register's own hold path stay on
  ``k[3]``. Three loads a lane reach only parser registers.
- It puts an ``or3_4`` of ``k[2:0]`` beside the registers and an
  ``and2b_2`` beside the parser loads, which takes the ``k[3]`` net that fed
  them and gives them ``k[3] & ~(k[2] | k[1] | k[0])``. Since ``k[3]``
  reaches the parser only in the ordered-set and K-flag terms, and a K flag
  is still seen through ``k[2:0]``, this is the changed RTL.
- It places 54 spare groups of 432 cells (doc/floorplan.rst, Spare cells).
- It legalizes with every base cell locked, routes the nets of the new
  cells, extracts as sign-off does and reports slack.

.. code-block:: text

   lane 0: _47785_ (nor4bb_1)/A moves from net1673, inverted 0
   lane 0: _33678_ (nand3_1)/C moves from net1673, inverted 0
   lane 0: _29497_ (nand4_1)/C moves from net1673, inverted 0
   ...
   max displacement            6.4 u
   nets routed again: 74
   patched: setup 1.5517 ns, hold 0.0263 ns

The first version put one ``nor4b_2`` per lane beside the parser loads,
with its ``k[2:0]`` inputs wired back to the word registers. In run PT1
(runs/README.rst) the sign-off command passed 30 checks on it, frozen,
equivalence, DRC and LVS among them, and failed the electrical check: lane 3's ``word[34]`` register drove
159.7 fF against 115.4 fF and 13 pins had a slew of up to 2.05 ns against
1.5 ns. The OR beside the registers keeps their nets short.

Equivalence
-----------

Sign-off compares the patched netlist register by register with the
synthesized netlist of the changed RTL (``equiv``, 6 of 6) and with the RTL
itself (``rtl``, 6 of 6). ``make equivalence-release RELEASE=1.2`` proves the same netlist
equal to the RTL with the project's equivalence tool (exit 0, tools/README.rst),
and release 1.1's unpatched netlist fails it against the same RTL (exit 2,
620 points differ).

Run RL4
-------

A clean clone of ``3a63562`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` in 109 minutes: release 1.1 rebuilt from its
commit, the patch stage, the views, the sign-off command on 10 cores (DRC
alone 64 minutes) and the project's own checks.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 445 s
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed, 3862 s
   SIGNOFF PASS xcor: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   sign-off exit 0
   own checks exit 0

The lock check has nothing to compare in a clone without the specification's
lock folder, as in RL3. The frozen check kept placement, clock trees, ports,
pins, pin order and outline with 0 changes each, and gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - RL4
   * - cells_added
     - 440 (8 decode gates, 54 tie cells, 378 spare gates)
   * - cells_removed, cells_resized, cells_moved
     - 0, 0, 0
   * - nets_rerouted
     - 108 (78 routed by the stage, the rest neighbours the router rewired)

No filler or decap entry was needed under ``except``: the check did not
count the fill taken out for new cells as removed.

Every project check passed: floorplan 18 of 18 (on release 1.1's placement),
scan shift 13 of 13 on the patched netlist, clocks, Gray buses, deskew 17 of
17, views, models and figures 3 of 3. The reset check ran on the
synthesized netlist only, because its make rule looked for a placement stage
that the patch build does not have. With the rule mended (commit after the
release), ``make reset-xcheck`` on RL4's build passed 2 of 2, the patched
netlist included.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - RL3 (release 1.1)
     - RL4 (release 1.2)
   * - Setup slack, func, ss / tt / ff (ns)
     - +1.552 / +3.565 / +4.273
     - +1.551 / +3.565 / +4.273
   * - Hold slack, func, ff / ss (ns)
     - +0.026 / +0.394
     - +0.026 / +0.394
   * - Setup / hold slack, shift, ss (ns)
     - +1.819 / +0.394
     - +1.819 / +0.394
   * - core_clk insertion and skew, ss (ns)
     - 2.849 to 3.248, 0.399
     - 2.849 to 3.248, 0.399
   * - core_clk insertion and skew, ff (ns)
     - 0.991 to 1.208, 0.217
     - 0.991 to 1.208, 0.217
   * - Lane clocks, ss, latest and widest skew (ns)
     - 1.923, 0.229
     - 1.923, 0.229
   * - Static IR drop, VDD / VSS
     - 0.341 % / 0.339 %
     - 0.341 % / 0.339 %
   * - Power (mW), of it clock and SRAM
     - 156.1, 21.7, 97.5
     - 156.1, 21.7, 97.5
   * - Cells placed, cell area (um2)
     - 53,379, 758,930
     - 53,819, 762,051
   * - Utilization
     - 50.0 %
     - 50.1 %
   * - Wire length (m), vias
     - 4.394, 517,697
     - 4.397, 518,724
   * - DRC, LVS, antennas, router violations
     - clean
     - clean
   * - Mutants caught, line and branch coverage
     - 96.7 %, 98.8 %, 98.4 %
     - 96.7 %, 98.8 %, 98.4 %

Hold at ff stays +26 ps on the same path (a merge-queue entry to
``u_parser2.desc_fields[32]``), which the patch does not touch. The cells
after synthesis (39,044, against 39,013) are those of the changed RTL's
own synthesis, which is sign-off's reference for ``equiv`` and is not laid
out.

Run RL4R
--------

Once RL4's record was committed (``734980a``) and pulled into the clone,
``signoff run signoff/xcor.toml --release -j 10 --out
build/signoff-release`` ran on RL4's build in 56 minutes:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xcor: 30 passed; not applicable: lock, rebuilt, levels, faults

Not checked
-----------

- The spare cells have not been used: no metal-only fix was tried on them,
  so the wiring room around each group is not known.
- A frame cut by a lane reset after its rclk stopped can leave its record
  out of order (doc/design_review.rst, O4). The interface rules it out, no
  bench run drives it, and it stays for the next full-layer release.
- The typical corner of the project's clock and Gray-bus checks was not
  run, as in RL3.
- The full flow from the changed RTL was not run to sign-off in this
  release.

Rebuilt from the tree
---------------------

RL4 built release 1.1 from git history and release 1.2 from a tree whose
rtl/ and tb/ held release 1.2's sources. The tree now holds release 1.1
again, and release 1.2 is the folder eco/1.2-eof-decode: rtl.patch and
tb.patch (the changes of ``4a63809`` and ``fc58412`` against ``ff40f08``),
patch.tcl (the script of ``3a63562``, reading its start and writing its
results through environment variables) and a note. flow/eco.tcl sources the
edit procedures from flow/edit.tcl, with only their file paths and message
prefix changed, and flow/backend.mk, flow/views.tcl and scripts/checks.mk
take the layout of the release in hand. ``make release-1.2`` on this tree
rebuilt both layouts from an empty build folder:

.. list-table::
   :header-rows: 1

   * - Database
     - sha256
     - Against
   * - Release 1.1, build/xcor/eco.def
     - ``23c72bd9f118...``
     - equal to RL3's, and to the build of ``ff40f08`` from git history
   * - Release 1.2, build/release-1.2/xcor.def
     - ``670bccc47bf6...``
     - equal to a build of ``3a63562``, RL4's commit, from a clean clone
       on the same machine

RL4's own DEF was not kept, so the second row compares with a rebuild of
RL4's commit. Release 1.1's build has repeated byte for byte on both
machines used, and release 1.2's on this one, so RL4's verdict stands for
the rebuilt release 1.2. The frozen check of signoff/xcor-1.2.toml on the
rebuilt layout (``--only frozen``) gave RL4's figures: six of six keep
items unchanged, 440 cells added, none removed, resized or moved, and 108
nets rerouted.
