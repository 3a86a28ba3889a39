Design review
=============

The plan was reviewed twice before design work, each time against the
requirements alone, by working concrete cases through it. The first round
gave findings R1 to R9, the second round cases S1 to S6. Each row below gives
the failing case, its severity, the fix now in the specification, and the
bench run or flow run that covers it. A row whose covering run has not passed
yet is marked open in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Depth 16 at the full offset with maximum-length frames back to back:
       a slot is held for the offset, the release latency and the read
       pointer's return, 301 to 348 ns against 301 ns of buffer, so words
       drop at most rclk phases.
     - high
     - Core-side release stage that frees the slot while the word waits,
       sized in the specification (section Lane buffer budget) at worst
       phase, +100 ppm and 8 ns Gray paths.
     - Bench run ``test=deskew`` (no dropped word), unit bench
       ``lane_deskew_tb``
   * - R2
     - Request and acknowledge toggles equal after an odd number of accesses;
       a core reset alone clears acknowledge, and the next write either
       completes with nothing written or replays.
     - high
     - Both ends of the handshake restart together on either reset, seen
       through a synchronizer. A cut access ends with PSLVERR.
     - Bench runs ``test=reset_core`` and ``test=reset_pclk``
   * - R3
     - A bit error in OX_ID evicts a live exchange at a wrong index before
       the CRC is known. A runt never asks for a lookup, so the merger waits
       forever.
     - high
     - Lookups at EOF, for clean frames only. Damaged frames make no request
       and the parser announces which results will follow.
     - Bench run ``test=errors``
   * - R4
     - With the engines in the centre, about 1,290 wires must pass five
       channels of about 970 usable tracks, 133%, so global routing
       overflows.
     - high
     - Floorplan ordered by data flow: lanes and parsers, then correlator,
       merger and registers, then engines.
     - First global route with zero overflow (run R1 in runs/README.rst,
       congestion map runs/route_congestion.png)
   * - R5
     - Frames reach the engines while the sweep after a core reset is still
       clearing, so stale contexts give wrong flags.
     - medium
     - Lane buffers held empty until the sweeps (and the configuration
       reload, S5) are done. Words are discarded and counted.
     - Bench run ``test=reset_core``
   * - R6
     - A peer write lands on a context that a new exchange has replaced.
     - medium
     - Generation count in each context, stored with the pending command; a
       peer write applies only when it matches, else it is counted.
     - Bench run ``test=correlation``, case "context evicted before its
       copy"
   * - R7
     - A 64-bit pending entry cannot hold LUN, CDB hash and FCP_DL, nor the
       side, so identical commands from both sides pair wrongly.
     - medium
     - Entry of valid, origin, time, context index, generation and a 32-bit
       signature that includes the origin. Pairing is on a 40-bit hash.
     - Bench run ``test=correlation``, case "identical commands from both
       sides"
   * - R8
     - EOF-ordered merge of SOF-stamped records: a short frame ends before a
       long one that began earlier, so SOF times run backwards.
     - medium
     - Records ordered and stamped by corrected EOF time, SOF time as a
       second field, ties by lane.
     - Bench run ``test=order``
   * - R9
     - Gated stage 3.64 mm from a north-centre clock pin: about 3.8 to 4.0 ns
       of insertion against 3.5 ns (an estimate from Liberty figures).
     - medium
     - Clock budget by stage (specification, Clock budget): own trees with
       the same stage count to every register, each stage under about
       0.3 pF, gates driving through buffers beside them, double spacing on
       the nets above the leaves, balancing by driver size.
     - Clock check on sign-off's parasitics in release run RL3: core
       insertion 2.849 to 3.248 ns and skew 0.399 ns at ss
       (runs/clock_tree.rst, design F), from 4.92 to 5.52 ns in run SO4
       and a skew of 0.636 ns with design E in RL1. Lanes and the fast
       corner pass
   * - S1
     - Two identical commands from one side in flight share a signature and
       index, so the second store overwrites the first and the first copy
       pairs with the second command. Different commands sharing an index
       also overwrite each other.
     - medium
     - Buckets of four entries keep identical commands apart, and each copy
       pairs with the oldest live match, so copies that arrive in order pair
       with their own commands. Every pair that can still be wrong is
       flagged ambiguous (cases T1 and T2), and an overwrite of a live entry
       is counted in ``OVERWRITES`` (specification, section Correlator),
       except one: a command damaged on its own tap is never stored, so its
       clean copy pairs, unflagged, with a live twin of the same signature,
       and the twin's copy finds no candidate.
     - Open. Bench run ``test=correlation``, cases "identical commands with
       copies in order", "identical commands with copies reversed",
       "identical commands, first copy damaged", and "five commands in one
       bucket" with distinct and with equal signatures
   * - S2
     - With real Gray delays (1 ns timebase path, 8 ns read-pointer path) at
       offset 18 and depth 16, a two-entry release stage drops word n+16.
     - high
     - Release stage depth and release latency derived with independent
       minimum and maximum Gray delays on each bus (specification, section
       Lane buffer budget).
     - Unit bench ``lane_deskew_tb``, bench run ``test=deskew``
   * - S3
     - An asynchronous foreign reset clears registers that feed running
       logic in another domain, inside its setup window.
     - medium
     - Only a domain's own reset clears its registers asynchronously. Each
       side sees the other's reset through a synchronizer and clears
       itself synchronously, marking a cut frame truncated.
     - Bench runs ``test=reset_lane``, ``test=reset_core``; crossings check
       at sign-off (runs/signoff_second.rst)
       at sign-off
   * - S4
     - An unmatched command outlives its 16-bit time (822 us) and pairs with
       a late copy. Pending entries also survive a core reset.
     - medium
     - Correlator sweep after core reset, scrub of expired entries in free
       cycles, window limited to 15 bits (411 us).
     - Bench runs ``test=correlation`` (a copy 830 us after its command
       does not pair) and ``test=reset_core``
   * - S5
     - After a core reset alone, lanes resume with offset 0 and the reset
       window while APB reads back the programmed values.
     - medium
     - The pclk side reloads offsets and window after every core reset.
       ``core_ready`` rises only after the reload and the sweeps.
     - Bench run ``test=reset_core``
   * - S6
     - An eviction leaves the other side's context linked to an unrelated
       exchange, since the link carries no generation.
     - medium
     - Peer generation stored beside the peer index, and an unlink sent to
       the other engine on every eviction of a linked context.
     - Bench run ``test=correlation``, cases "eviction after pairing" and
       "half link" (the second from the exchange model's counterexample)

Bucketed pending-command table
------------------------------

The change to a pending-command table of 64 buckets of four entries, read by
a probe at FCP_DL and written by a commit after the context result, was
reviewed in the same way. This round read the requirements, the
specification's sections Keys and hashes, Correlator and Record latency, and
the interface note's register and contention tables. Each case was worked
cycle by cycle, counting from the cycle in which the EOF word is at the
parser as the specification does, and each row says whether the
specification gives one exact outcome and whether it is the one a SAN
analyzer user expects. The bucketed table settles S1 for copies that arrive
in order, and T1 and T2 give what remains of it. Rows that show no fault have
the severity none.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Two INQUIRY commands on lane 0 to LUN 0 of two targets, 40 cycles
       apart, share signature and bucket. The first is written at the end of
       cycle 7, the second one's probe sees it live and the second takes
       slot 1. Copies on lane 3 about 160 cycles later pair with the oldest
       candidate, so in order each pairs with its own command, and three
       commands behave alike. The outcome is exact. When the second copy
       arrives first it pairs with the first command and the other copy with
       the second, both without ``ambiguous``, and a lost or damaged copy
       shifts every later identical pair in the same way. A user gets wrong
       links with no mark on them.
     - medium
     - Resolved. A store marks its entry ambiguous when it replaced a live
       entry or when the bucket held a live matching entry, and a pair is
       ambiguous when its entry is marked or when the lookup had more than
       one candidate. Pairs in order are flagged as well (specification,
       section Correlator, and the record bit ``ambiguous`` in the
       interface note).
     - Open. New cases in bench run ``test=correlation``: identical commands
       with copies in order, reversed, and with the first copy damaged
   * - T2
     - Five live commands K1 to K5 in one bucket. K5 finds four live entries,
       replaces K1 (the greatest age, slot 0), ``OVERWRITES`` counts one and
       K5's entry is marked ambiguous. This is exact. With distinct
       signatures the copy of K1 finds no candidate and its record shows
       nothing, while the certain pair of K5 is flagged. With equal
       signatures the copies of K1 to K3 pair with K2 to K4 unflagged, the
       copy of K4 pairs with K5 flagged and the copy of K5 is unpaired. When
       a store and a lookup on this bucket are ready in one cycle the order
       between lanes is free, so two outcomes are allowed.
     - medium
     - Resolved by the rule of T1, which also keeps the mark of a store
       that replaced a live entry, so K5's pair is flagged with distinct
       signatures too. The specification says that the copy of a replaced
       command with a unique signature is unpaired without a flag, and that
       ``OVERWRITES`` is its only trace (section Correlator).
     - Open. New cases in ``test=correlation``: five commands in one bucket
       with distinct and with equal signatures
   * - T3
     - With ``WINDOW`` at its reset value ``15'h7FFF``, the store rule (d at
       most the window or ``2**15`` or more) makes every valid entry live.
       An unpaired entry with a d of 32,770 need not be freed yet, because the
       scrub frees from an age of 32,800 and may reach it up to 1,600 cycles
       later. Its signed d is negative, so it counts as the youngest. In a bucket whose other three entries are aged
       100 to 300, a new store replaces the one aged 300, counts an overwrite
       and marks itself ambiguous, while the dead entry, which no lookup can
       pair with, stays. Every window above about 31,100 cycles shows this.
     - medium
     - Resolved. An entry is live when it is valid and ``-32 <= d <=
       window``, with d read as a signed 16-bit number, for stores and
       lookups alike (specification, section Correlator, with the bound
       derived in section Commit timing).
     - Open. New case in ``test=correlation``: window ``15'h7FFF`` and a full
       bucket holding an entry aged between 32,768 and 32,800
   * - T4
     - Scrub and lookup of one entry in consecutive grants. The scrub frees
       at an age from ``now`` of at least the window plus 33, and a lookup
       pairs at a d of at most the window from its own EOF time. A lookup
       decides at most 31 cycles after its EOF (last of four waiting probes,
       behind one scrub read, copy complete in cycle 18, two commits granted
       ahead of it, C1 in cycle 21), and a conflict needs 34. The C1 re-test
       and the C2 forwarding give the grant-order outcome when a store writes
       the entry that the scrub holds. Exact and as expected.
     - none
     - No change. The specification derives the bound of 31 cycles (section
       Commit timing). A waiting probe never waits for a scrub read, so the
       last copy is complete in cycle 17, and the rotation grants at most
       one commit of each other lane ahead of it, which gives C1 in cycle
       21.
     - Bench run ``test=correlation``
   * - T5
     - Core reset while a probe reads its bucket, or between the copy and the
       C2 write. Every probe, copy, holding register and commit stage clears,
       and a write cut by the asynchronous assertion can leave one entry
       undefined. The sweep rewrites all 256 entries, ``core_ready`` follows
       the 512-cycle context sweeps and the reload, and no word reaches a
       parser before it, so the first commands see an empty table and copies
       of earlier commands do not pair. The specification does not say
       whether the scrub runs during the sweep, nor whether a frame whose SOF
       was discarded before ``core_ready`` (or before its lane was enabled)
       gives a record.
     - low
     - Resolved. The scrub does not run during the sweep and reads entry 0
       first, in the cycle after the sweep's last write (specification,
       section Correlator). A frame tail after a parser reset or a lane
       enable is ignored up to the next SOF, and a frame cut by a core reset
       gives no record (section Frame parser).
     - Open. New case in ``test=reset_core``: a core reset between probe and
       commit, then a copy as the first frame after ``core_ready``
   * - T6
     - Two probes of one lane. The next FCP_DL comes at least 15 words after
       the EOF, so with timestamp sampling it reaches the parser in cycle 21
       at the earliest, is registered in 22 and reads from 23. The lane's
       previous commit, in the worst case of T4, writes at the end of cycle
       22. A lane never holds two probes, with one edge to spare. Exact.
     - none
     - No change. The specification gives this count and its assumption of
       no words between the frames (section Commit timing).
     - Bench run ``test=correlation``
   * - T7
     - A frame with R_CTL ``8'h06`` and TYPE ``8'h08`` that ends with a CRC
       error, or is cut by an SOF one word after payload word 7, releases its
       probe at the EOF. Table, contexts and record are exact (no commit,
       error bits only). The specification does not say what the release does
       to a probe still waiting in the rotation or holding the read ports,
       which decides when other lanes' probes complete.
     - low
     - Resolved. A released probe that is still waiting is withdrawn in the
       cycle of its release, and one that holds the read ports, or is
       granted them in that cycle, completes its four reads and its copy is
       discarded (specification, section Correlator). The RTL already did
       this.
     - Open. New case in ``test=errors``: a damaged FCP_CMND on each lane
       while other probes wait
   * - T8
     - Store granted in cycle n and a lookup of the same bucket in n + 1: the
       lookup sees the store through the C2 forwarding and can pair with it,
       as the contention table says. A copy granted before the store of its
       own command finds no candidate, and the entry then waits for a later
       identical copy or for the scrub. A store decides at most 31 cycles
       after its EOF and a lookup at least 15 after its own, so this needs a
       copy EOF less than 17 cycles (213 ns) after its command's. The
       specification only says that the switch delays a copy by
       microseconds.
     - low
     - Resolved. A pair is guaranteed only when the copy's corrected EOF is
       at least 17 cycles after its command's (specification, section
       Commit timing).
     - Open. New case in ``test=correlation``: a copy 17 cycles after its
       command
   * - T9
     - The origin enters the signature only at bit 31, where it cancels
       against bit 63 of FCP_LUN. A lane 2 command to LUN ``64'h0`` and a
       lane 0 command to LUN ``64'h8000000000000000`` (LUN 0 in logical unit
       addressing) with equal CDB and FCP_DL have equal signatures, and the
       lane 0 command's copy on lane 3 pairs with the lane 2 entry when that
       one is older. The entry stores the origin, but no rule reads it.
     - low
     - Resolved. An entry matches a frame only when its signature and its
       origin both equal the frame's, for lookups and for the store's
       ambiguous mark, and the lane's copy keeps the result of both
       compares (specification, section Correlator).
     - Open. New case in ``test=correlation``: the two commands above
   * - T10
     - Window edges and 16-bit time. A copy at d equal to the window pairs
       and one at the window plus 1 does not. An entry is due for the scrub
       at the window plus 33 from ``now`` and is freed within a pass of at
       most 1,600 cycles, so at the largest window it is gone by an age of
       about 34,400, far below the 65,536 at which its time would alias.
       Exact and as expected, apart from the store rule of T3.
     - none
     - No change.
     - Bench run ``test=correlation`` (a copy 830 us after its command).
       Open: a copy at exactly the window and one cycle beyond
   * - T11
     - Record latency of a copy, FCP_DL two cycles before the EOF: bucket
       reads in cycles 0 to 3, slot 3 registered at the end of 4, grant in
       5, decision in 6, result in 7 and written into the record queue at its
       end, skid output register in 9. A store or a plain frame reaches the
       port in 6. The copy meets the limit of 10 with one cycle to spare. The
       interface counts from the release of the EOF by the release stage,
       which is part of the deskew buffer, and we accept that reading.
     - none
     - No change.
     - Open: a lone copy whose FCP_DL is the last payload word, held to 9
       cycles
   * - T12
     - Four lanes end clean FCP_CMNDs in one cycle. Commits, one a cycle,
       never limit. The probes hold the read ports for 16 cycles (17 behind a
       scrub read), so the last copy decides in cycle 19 and its record
       reaches the port in 22, with later records of equal ``eof_time``
       behind it one a cycle. This is contention and outside the limit of
       10. The scrub rate assumes that only FCP_CMNDs probe, but any frame
       with the FCP_CMND R_CTL and TYPE probes at its eighth payload word,
       and frames cut by an SOF after 15 words probe every 22.5 cycles on
       every lane. The scrub then reads at least three entries in 22.5
       cycles and a pass takes at most 1,920 cycles, well inside the 32,736
       available. The figure of four frame ends in 9 cycles is derived
       nowhere.
     - low
     - Resolved, no design change. The probe load and the scrub pass count
       every frame that probes, the 9-cycle figure is dropped, and a waiting
       probe takes the read ports before the scrub (specification, section
       Throughput and scrub rate). A pass takes at most 1,920 cycles, or
       5,760 when every entry has expired.
     - Open: the sustained workload run with SOF-cut frames on all lanes
   * - T13
     - A copy that pairs gets a record with ``paired`` set and ``peer_valid``
       clear. The context result carries ``peer_valid`` as written in E3
       (cycle 4), and the peer write that links the context leaves the
       correlator after C1 (cycle 6) and lands later. The interface defines
       ``peer_valid`` as the link after this frame, which a user reads as set
       on a paired copy.
     - low
     - Resolved in the interface note (record bit ``peer_valid``): the bit
       shows the link as the frame's own context lookup left it. The RTL is
       kept, because the peer write lands in the engine after the context
       result and can be dropped on a generation mismatch, and a record that
       waited for it would miss the latency limit of 10 cycles.
     - Open. New check in ``test=correlation`` on the frame after a pair

