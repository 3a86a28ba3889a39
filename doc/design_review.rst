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
     - Clock budget of 1.5 ns trunk, 1.7 ns gates and leaves, 0.3 ns margin.
       Clock pin over the sinks' centroid, gated sinks within about 2.6 mm.
     - Clock check on the routed layout with sign-off's parasitics: core
       insertion 4.92 to 5.52 ns and skew 0.60 ns at ss (run SO3,
       scripts/check_clocks.tcl). The budget fails, and the item is open
       in signoff/pending
   * - S1
     - Two identical commands from one side in flight share a signature and
       index, so the second store overwrites the first and the first copy
       pairs with the second command. Different commands sharing an index
       also overwrite each other.
     - medium
     - Overwrites of a live entry are counted (``OVERWRITES``) and the new
       entry is marked, so the pair it gives is flagged ambiguous. A bucket
       of several slots that pairs each copy with its own command is not
       built.
     - Bench run ``test=correlation`` (flags); correct pairing is open and
       listed in signoff/pending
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
