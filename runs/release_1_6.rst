Release 1.6: three RTL mends and a new layout
=============================================

Release 1.6 mends three faults of release 1.5's RTL (design review items F1
to F3) and is a new layout run of the whole flow. The mends widen the
merger, the context pipeline and the peer requests, and change which
registers of the register handshake have a reset, so no metal-only ECO on
release 1.5's database could carry them. rtl/ and tb/ now hold releases 1.2
to 1.5's patches and the mends; the ECO folders in eco/ stay for the tree of
commit ``10e71a2``, which builds releases 1.1 to 1.5.

Loss and drops at the merger (F1)
---------------------------------

Four lanes of two-word frames back to back end 1.33 frames a cycle, and the
merger writes one record a cycle, so descriptors are dropped at the full
lane queues with ``trace_tready`` high. Release 1.5 ORed the four queue
drops and the record-queue drop into one bit, set ``loss`` on the next
record accepted, which is another lane's earlier record, and counted one
drop a cycle. The bench case "loss after dropped records" (backpressure
run) on release 1.5's RTL, seed 1:

.. code-block:: text

   loss misplaced after dropped records: 118 of 174 drops left the next record clear, 105 of 161 records with loss followed no drop
   RECORD_DROPS reads 161 after 174 records were dropped

The merger now keeps bits 15:0 of each dropped descriptor's ``eof_time``
in one of four slots of its lane, until a record that follows it in
``(eof_time, lane)`` order is written with ``loss``, or until no earlier
record can still come, when its loss passes to the next record.
``RECORD_DROPS`` adds up to five drops a cycle. The case passes on release
1.6's RTL at seeds 1 to 60 in four states and 1 to 20 in Verilator, and
the merger's assertion on a full set of slots never fired (review W8).

A peer write after 16 misses (F2)
---------------------------------

The 4-bit generation comes round after 16 misses on one index. The bench
case "peer write after 16 misses" (correlation run, both engines, beside
a plain pair) on release 1.5's RTL:

.. code-block:: text

   command on lane 0, 16 misses: peer_valid on the next frame of the exchange at index 425: the peer write for the evicted command landed on the exchange that took the index at generation 1
   ... PEER_DROPS_A: read of 078 gave 00000001, expected 00000002

