Release 1.4: reload hold after a pclk reset, functional ECO on release 1.3
=========================================================================

Release 1.4 closes design review item W1: after ``rst_pclk_n`` a lane
could run frames while its offset fell to the reset value, and STATUS
showed ``core_ready`` before the reload had ended. The fix is one flop in
``regs_core``, made on release 1.3's routed database with ten spare gates.
No cell of release 1.3 moves, is removed or resized.

Cause
-----

A pclk reset clears ``CONTROL`` and the pclk copies of the offsets and
window, and the pclk side then loads the reset values into the core through
the handshake, one transfer at a time, about 40 core cycles in all. Lane
enables written in the first pclk cycles after the reset cross on their own
synchronizers in two core cycles, and ``core_ready`` never fell. The bench's
new ``pclk_reload`` cases (lane 3 at offset 13 inside a frame at the reset,
``CONTROL`` written in the first pclk cycle after it, traffic on every lane
through the reload) fail on release 1.3's RTL at every seed, in four
states and in Verilator. Seed 1, four states:

.. code-block:: text

   ERROR STATUS core_ready reads 1 7.2 cycles (5 pclk cycles) after rst_pclk_n rose, before the reload can have ended (30 cycles at the earliest)
   ERROR lane 2 frame 2 (8 words, ...): record at eof_time 854, sof_delta 14 for a frame of 14 cycles, but its SOF came 18.8 cycles after rst_pclk_n rose, before the reload ended, so the lane must not have taken it
   ERROR lane 3 frame 1 (22 words, ...): record at eof_time 866, sof_delta 21 for a frame of 35 cycles, but its SOF came 10.2 cycles after rst_pclk_n rose, before the reload ended, so the lane must not have taken it (sof_delta -14 cycles off: the offset changed under the frame)
   BENCH FAIL

With the release 1.3 bench the first part of the ``reset_pclk`` run showed
the fault only at seeds 5, 62, 84 (``sof_delta`` 1023) and 95 (lane 3 out of
order). The new bench names the same fault at those seeds, and adds the
``core_ready`` and held-frame checks, which fail at every seed.

Fix
---

The ruling is in doc/interface.rst (Resets, Registers and Trace records).
From the cycle after the core sees the pclk reset until it accepts the
reload's WINDOW transfer, ``reload_pending`` masks the synchronized lane
enables and holds ``core_ready`` low. ``core_ready`` is registered from
the flag's next state, so enables and ready return at the same edge and a
held lane counts no drop. Words during the hold are discarded as on a
disabled lane. A core-register access started during the reload waits
for it (31 wait states in the bench). A negative ``sof_delta`` reads 1023.

Seed runs
---------

``make reset-seeds`` runs a bench run at seeds 1 to 100 in four states
with one release's bench on any release's RTL. Runs of the working tree
at commit ``b233435``:

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - RTL 1.3
     - RTL 1.4
   * - ``reset_pclk``
     - 1.3
     - 96 of 100 (fail 5, 62, 84, 95)
     - not run
   * - ``reset_pclk``
     - 1.4
     - 0 of 100
     - 100 of 100
   * - ``reset_core``
     - 1.3 and 1.4
     - 100 of 100
     - 100 of 100 (1.4 bench)
   * - ``reset_lane``
     - 1.3 and 1.4
     - 96 of 100 (fail 31, 32, 96, 97)
     - 96 of 100 (fail 31, 32, 96, 97, 1.4 bench)

The ``reset_lane`` failures are a fault of the bench (design review,
Release 1.4, W2). Each step finds its lane at least 200 ns into a frame,
waits 3 to 4 ns and then asserts the reset. In these four seeds the frame's
EOF was captured inside that wait, so the bench closes the frame as ended,
but the EOF is still in the lane buffer and the core cuts the frame 2
cycles after the assertion, as the interface requires:

.. code-block:: text

   seed 31 ERROR lane 0 frame 33 (52 words, ...) at eof_time 2868: flags 500, model 020 under mask fff
   seed 97 ERROR lane 3 frame 58 (40 words, ...) at eof_time 4198: flags 500, model 020 under mask fff

In seed 31 the reset is asserted in core cycle 2866 and the cut record
carries 2868 (seeds 32, 96 and 97: 3543 to 3545, 4026 to 4028, 4196 to
4198). A scratch copy of the bench that treats such a frame as possibly
cut, as ``reset_pclk`` does, passed all 100 seeds. The bench was not
changed in this release, so the four seeds stay listed. Every run and case
has an APB access in the first pclk cycle after its reset ends, in
mid-traffic, except the two lane resets of the ``clock_stop`` cases. The
other 14 runs pass at seed 1 on release 1.4's RTL in four states.

The ECO
-------