Release 1.2
-----------

Release 1.2 fixes a fault of the frame parser found after release 1.1 by
reading the RTL against the interface document, and states three rules of
record and counter order that the interface left open. Each row names the
bench case that checks it. The cases close the ``errors`` and ``order``
runs, and the results are those of run RL4 (runs/release_1_2.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or ruling
     - Covered by
   * - E1
     - An EOF-shaped word with ``k = 4'b1001`` ends the frame in release
       1.1, since the parser's EOF test reads ``k[3]`` alone. The interface
       takes the word as a data word with a K flag (section Lane words).
     - high
     - The ordered-set test requires ``k == 4'b1000`` for EOF as for SOF.
       Made on release 1.1's layout by the ECO script, two gates a lane.
     - Bench run ``test=errors``, the EOF cases with extra K flags (fail on
       release 1.1's RTL, pass on 1.2's)
   * - O1
     - Which time the record of a frame cut by a lane reset carries, and
       whether other lanes' records can then leave out of order.
     - none
     - The corrected time of the frame's last word, within
       ``RELEASE_LATENCY`` + 8 cycles before the reset, in order like every
       other record, while ``rclkN`` runs up to the reset (section Trace
       records).
     - Bench run ``test=order``, lane reset trials
   * - O2
     - An offset written while its lane carries frames.
     - none
     - Programming rule: write an offset only while the lane is disabled,
       and enable it again no earlier than the old offset plus 16 cycles
       after the disable (section Registers).
     - Bench run ``test=order``, offset trials under the rule
   * - O3
     - ``COUNTER_CLEAR`` in the same core cycle as a counted event.
     - none
     - The clear wins, and no read shows the event (section Registers).
     - Bench run ``test=order``, counter clear sweep
   * - O4
     - ``rclkN`` stops inside a frame well before ``rst_rclkN_n`` is
       asserted. The cut record's time is then that of the last word, up
       to the length of the stop before the reset, and the record can leave
       after records of other lanes with later times (seen 18 cycles out of
       order with a stop of 30 cycles, in a copy of the bench).
     - medium
     - Not fixed: the interface requires the reset before the recovered
       clock is lost. A fix (the merger holding a lane with an open frame,
       or the cut record taking the reset's time) is more than an ECO of a
       few gates and is left for the next full-layer release.
     - Open in release 1.2. Fixed in release 1.3 (item C1 below)

Release 1.3
-----------

Release 1.3 fixes review item O4 of release 1.2 and with it restates the
ruling of item O1. The fix is a metal-only ECO on release 1.2's layout
(runs/release_1_3.rst), and the results are those of run RL5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or ruling
     - Covered by
   * - C1
     - Item O4: ``rclk1`` stops inside a frame while lanes 0, 2 and 3 carry
       traffic, and ``rst_rclk1_n`` is asserted later. Release 1.2's cut
       record carries the last word's time and leaves 25 cycles out of
       order after a stop of 30 rclk periods, and 1,075 cycles after a
       stop of 1,100 core cycles.
     - medium
     - A cut frame ends at the core time of the cycle before the cut, 2 or
       3 cycles after ``rst_rclkN_n`` is asserted, whether or not ``rclkN``
       runs, and takes its place in the order by that time (interface,
       Trace records). Replaces the ruling of O1. Made on release 1.2's
       layout in the metal layers, with the free outputs of four spare tie
       cells and one spare buffer.
     - Bench run ``test=reset_lane``, the two clock-stop cases, and the
       cut-time windows of every lane reset and disable cut in the
       ``reset_lane``, ``order``, ``errors`` and ``reset_pclk`` runs (fail on
       release 1.2's RTL, pass on 1.3's)
   * - W1
     - Of seeds 1 to 100 of the ``reset_pclk`` run in four states, seeds 5,
       62 and 84 give a lane 3 record with ``sof_delta`` 1023, and seed 95
       a lane 3 record out of order (``eof_time`` 1842 after lane 1's
       1846), on release 1.2's RTL and on 1.3's alike. The run writes
       ``CONTROL`` = 4'hF in the first pclk cycle after ``rst_pclk_n``. The
       enables reach the core through their synchronizers at once, while
       the reset offsets reach it through the handshake one register at a
       time, until about 40 core cycles after the release, so lane 3's offset
       falls from 13 to 0 inside a frame (seed 5: SOF corrected to 1828,
       EOF to 1827). STATUS ``core_ready`` reads 1 before the reload ends.
     - medium
     - Not fixed. The interface allows a wrong ``sof_delta`` and a break
       in order when an offset changes while its lane carries frames, but
       says neither when the reload after ``rst_pclk_n`` lands nor how
       software can see that it has. A fix needs the RTL. One candidate
       was simulated outside this tree only: a flop in ``regs_core`` that
       holds the core's lane enables low from the pclk reset until the
       reload's last transfer (1 flop and 5 gates), with which seeds 1 to
       100 and every other run at seed 1 passed. It needs a flop, so the
       spare groups alone cannot make it. Sign-off runs seed 1, which
       passes.
     - Closed in release 1.4 (below). Bench run ``test=reset_pclk``,
       seeds 5, 62, 84 and 95 (fail on release 1.2's and 1.3's RTL)

Release 1.4
-----------

Release 1.4 closes item W1 with a change of the RTL, made on release 1.3's
layout as a functional ECO with one new flop (runs/release_1_4.rst). The
three reset runs were taken at seeds 1 to 100 on release 1.3's RTL and on
1.4's (``make reset-seeds``), which gave item W2. Items W3 to W5 are
weaknesses of the ruling that the bench work for W1 brought up.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or ruling
     - Covered by
   * - W1
     - As in release 1.3. The bench's ``pclk_reload`` cases make it
       deterministic: lane 3 at offset 13 inside a frame at
       ``rst_pclk_n``, ``CONTROL`` written in the first pclk cycle after
       it, traffic on every lane. On release 1.3's RTL STATUS reads
       ``core_ready`` 7.2 core cycles after the release and lane 3's
       first frame gets ``sof_delta`` 21 for 35 cycles, at every seed.
     - medium
     - The core holds every lane disabled and ``core_ready`` low from the
       pclk reset until the reload's WINDOW transfer is accepted, and
       both return at the same edge. Words during the hold are discarded
       as on a disabled lane and not counted. A register access during the
       reload waits for it. A negative ``sof_delta`` reads 1023
       (interface, Resets and Trace records). One flop in ``regs_core``
       and ten spare gates.
     - Closed. Bench run ``test=reset_pclk`` with the ``pclk_reload``
       cases, seeds 1 to 100 (fail on release 1.3's RTL, pass on 1.4's),
       both simulators at seed 1; runs RL6 and RL6R
   * - W2
     - Of seeds 1 to 100 of the ``reset_lane`` run, seeds 31, 32, 96 and
       97 fail on release 1.3's RTL and on 1.4's, with the bench of
       either release. Each step finds its lane at least 200 ns into a
       frame, waits 3 to 4 ns and then asserts the reset. In these seeds
       the frame's EOF is captured in that gap, so the bench closes the
       frame as ended, while the EOF is still in the lane buffer and the
       core cuts the frame 2 cycles after the assertion (seed 31: lane 0,
       assertion at core cycle 2866, cut record at 2868). Release 1.4's
       bench names seed 32's record as mistimed by an offset change,
       which is its message's guess. The record is the cut.
     - low
     - A fault of the bench, not of the design: the interface cuts a frame
       whose words are still in the buffer at a lane reset. The bench
       should check the frame again after its wait, or treat a frame
       whose EOF may still be buffered as possibly cut, as the
       ``reset_pclk`` run does. Not changed in this release.
     - Open. Bench run ``test=reset_lane``, seeds 31, 32, 96 and 97.
       Sign-off runs seed 1, which passes
   * - W3
     - Words and frames that arrive during the hold after a pclk reset,
       or on a disabled lane, are counted nowhere, so software cannot
       tell what a pclk reset lost.
     - low
     - Accepted as specified: a disabled lane counts nothing, and the
       hold is a disable.
     - Open (no counter)
   * - W4
     - A core-register access started during the reload stalls APB for
       about 31 wait states on release 1.4 and 36 on release 1.6 (measured
       in the ``pclk_reload`` case), which
       a bus with a shorter time-out would fault.
     - low
     - Accepted. Software can wait for STATUS ``core_ready`` after a pclk
       reset before it accesses a core register.
     - Bench run ``test=reset_pclk`` (the wait is checked, not bounded)
   * - W5
     - A negative ``sof_delta`` reads 1023, the same as a frame longer
       than 1023 cycles, so a record cannot show that an offset was
       lowered under its frame.
     - low
     - Accepted. The programming rule for offsets keeps it from happening
       (interface, Registers).
     - Open (no flag)

Release 1.5
-----------

Release 1.5 changes the bench and the project's checks, and keeps release
1.4's RTL and layout (eco/1.5-bench-checks, runs/release_1_5.rst). It
closes W2 and adds two items: the parser slot that no input fills, and the
one register without scan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or ruling
     - Covered by
   * - W2
     - As in release 1.4: seeds 31, 32, 96 and 97 of the ``reset_lane``
       run fail on release 1.3's and 1.4's RTL.
     - low
     - The bench treats every frame whose EOF may still be in the lane
       buffer at a lane reset as possibly cut: its record must be the clean
       one or the cut record in the reset's window, and it must not go
       missing once its SOF has reached the parser.
     - Closed. ``make seed-runs``: the three reset runs at seeds 1 to 100
       pass on release 1.4's RTL, and the changed run still fails on
       release 1.2's cut time; runs RL7 and RL7R
   * - W6
     - The second slot of a parser's outstanding context results is never
       filled, so the mutant that writes the first slot's command flag
       when it is (``frame_parser.sv`` line 345, line 357 in release
       1.6) survives every draw. It
       costs 8 flops and 23 gates of their next-state logic over the four
       parsers (``pending[1]`` and ``pending_command[1]``, from the fanin
       that feeds only them in release 1.4's synthesis), with the
       multiplexing of the first slot not counted.
     - low
     - No input at the ports fills it: a result returns 4 to 6 cycles
       after its clean EOF and the lane's next clean EOF comes 9 or more
       cycles later. ``make prove-slot`` proves it for both engines
       without a depth bound, and finds a counterexample once results come
       4 cycles late. Removing the slot is an RTL change that release 1.6,
       which mends three faults and nothing else, leaves out.
     - Accepted until then. ``make prove-slot``; the ``errors`` run's
       back-to-back trains (9 cycles between clean EOFs)
   * - W7
     - ``reload_pending``, added by release 1.4's ECO, is the block's one
       register without scan. It loads its next state from scan flops in
       shift and capture, so single-capture stuck-at patterns leave about
       36 faults at the lane enable masks untested (an estimate from the
       layout's netlist).
     - low
     - Listed with its reason in flow/scan_exceptions.tcl.
       ``make check-floorplan`` reads the layout of the release in hand and
       fails on any other register without scan, and on a listed one that
       is missing. A pattern set with one more capture cycle would reach
       the faults. No ATPG was run.
     - Accepted. ``make check-floorplan`` on releases 1.1 to 1.5

Release 1.6
-----------

Release 1.6 mends three faults of release 1.5's RTL and is a new layout run
of the whole flow (runs/release_1_6.rst). The ECO folders of releases 1.2 to
1.5 stay in eco/ and run on the tree of commit ``10e71a2``. The new layout
gives every register scan, which closes W7.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Four lanes of two-word frames back to back end 1.33 frames a cycle
       against the merger's one record a cycle. Descriptors dropped at the
       full lane queues set ``loss`` on the next record accepted, which is
       another lane's earlier one, and the record after the dropped one
       has ``loss`` clear. Two drops in one cycle count once in
       ``RECORD_DROPS``.
     - medium
     - The merger keeps the time of each dropped descriptor until a record
       after it in ``(eof_time, lane)`` order is written, which carries
       ``loss``, and ``RECORD_DROPS`` adds every drop of a cycle
       (specification, section Merger and trace port).
     - Bench run ``test=backpressure``, case "loss after dropped records"
       (tb/README.rst), which fails on release 1.5's RTL
   * - F2
     - 16 misses on one context index bring its 4-bit generation round, so
       a pair's peer write for the evicted command's exchange lands on the
       exchange that then holds the index.
     - medium
     - Each context keeps a stamp, bits 15:2 of the time of the frame that
       opened it or of the last FCP_CMND that looked it up, and a peer
       write applies only when generation and stamp both match
       (specification, section Context engine). Key bits 8:0 follow from
       the index and are no longer stored, which makes room in the
       128-bit word.
     - Bench run ``test=correlation``, case "peer write after 16 misses",
       which fails on release 1.5's RTL
   * - F3
     - A core reset clears ``resp_ok`` and ``resp_data`` while pclk loads
       them, and a pclk reset clears ``req_write`` and ``req_load`` while
       the core serves them, so a write can take effect in part and a
       ``COUNTER_CLEAR`` can clear some counter bits.
     - medium
     - The request and response registers have no reset. pclk leaves the
       request as a read once the core has answered it, and holds its
       first request after a pclk reset for four cycles beyond the reset
       flag. The response carries the toggle it answers, so pclk ends an
       access whose acknowledge a core reset dropped with ``apb_pslverr``
       (specification, section Registers and handshake).
     - Zero-delay simulation cannot show the fault. ``make
       check-reset-crossings`` holds the elaborated RTL to the rule that no
       register cleared by one domain's reset is loaded by a register of
       another domain other than at a synchronizer's first stage; it fails
       on release 1.5's RTL with these four registers and passes on 1.6's.
       The reset runs at seeds 1 to 100 (``make seed-runs``) pass
   * - W8
     - A lane keeps the times of at most four dropped descriptors that no
       record has followed yet. A fifth drop on that lane would keep no
       time, and the record after it could miss ``loss``. No bound below
       four is proved: a kept time lives until the up to 16 queued records
       before it have left, and a lane can drop a descriptor every third
       cycle meanwhile.
     - low
     - Accepted. An assertion in the merger fails on such a drop, and the
       backpressure run's overload of four lanes of two-word frames never
       fires it (seeds 1 to 60).
     - Open (no proof of the bound)
   * - W9
     - In the ``reset_pclk`` run's trial that reads ``LANE_OFFSET3`` first,
       CONTROL reads 0 until the bench writes it after the read, yet the
       bench asks for a record of every frame whose SOF came later than
       the reload window's end (58 cycles). A design whose reload ends
       inside the window but late (52.65 or 57.65 cycles, in a sweep of a
       scratch copy's launch hold) fails there, one ending at 54.65 does
       not. On release 1.6 the reload ends at 46.0 to 46.8 cycles and the
       run passes at seeds 1 to 100. The window (38 to 58 cycles) cannot
       tell release 1.5's reload (about 38.5) from release 1.6's.
     - low
     - Listed. The trial should count every SOF before the CONTROL write
       as discarded.
     - Open (bench)
   * - W7
     - As in release 1.5.
     - low
     - The new layout swaps ``reload_pending`` for a scan flop and stitches
       it like every other register.
     - Closed. ``make check-floorplan`` with no register listed in
       flow/scan_exceptions.tcl

