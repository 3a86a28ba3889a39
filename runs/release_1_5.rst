Release 1.5: bench and checks, on release 1.4's layout
======================================================

Release 1.5 changes the bench and the project's checks. The RTL and the
layout are release 1.4's. It closes design review item W2, the four
failing seeds of the ``reset_lane`` run, proves that the parser slot behind
the surviving mutant is never filled, and makes the floorplan check judge
the layout that is handed off (eco/1.5-bench-checks).

The ``reset_lane`` seeds
------------------------

Each step of the run finds its lane at least 200 ns into a frame, waits 3
to 4 ns and asserts the lane reset. Where the frame's EOF was captured in
that wait, release 1.4's bench closed the frame as clean, while its EOF was
still in the lane buffer and the core cut it 2 cycles after the reset, as
the interface requires. With release 1.4's bench on release 1.4's RTL,
four states (every error line):

.. code-block:: text

   seed 31  ERROR lane 0 frame 33 (52 words, ...) at eof_time 2868: flags 500, model 020 under mask fff
            ERROR end of run ERRORS0: read of 060 gave 00000003, expected 00000002
   seed 32  ERROR lane 1 frame 46 (11 words, ...): record at eof_time 3545, expected 3536..3543, sof_delta 22, expected 18 +/- 2 (...)
            ERROR end of run ERRORS1: read of 064 gave 00000005, expected 00000004
   seed 96  ERROR lane 2 frame 55 (36 words, ...) at eof_time 4028: flags 500, model 020 under mask fff
            ERROR lane 2 frame 55 (36 words, ...): sof_delta 52, expected 56 +/- 2
            ERROR end of run ERRORS2: read of 068 gave 00000003, expected 00000002
   seed 97  ERROR lane 3 frame 58 (40 words, ...) at eof_time 4198: flags 500, model 020 under mask fff
            ERROR end of run ERRORS3: read of 06c gave 00000003, expected 00000002

Release 1.5's bench marks every frame of the lane whose EOF came less than
offset + ``RELEASE_LATENCY`` + 8 cycles before the reset as possibly cut.
Its record must be the clean one or a truncated record in the reset's
window, and a new check fails such a frame without a record once its SOF
had reached the parser (eco/1.5-bench-checks/README.rst gives each changed
line). The four frames now match as cuts at c + 2:

.. list-table::
   :header-rows: 1

   * - Seed
     - Frame
     - EOF before the reset
     - Record with release 1.5's bench
     - Result
   * - 31
     - lane 0 frame 33, 52 words
     - 2.4 ns
     - cut, eof_time 2868 in 2868..2869, sof_delta 80
     - pass
   * - 32
     - lane 1 frame 46, 11 words
     - 2.6 ns
     - cut, eof_time 3545 in 3545..3546, sof_delta 22
     - pass
   * - 96
     - lane 2 frame 55, 36 words
     - 0.1 ns
     - cut, eof_time 4028 in 4028..4029, sof_delta 52
     - pass
   * - 97
     - lane 3 frame 58, 40 words
     - 2.4 ns
     - cut, eof_time 4198 in 4198..4199, sof_delta 60
     - pass

Seed runs on release 1.4's RTL, four states (``scripts/reset_seeds.sh``,
working tree):