Each context now keeps a 14-bit stamp, bits 15:2 of the corrected EOF time
of the frame that opened it or of the last clean FCP_CMND that looked it
up, and a peer write carries the stamp of its target (the stored command's
time, or the copy's) beside the generation. Key bits 8:0 are no longer
stored, since the index and the other key bits give them; that and the
five spare bits of the 128-bit word make room. The case passes at seeds 1
to 20 in both simulators, and the plain pairs still link.

Resets against the register handshake (F3)
------------------------------------------

``resp_ok`` and ``resp_data`` were cleared by the core reset while pclk
loaded them, and ``req_write`` and ``req_load`` by the pclk reset while the
core served them. Zero-delay simulation cannot show the fault. The mend:
the request and response registers have no reset; pclk leaves the request
as a read once the core has answered it and holds its first request after
a pclk reset until four pclk cycles after its reset flag falls; the
response carries the request toggle it answers, so an acknowledge that a
core reset dropped ends the access with ``apb_pslverr``. A first version
without the hold and the tag took the old response on such an acknowledge;
with the tag alone, the power-up sequence left the two toggles one request
apart and the reload never ended (``core_ready never rose`` in every run).

``make check-reset-crossings`` (scripts/check_reset_crossings.py, on the
RTL elaborated by Yosys) fails on release 1.5's RTL with 64 paths from
these four registers, for example:

.. code-block:: text

   A u_regs.u_core.resp_ok reset core_clk -> u_regs.offset_copy[1] clock pclk
   A u_regs.req_write reset pclk -> u_regs.u_core.counter[0] clock core_clk

and on planted faults (a lane buffer entry given the lane reset, a
synchronizer given the other domain's reset), and passes on release 1.6's
RTL with 29 cross-domain paths, each at a synchronizer's first stage.

The hold makes the reload after a pclk reset end about 48 core cycles
after the release, against about 40. The bench's reload window followed
the old figure, and ``reset_pclk`` failed at 20 of 100 seeds on release
1.6's RTL until it was derived again from the new start (38 to 58 cycles
in place of 30 to 50): then 100 of 100.

The layout
----------

Synthesis gives 41,920 cells (39,040 for release 1.5), 1.16 times the
planned 36,000. The first layout run, with the tree stage's express window
at 0.25 ns, closed timing (setup +1.371 ns, hold +0.180 ns at the eco
stage) but its core clock tree came out 3.047 to 3.563 ns at ss against
3.5 ns; at 0.45 ns the tree came out 2.906 to 3.337 ns (runs/clock_tree.rst,
Release 1.6 placement). The eco stage places 50 spare groups (400 cells),
as release 1.2's ECO did.

Run RL8
-------

A clean clone of ``97fd87a``, with the specification's lock folder beside
it and an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record``
in 117 minutes: the flow from synthesis to the views in 13, the sign-off
command on 10 cores in 73 (DRC the longest) and the project's own checks
in 30.
Its routed DEF has the bytes of the working build (L16A's successor with
the 0.45 ns window), ``d2426c8a009e...``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 992 s
   PASS  rtl          6 of 6 items passed, 2107 s
   PASS  bench        20 of 20 items passed, 2186 s
   PASS  crossings    11 of 11 items passed, 2367 s
   PASS  slack        45 of 45 items passed, 2716 s
   PASS  gatesim      24 of 24 items passed, 2861 s
   PASS  lvs          11 of 11 items passed, 2966 s
   PASS  mutants      2 of 2 items passed, 3321 s
           note: survivor 2 (all): rtl/frame_parser.sv:357: bit 0 of 'pending_command[pending[0]] <= command' stuck at 1, in the logic of u_parser2.pending_command (Yosys's $demux, pin Y, bit 0 of 2)
   PASS  ir           2 of 2 items passed, 3691 s
   PASS  drc          3 of 3 items passed, 4304 s
   SIGNOFF PASS xcor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   sign-off exit 0
   own checks exit 0

Setup +1.229 ns at ss, hold +0.028 ns at ff and +0.340 ns at ss, 159.38 mW,
41,910 cells from synthesis, utilization 50.6% after routing, IR drop
0.346%, 0 DRC violations, LVS 11 of 11, mutants 96.7% (29 of 30, the
survivor of review W6 on its new line), line and branch coverage 98.3% and
97.8%. Every project check passed:

- check-layouts (the DEF's hash), check-reset-crossings (15,473 registers,
  29 cross-domain paths, all through synchronizers), check-floorplan 18 of
  18 with every one of 15,862 registers on a chain, scan shift 13 of 13
  chains, the reset check 2 of 2;
- clocks: core_clk 11,901 sinks, 2.906 to 3.337 ns and skew 0.431 ns at
  ss, 1.010 to 1.210 ns and 0.200 ns at ff; lanes 1.911 ns at most; Gray
  buses 1.103 ns and 0.318 ns spread at ss at worst; deskew 17 of 17;
- the views and the timing models against sign-off (largest difference
  8 ps, doc/integration.rst); the bench figures 3 of 3;
- seed-runs: ``reset_lane``, ``reset_core`` and ``reset_pclk`` 100 of 100
  each;
- prove-slot 5 of 5, the planted delay refuted.

Run RL8R
--------

``signoff run signoff/xcor.toml --release -j 12 --out
build/signoff-release`` ran on RL8's build against the record RL8 wrote,
in 59 minutes, with CI beside it for 19 of them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3492 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI
--

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 9 of 9 steps on
``97fd87a`` in about 21 minutes, beside RL8's sign-off command, and on
``3910fc7`` (documents and records added) in 19 minutes, beside RL8R. The
reset-crossing check is a CI step.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - Loss after dropped records, backpressure case
     - 118 of 174 drops with no loss after them
     - every drop followed by loss, none elsewhere
   * - ``RECORD_DROPS`` for 174 drops
     - 161
     - 174
   * - Peer write after 16 misses
     - lands, ``peer_valid`` 1
     - dropped and counted, ``peer_valid`` 0
   * - Reset-crossing check
     - 64 paths from four registers
     - none
   * - Reload end after a pclk reset
     - 38.0 to 38.7 core cycles
     - 46.0 to 46.8 core cycles
   * - Cells from synthesis
     - 39,040
     - 41,910
   * - Setup at ss, hold at ff
     - +1.536, +0.027 ns
     - +1.229, +0.028 ns
   * - Core clock at ss
     - 2.849 to 3.248 ns
     - 2.906 to 3.337 ns
   * - Layout
     - release 1.1's with three ECOs
     - a new run, DEF ``d2426c8a009e...``

Not done or not checked
-----------------------

- Fault F3 cannot be shown in zero-delay simulation; the reset-crossing
  check is structural and reads the RTL, not the netlist. The timing
  argument behind the four-cycle launch hold (the acknowledge settles within
  about 110 ns of the pclk reset) was worked by hand.
- The four kept drop times a lane are not proved enough (review W8); the
  assertion never fired in the backpressure runs.
- The bench's ``reset_pclk`` read-first trial cannot judge a reload that
  ends late inside its window (review W9).
- The interface gives the reload end as about 48 core cycles; the bench
  measures 46.0 to 46.8.
- The parser's unused second slot (W6) stays, since release 1.6 changes
  only the three faults.
- The clock table and constraint comparison in doc/integration.rst come
  from earlier runs; the typical corner of the clock and Gray-bus checks
  was not run.