eco/1.4-reload-hold/patch.tcl works on release 1.3's database. From its
log in the working build (the same script and inputs as RL6's):

.. code-block:: text

   reload_pending placed at 980.3 1942.1 um, 8.3 um from the load gate, in place of 4 fill cells
   reload_pending clocked by clk_core_leaf11369, driver 11.9 um away, reset by net6864
   lane 0: 2 loads of u_regs.u_core.u_enable_sync0.stage_1_ behind spare_u_lane0_3_mux2_2
   lane 1: 1 loads of u_regs.u_core.u_enable_sync1.stage_1_ behind spare_u_regs_1_mux2_2
   lane 2: 1 loads of u_regs.u_core.u_enable_sync2.stage_1_ behind spare_u_lane0_4_mux2_2
   lane 3: 2 loads of u_regs.u_core.u_enable_sync3.stage_1_ behind spare_u_time_0_mux2_2
   spare groups used: 6 (spare_u_lane0_3, spare_u_lane0_4, spare_u_parser1_0, spare_u_regs_1, spare_u_time_0, spare_u_time_1)
   cells added: 1 flop, 4 fill cells removed, 2 fill cells added
   longest new or rerouted signal wire: 1265.7 um (eco_reload_pending_near)
   router DRC violations 0, antenna violations 0
   setup: 1.5334 ns before, 1.5333 ns after
   hold: 0.0266 ns before, 0.0266 ns after

.. list-table::
   :header-rows: 1

   * - Spare group
     - Cells taken
     - Use
   * - ``spare_u_regs_1``
     - o21ai_2, inv_2, nand2_2, buf_4, mux2_2
     - next state of the flag, its buffer, lane 1's enable
   * - ``spare_u_parser1_0``
     - mux2_2
     - ``core_ready`` D
   * - ``spare_u_lane0_3``, ``spare_u_lane0_4``, ``spare_u_time_0``
     - mux2_2 each
     - enables of lanes 0, 2 and 3
   * - ``spare_u_time_1``
     - buf_4
     - the flag on its way south to lane 3

The flop is the only new cell (``dfrtp_1``, named as synthesis names it,
``u_regs.u_core.reload_pending$_DFF_PP0_``). It stays out of the scan
chains, so the chains of release 1.1 and their lengths are unchanged. The
load term it needs is the o21bai that sets ``config_loaded``: its two A
inputs are low when the WINDOW load is accepted, which the equivalence
checks confirm. A first run routed with the router's default antenna cure,
which hung a new open-output buffer on the lane 3 branch, and the frozen
check counted 2 cells added. The ECO route now cures antennas with metal
alone (5 jumpers on 4 nets), and the script stops if the route adds a cell
(tools/README.rst).

The frozen check
----------------

signoff/xcor-1.4.toml keeps placement (no cell of release 1.3 moved or
removed), ports, pins, pin order and outline against release 1.3's DEF and
compares via4 and met5. The clock tree is not kept, because the new flop
is a sink of a core_clk leaf. The check passed 7 of 7 items with
cells_added 1, cells_removed, resized and moved 0, and 29 nets rerouted.
The four fill cells under the flop are not counted as removed.

A comparison of the NETS sections of release 1.3's and 1.4's DEF (each
net's connections and wiring) finds the 29: the script's 27, whose
connections changed, and ``u_regs.u_core.counter_265_`` and
``u_regs.u_core.counter_266_``, whose connections did not. Each had a met1
segment at y = 1942.9 and 1943.3 um across x = 978.7 to 991.5 um, over the
row where the flop now stands (980.3 to 989.5 um). The router moved those
segments into short met1 and met2 detours at y = 1942.6 to 1943.9 um, since
they crossed the flop's pins. Both are outputs of ``regs_core`` counter
registers beside the flop, which also feed the next flop of a scan chain,
and their timing is part of the run's sign-off timing. The project's clock
check gives core_clk the same figures as release 1.3 with 11,314 sinks:
insertion 2.849 to 3.248 ns and skew 0.399 ns at ss, 0.990 to 1.208 ns and
0.218 ns at ff.

Run RL6
-------

A clean clone of ``b233435``, with the specification's lock folder beside
it and an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record``
in 97 minutes: release 1.1 from the tree, the ECOs of 1.2, 1.3 and 1.4, the
synthesis of each release's RTL, the views, the sign-off command on 10
cores (46 minutes, DRC the longest) and the project's own checks. The
layouts had the same bytes as every earlier build:

.. code-block:: text

   build/xcor/eco.def           sha256 23c72bd9f118...  release 1.1, as RL3
   build/release-1.2/xcor.def   sha256 670bccc47bf6...  release 1.2
   build/release-1.3/xcor.def   sha256 c59f5de748a7...  release 1.3, as RL5
   build/release-1.4/xcor.def   sha256 a1cfcb78d6c4...  release 1.4, as the working build

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          6 of 6 items passed, 841 s
   PASS  frozen       7 of 7 items passed, 899 s
   PASS  crossings    11 of 11 items passed, 947 s
   PASS  bench        20 of 20 items passed, 1605 s
   PASS  slack        45 of 45 items passed, 1815 s
   PASS  equiv        6 of 6 items passed, 1935 s
   PASS  mutants      2 of 2 items passed, 2216 s
   PASS  drc          3 of 3 items passed, 2769 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS xcor: 30 passed; not applicable: rebuilt, levels, faults, record
   sign-off exit 0
   own checks exit 0

Every project check passed on the released layout: floorplan 18 of 18 (on
release 1.1's placement, which does not hold the new flop), scan shift 13
of 13 chains with their release 1.1 lengths, the reset check 2 of 2 (the
1.4 synthesis and the final netlist), clocks and Gray buses at ss and ff,
deskew 17 of 17 on the release's RTL copy, the views, the timing models
against sign-off (largest difference 9 ps) and the bench figures 3 of 3.
The crossing check passed with the new flop, whose only input from another
domain is ``pclk_in_reset``, the output of the existing synchronizer. The
mutants check kept its score, 96.7 % (29 of 30), with the same survivor
(frame_parser.sv line 345).

Run RL6R
--------

Once RL6's record was committed (``77a42a7``) and pulled into the clone,
``signoff run signoff/xcor-1.4.toml --release -j 10 --out
build/signoff-release`` ran on RL6's build in 54 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3211 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xcor: 31 passed; not applicable: rebuilt, levels, faults

Release 1.3 on RL6's build
--------------------------

``make signoff-1.3`` (run SO13) judged release 1.3 on RL6's build against
signoff/xcor-1.3.toml. Every check but one passed, frozen 8 of 8 against
release 1.2 among them. The ``record`` item compares with runs/signoff.csv,
which now holds release 1.4's figures, and failed on one of its 19 items:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
         excepted_endpoints: 3152, recorded as 3160 (within 0.02)
   SIGNOFF FAIL xcor (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The eight more excepted endpoints are release 1.4's; release 1.3's own
verdict stands on RL5 and RL5R, whose layout is byte-equal to this one.
The project's checks of that run had not ended when this record was
written.

CI
--

CI (``.ci/run`` with an empty HOME) passed 9 of 9 steps on ``9e947cc`` in
13.6 minutes, beside RL6's own checks, and on ``fb6998d`` in 14.2 minutes
alone, the mutants (848 s) the longest part.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - RL5 (release 1.3)
     - RL6 (release 1.4)
   * - Setup slack, func, ss / tt / ff (ns)
     - +1.536 / +3.567 / +4.273
     - +1.536 / +3.567 / +4.274
   * - Hold slack, func, ff / tt / ss (ns)
     - +0.0266 / +0.100 / +0.394
     - +0.0266 / +0.100 / +0.394
   * - Setup / hold slack, shift, ss (ns)
     - +1.819 / +0.394
     - +1.824 / +0.394
   * - core_clk insertion and skew, ss (ns)
     - 2.849 to 3.248, 0.399
     - 2.849 to 3.248, 0.399
   * - core_clk insertion and skew, ff (ns)
     - 0.990 to 1.208, 0.218
     - 0.990 to 1.208, 0.218
   * - Static IR drop, VDD / VSS
     - 0.340 % / 0.339 %
     - 0.340 % / 0.339 %
   * - Power (mW), of it clock and SRAM
     - 156.1, 21.7, 97.5
     - 156.1, 21.7, 97.5
   * - Cells placed, cell area (um2), utilization
     - 53,819, 762,051, 50.1 %
     - 53,820, 762,076, 50.1 %
   * - Wire length (m), vias
     - 4.411, 519,189
     - 4.414, 519,300
   * - Timed endpoints
     - 72,755
     - 72,758
   * - Cells after synthesis (reference for equiv)
     - 39,031
     - 39,040
   * - DRC, LVS, antennas, router violations
     - clean
     - clean
   * - Mutants caught, line and branch coverage
     - 96.7 %, 98.8 %, 98.4 %
     - 96.7 %, 98.8 %, 98.4 %

Hold at ff did not move: +26.6 ps on the same merge-queue path as in
releases 1.2 and 1.3, which the ECO does not touch. Setup at ss fell by
0.1 ps. The new paths have ample slack in the ECO's own extraction:
``reload_pending`` D +8.51 ns setup and +0.48 ns hold, ``core_ready`` D
+5.83 ns and +0.65 ns. The worst slew of a touched net at ss is 0.864 ns,
on the 1.27 mm net from the first buffer to three enable muxes.

Not checked
-----------

- Partial ``CONTROL`` writes or a second pclk reset during the reload, and
  a pclk reset during a core reset, are not in the bench.
- The hold length was measured only at the bench's nominal clocks (38.2 to
  38.8 core cycles). The bench allows 30 to 50.
- Verilator ran the new cases at seeds 1 to 20; the other runs run in
  Verilator only inside sign-off, at seed 1.
- Seeds 31, 32, 96 and 97 of ``reset_lane`` fail on both releases (W2).
- The typical corner of the project's clock and Gray-bus checks was not
  run, as before.