.. list-table::
   :header-rows: 1

   * - Run
     - Bench 1.4
     - Bench 1.5
   * - ``reset_lane``
     - 96 of 100 (fail 31, 32, 96, 97)
     - 100 of 100
   * - ``reset_core``
     - 100 of 100 (run RL6's record)
     - 100 of 100
   * - ``reset_pclk``
     - 100 of 100 (run RL6's record)
     - 100 of 100

The changed run still fails on the fault it is there to catch. Release
1.2's RTL gives a cut record the corrected time of the frame's last word
(review item O4). Both benches fail on it at seeds 1, 2, 3, 31 and 97 with
30 errors each, and at seeds 31 and 97 release 1.5's bench names the cut
time of the possibly cut frame itself:

.. code-block:: text

   bench 1.4  ERROR lane 0 frame 33 (52 words, ...): record at eof_time 2858, expected 2863..2870, sof_delta 70, expected 80 +/- 2 (...)
   bench 1.5  ERROR lane 0 frame 33 (52 words, ...): cut record at eof_time 2858, expected 2868..2869
   bench 1.5  ERROR lane 0 frame 33 (52 words, ...): cut record sof_delta 70, expected 79..83

The check for a missing record was seen to fail in a scratch copy of the
bench that hid the record of lane 3's frame 58 at seed 97 ("no record for
lane 3 frame 58 ..., whose EOF came 2.4 ns before rst_rclk3_n"). In 100
seeds the bench marked 43 frames: the 4 above, 20 that ended 266 to 286 ns
before the reset and came clean, and 19 whose SOF came within the bound
too, all cut at c + 2. No cut landed at c + 3. The bound of 8 cycles is
wider than the interface needs, so a clean record is still accepted for a
frame whose EOF came only 0.1 to 2.6 ns before the reset, where the core
can only cut it.

``make seed-runs`` runs the three reset runs at seeds 1 to 100 on the
release's RTL and bench, ten at a time, and is one of ``make signoff``'s
own checks. On release 1.5 it took 34 s (300 runs, each compiling its
own model).

The second context result slot
-------------------------------

A frame parser keeps up to two context results outstanding. The mutant of
``frame_parser.sv`` line 345 that also writes the first slot's command
flag when a frame fills the second slot (in ``u_parser2``) has survived
every draw. No input at the ports fills that slot:

- A result returns 4 to 6 cycles after its clean EOF: 1 cycle to the
  engine's holding register, 0 to 2 of waiting in the rotation (the odd
  parser and a peer access ahead), and 3 through the engine. Nothing else
  stalls the engine once its sweep is done.
- The lane's next clean EOF comes at least 9 cycles later. A clean frame
  has at least 9 words, the release stage puts out one word a cycle at
  most, and two clean frames cannot overlap. A frame shorter than that, an
  EOF right after the header or a CRC error makes no request.
- No word reaches a parser before the sweeps are done.

``make prove-slot`` (scripts/prove_slot.sh, formal/) proves with PDR, with
no depth bound, that the slot is never filled, for each engine with its two
parsers under free lane words, cuts, peer writes, unlinks and core resets.
The one assumption, no lane word before the engine's sweep is done, is
proved separately over ``regs_core`` and a lane's read side, with a cover
that reaches a word. The clock gates and context banks are stubs (the gate
passes every edge, a bank reads free data, which the property does not
use). With the results delayed by 4 cycles (formal/result_delay.patch) the
proof finds a counterexample at step 551: lanes 2 and 3 end frames in one
cycle behind a peer access, and lane 3's next clean EOF comes 9 cycles
later. A delay of 3 cycles still passes (working run), so the margin is 3
cycles. The check fails on a time-out too (seen with a 20 s limit).

The mutant is therefore equivalent under every input and is listed, with
the 8 flops and 23 gates the slot costs, as design review item W6; its
removal is an RTL change for a later release. The ``errors`` run gains
back-to-back trains on lanes 2 and 3 released after an offset drop, which
bring clean EOFs of a lane 9 cycles apart, the closest the bench comes. A
monitor bound into the parsers first watched the slot in every bench run;
sign-off's design check rejects a bench that reaches inside the design
("bench/inside"), so it is not in the released bench.

The scan check on the released layout
-------------------------------------

``make check-floorplan`` now reads the layout of the release in hand and
the list of registers that may stand without scan
(flow/scan_exceptions.tcl). Release 1.4's ``reload_pending`` is listed with
its reason. Working runs:

.. code-block:: text

   release 1.4 layout, exception listed:   18 passed, 0 failed
     NOTE scan exception u_regs.u_core.reload_pending$_DFF_PP0_: about 36 stuck-at faults untestable by single-capture patterns (estimate)
   release 1.4 layout, no exception:       FAIL scan_coverage: 15270 scan flops on chains, 0 off every chain, 1 registers without scan (0 listed for release 1.4); not listed: {u_regs.u_core.reload_pending$_DFF_PP0_}
   release 1.3 layout judged as 1.4:       FAIL scan_coverage: ... listed but absent: {u_regs.u_core.reload_pending$_DFF_PP0_}
   releases 1.1, 1.2 and 1.3 on their own layouts: 18 passed, 0 failed

The estimate counts two stuck-at faults on each pin of the flop, of the
two buffers on its output and of the input and output of each first cell
its value reaches (four lane enable masks and the hold term of its next
state). CI runs ``make check-floorplan-place`` on release 1.1's placement,
since no routed layout exists there.

Release 1.5's configuration
---------------------------

signoff/xcor-1.5.toml takes the tree with the patches of releases 1.2 to
1.5, its synthesis and the copy of release 1.4's layout. It has no
``[frozen]`` table. With ``start`` set to release 1.4's DEF, the sign-off
command refused to compare (working run, ``--only lock,frozen``):

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 30 s
           error run: frozen.start is the final layout itself

The command takes a start equal to the final layout for a mistake, and a
release without an ECO has nothing for the frozen check to judge. That the
layout is unchanged is held instead by ``make check-layouts``, one of
``make signoff``'s own checks, which compares the DEF of every release up
to the one in hand with runs/layouts.sha256 and was seen to fail on a
changed hash. ``make signoff-1.4`` signs off release 1.4 against its own
configuration, and its record item fails against the released record as
``make signoff-1.3`` did (run SO13).

Run RL7
-------

A clean clone of ``8c6ec6d``, with the specification's lock folder beside
it and an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record``
in 115 minutes, with CI running beside it for 14 of them. It rebuilt
releases 1.1 to 1.4 from the tree, each with the bytes of every earlier
build, and copied release 1.4's layout as release 1.5's:

.. code-block:: text

   PASS release 1.1: build/xcor/eco.def 23c72bd9f118...
   PASS release 1.2: build/release-1.2/xcor.def 670bccc47bf6...
   PASS release 1.3: build/release-1.3/xcor.def c59f5de748a7...
   PASS release 1.4: build/release-1.4/xcor.def a1cfcb78d6c4...
   PASS release 1.5: build/release-1.5/xcor.def a1cfcb78d6c4...

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 366 s
   PASS  rtl          6 of 6 items passed, 1126 s
   PASS  bench        20 of 20 items passed, 1432 s
   PASS  slack        45 of 45 items passed, 1522 s
   PASS  gatesim      24 of 24 items passed, 2149 s
   PASS  mutants      2 of 2 items passed, 2246 s
           note: survivor 2 (all): build/release-1.5/tree/rtl/frame_parser.sv:345: bit 0 of 'pending_command[pending[0]] <= command' stuck at 1, in the logic of u_parser2.pending_command (Yosys's $demux, pin Y, bit 0 of 2)
   PASS  drc          3 of 3 items passed, 3698 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS xcor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   sign-off exit 0
   own checks exit 0

Every figure of the record is RL6's (runs/signoff.csv was written again
with the same bytes): setup +1.536 ns at ss, hold +0.027 ns at ff and
+0.394 ns at ss, 156.09 mW, 39,040 cells from synthesis, utilization 50.1%,
IR drop 0.340%. The mutants score is 96.7% (29 of 30), with the one
survivor above (design review W6). Every project check passed:

- check-layouts 5 of 5 (above); check-floorplan 18 of 18 on release 1.5's
  routed DEF, with ``reload_pending`` as the one listed register without
  scan (about 36 faults, estimate); scan shift 13 of 13 chains; the reset
  check 2 of 2;
- clocks: core_clk 11,314 sinks, 2.849 to 3.248 ns and skew 0.399 ns at
  ss, as RL6; Gray buses at ss and ff; deskew 17 of 17;
- the views and the timing models against sign-off (largest difference
  9 ps, doc/integration.rst); the bench figures 3 of 3;
- seed-runs: ``reset_lane``, ``reset_core`` and ``reset_pclk`` 100 of 100
  each, in 28 s at ten jobs;
- prove-slot 5 of 5 in 2.6 minutes, the planted delay refuted.

The layout picture made from RL7's layout has the same bytes as RL6's.

Run RL7R
--------

``signoff run signoff/xcor-1.5.toml --release -j 10 --out
build/signoff-release`` ran on RL7's build against the committed record,
which RL7 had written again with the same bytes, in 60 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3565 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI
--

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 9 of 9 steps
on ``8c6ec6d`` in 851 s (14.2 minutes), beside RL7's layout stages, within
the 20-minute aim. Its floorplan step is now ``make check-floorplan-place``.
The slot proof and the seed runs are not in CI.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - ``reset_lane`` seeds 1 to 100
     - 96 pass (31, 32, 96, 97 fail)
     - 100 pass
   * - Reset runs in ``make signoff``
     - seed 1
     - seeds 1 to 100 of three runs
   * - Parser second slot
     - argued in tb/README.rst
     - proved, planted fault refuted
   * - Floorplan check
     - release 1.1's placement, no register without scan
     - released layout, one listed register without scan
   * - Layout DEF
     - ``a1cfcb78d6c4...``
     - ``a1cfcb78d6c4...``

Not done or not checked
-----------------------

- The bench cannot watch the slot itself (sign-off's design check forbids
  a bench that reaches inside the design); the proof stands in, and the
  bench never reaches the 2-cycle rotation wait.
- The proof stubs the clock gates and context banks, argued above and not
  checked against the cells, and the RTL's own assertions are not part of
  it.
- The estimate of 36 faults is structural; no ATPG was run.
- The ``errors`` run's back-to-back trains count record order and
  ``sof_delta`` while offsets fall, rather than checking them.
- The seed runs use four states only; Verilator ran ``reset_lane`` seeds 1
  to 100 with the working bench; sign-off runs every run once in it.
