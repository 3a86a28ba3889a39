Changdel-XCOR specification
===========================

Changdel-XCOR is the exchange correlator of a two-port SAN analyzer. It
watches four 2GFC lanes tapped on both sides of a switch that rewrites
addresses and exchange IDs, follows every exchange in two context tables,
pairs each FCP_CMND with its rewritten copy across the switch, and streams
one 128-bit trace record per frame, in true time order. It is one flat
sky130hd block, top module ``xcor``, with ten SRAM macros, signed off at
79.6875 MHz at ss_100C_1v60 for setup and hold and at ff_n40C_1v95 for hold.

The ports, registers and trace record are in doc/interface.rst. This note
gives the units, their pipelines, the rules that the reference model
implements, and the sizes and margins derived from the targets.

Lanes and sides
---------------

Side A is lanes 0 (A towards the switch) and 1 (switch towards A). Side B is
lanes 2 (B towards the switch) and 3 (switch towards B). Context engine A
serves lanes 0 and 1, engine B lanes 2 and 3. A command sent by a host on
side A is seen on lane 0 and, rewritten, on lane 3. A command from side B is
seen on lane 2 and on lane 1. The *origin* of a command is A for lanes 0 and
3 and B for lanes 1 and 2.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 18 48

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_lane0`` .. ``3``
     - ``lane_frontend``
     - rclkN, core_clk
     - Input registers, fill-word deletion, timestamp, lane buffer, release
       stage, offset
   * - ``u_parser0`` .. ``3``
     - ``frame_parser``
     - core_clk
     - SOF and EOF decode, header and FCP_CMND fields, CRC-32, frame checks
   * - ``u_ctx_a``, ``u_ctx_b``
     - ``context_engine``
     - core_clk
     - Key hash, four 512x32 banks, compare, forwarding, write-back, sweep
   * - ``u_corr``
     - ``correlator``
     - core_clk
     - Pending-command table in two 256x32 banks, window, scrub, sweep
   * - ``u_merge``
     - ``merger``
     - core_clk
     - Frame descriptors, time-ordered merge, record queue, skid buffer
   * - ``u_regs``
     - ``apb_regs``
     - pclk, core_clk
     - APB slave, configuration, counters, handshake crossing
   * - ``u_time``
     - ``timebase``
     - core_clk
     - 48-bit time counter and one Gray copy of bits 15:0 per lane

Wrappers hold every kit cell that the RTL names: ``sram_512x32``,
``sram_256x32``, ``clock_gate``, ``sync_bit``, ``gray_sync`` and
``reset_sync``.

Time
----

The time counter ``now`` is 48 bits wide, counts core cycles, and reads 0 in
the first core cycle after the core's synchronized reset is released. Each
lane has its own Gray-coded copy of ``now[15:0]``, a separate register placed
beside that lane's synchronizer. Every word kept by a lane gets a 16-bit
timestamp ``ts``, taken from that copy through a two-flop synchronizer in
rclkN and converted to binary.

Lane front end
--------------

On the rclkN side, the 37 input bits are registered at the pin. Fill words
outside a frame are deleted. Every kept word is written into the lane buffer
with its data, K flags, error flag, timestamp and a *gap* bit that marks the
first word after one or more words were lost to a full buffer (54 bits an
entry). The buffer is an asynchronous FIFO of ``LANE_BUFFER_DEPTH`` entries
with Gray write and read pointers. A depth that is not a power of two uses a
Gray sequence of length 2 x depth.

On the core side, a release stage of ``RELEASE_DEPTH`` entries takes each
word from the buffer as soon as the synchronized write pointer shows it, so
that the read pointer goes back to the writer while the word waits. The
oldest word is released when

    ``(now[15:0] - (ts + offset[N] + RELEASE_LATENCY)) mod 2**16 < 2**15``

at most one word a cycle. Its corrected time is ``ts + offset[N]``, extended
to 32 bits from ``now``. Words of a disabled lane are read and discarded.
Until the core is ready (see Resets) words are read, discarded and counted.

The lanes never stall. A buffer that would overflow drops the word, and the
next word written carries the gap bit. The parser treats a gap inside a frame
as truncation, and each gap counts once in ``LANE_DROPSn``.

The values of ``LANE_BUFFER_DEPTH``, ``RELEASE_DEPTH`` and
``RELEASE_LATENCY``, and the slot budget behind them, are derived in
section Lane buffer budget.

Frame parser
------------

The parser takes one released word a cycle from its lane. It captures the
six header words and, for an FCP_CMND, FCP_LUN, FCP_CDB and FCP_DL. It checks
the CRC and the frame rules of doc/interface.rst, section Lane words.

CRC-32 uses the generator ``32'h04C11DB7`` with the reflected bit order of
IEEE 802.3: the register starts at all ones, each byte enters least
significant bit first, the result is reflected and inverted. The bytes are
the header and payload words in line order, bits 31:24 of each word first.
The CRC word of a frame equals that 32-bit result as a number (zlib's
``crc32`` of the same bytes).

At the EOF the parser hands a descriptor to the merger and, for a clean
frame, requests a context lookup. For a clean FCP_CMND it also requests a
correlator access, issued once the context result is known. A damaged frame
makes no request and gets a record with its error bits.

Keys and hashes
---------------

Context key, 64 bits:

- ``originator`` is S_ID when F_CTL bit 23 (exchange context) is 0, else
  D_ID. ``responder`` is the other one.
- ``key = {originator, responder, OX_ID}``.
- ``ctx_index`` (9 bits) is the XOR of ``key[8:0]``, ``key[17:9]``,
  ``key[26:18]``, ``key[35:27]``, ``key[44:36]``, ``key[53:45]``,
  ``key[62:54]`` and ``{8'b0, key[63]}``.

Correlator signature, 32 bits:

- ``cdb_hash`` (16 bits) is the XOR of the eight 16-bit slices of FCP_CDB.
- ``signature = lun[63:32] ^ lun[31:0] ^ {cdb_hash, cdb_hash} ^ fcp_dl ^
  {origin, 31'b0}``, with origin 0 for A and 1 for B.
- ``pending_index`` (8 bits) is the XOR of the four bytes of the signature.

Context engine
--------------

One context is 128 bits, 32 bits in each of four banks at ``ctx_index``:

.. list-table::
   :header-rows: 1

   * - Bank
     - Contents
   * - 0
     - ``key[63:32]``
   * - 1
     - ``key[31:0]``
   * - 2
     - valid (31), generation (30:27), RX_ID (26:11), SEQ_ID (10:3),
       zero (2:0)
   * - 3
     - expected SEQ_CNT (31:16), peer valid (15), peer index (14:6),
       peer generation (5:2), zero (1:0)

Every access is a read, compare and write of the whole context through the
stages E0 to E3:

- E0 arbitrates among the parser of the even lane, the parser of the odd
  lane, and the peer port (peer writes from the correlator and unlinks from
  the other engine, in arrival order), in a fixed rotation, and registers
  the index and request.
- E1 reads all four banks on port 1. The data is valid after the falling
  edge and is registered at the end of E1.
- E2 takes forwarded data, compares the tag and computes the new context and
  the result flags.
- E3 registers address and data, and the banks write them on port 0 at the
  next edge.

Read to write-back is four cycles, and one access completes every cycle.
Forwarding covers every write that is not in the array when the read address
was taken: the accesses in E2 and E3 and the write at the commit edge,
because a read and a write of one address at one edge return undefined data.

Lookup of a clean frame:

- *Hit* (valid and the stored key equals the key): if SEQ_ID differs from the
  stored one, the sequence restarts and expected SEQ_CNT becomes SEQ_CNT + 1.
  If SEQ_ID is the same and SEQ_CNT equals the expected one, expected
  becomes SEQ_CNT + 1. If SEQ_CNT is above the expected one (mod 2**16,
  within 2**15), ``lost`` is set and expected becomes SEQ_CNT + 1. If it is
  below, ``out_of_order`` is set and expected does not change. RX_ID is
  stored when the frame's RX_ID is not ``16'hFFFF``.
- *Miss*: a new context is written with this key, RX_ID, SEQ_ID, expected
  SEQ_CNT + 1 and no peer. Its generation is the old generation plus 1
  (mod 16). ``new_exchange`` is set. If the old context was valid,
  ``evicted`` is set, ``EVICTIONS`` counts it, and if the old context had a
  peer link an unlink ``(peer index, peer generation, this index, old
  generation)`` is sent to the other engine.
- The result to the merger carries the flags and ``peer_valid`` of the
  context as written. The result to the correlator carries ``ctx_index`` and
  the generation as written.

Peer write ``(index, generation, peer index, peer generation)``: if the
context at ``index`` is valid with that generation, its peer fields are set,
else the write is dropped and ``PEER_DROPS`` counts it.

Unlink ``(index, generation, peer index, peer generation)``: if the context
at ``index`` is valid with that generation and its peer fields equal the
peer index and generation given, peer valid is cleared. Otherwise nothing
changes and nothing is counted.

After a core reset each engine writes all 512 contexts invalid, one a cycle,
before it accepts requests.

Correlator
----------

One pending entry is 64 bits, 32 in each of two banks at
``pending_index``: valid, origin, ambiguous, time (16 bits of the corrected
EOF time), context index (9), generation (4), and the signature (32).

- *Store* (clean FCP_CMND on lane 0 or 2): the entry is written with the
  command's signature, time, context index and generation. If the old entry
  was valid and its age ``(now[15:0] - time) mod 2**16`` is at most the
  window, ``OVERWRITES`` counts it and the new entry is marked ambiguous.
- *Lookup* (clean FCP_CMND on lane 3 or 1): the copy pairs when the entry is
  valid, its signature equals the copy's, and the copy's EOF time less the
  stored time, mod 2**16, is at most the window. On a pair the entry is
  freed, ``PAIRS`` counts it, the merger gets ``paired`` and ``ambiguous``,
  and peer writes go to both engines: the command's engine gets the copy's
  context as peer, the copy's engine the command's.
- *Scrub*: in every cycle with no request, the correlator reads the next
  entry in turn and frees it if its age exceeds the window. Every entry is
  visited at least once in 256 free cycles.
- The window is at most ``15'h7FFF`` (411 us), so an expired entry is
  scrubbed long before its 16-bit age wraps at 822 us, provided that one
  cycle in 1,600 is free (a lookup rate far above the lanes' maximum of four
  frames in 9 cycles).
- After a core reset the correlator writes all 256 entries invalid before it
  accepts requests.

The correlator uses the same E0 to E3 pipeline and forwarding as the
engines. Its four requesters are the four parsers. A command and its copy are
paired on an 8-bit index and a 32-bit signature, not on the full fields.

Merger and trace port
---------------------

The merger keeps a queue of up to four frame descriptors per lane, in EOF
order. A descriptor is complete when the results that its parser announced
(context and, for a clean FCP_CMND, correlator) are in. Each cycle the head
with the lowest ``(eof_time, lane)`` is chosen. It leaves for the record
queue when it is complete and no lane can still produce an earlier EOF, which
holds when every lane's queue holds a descriptor or when ``now`` has passed
``eof_time + RELEASE_LATENCY + 2``. The record queue has eight entries and
feeds a two-entry skid buffer at the port.

Registers and handshake
-----------------------

``apb_regs`` holds the lane enables and the pclk copies of offsets and window
in pclk. Core registers are written and counters read through a toggle
handshake: a request toggle and an acknowledge toggle, each crossing by a
two-flop synchronizer, with address and data held stable while the toggles
differ (a qualified crossing). Lane enables reach the core through a
``sync_bit`` each. After a core reset the pclk side loads the four offsets
and the window again through the handshake. ``core_ready`` in pclk is the
core's ready flag through a synchronizer: set when the sweeps and that load
are done.

Resets
------

Resets are listed in doc/interface.rst, section Resets. In each unit that
spans two domains, only a domain's own reset clears its registers
asynchronously. Each side also sees the other side's reset through a
two-flop synchronizer, clears itself synchronously while it is asserted, and
marks a cut frame truncated.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup / hold uncertainty (ns)
     - Domain
   * - ``core_clk``
     - 12.549
     - 0.377 / 0.05
     - everything but lane write sides and APB
   * - ``rclk0`` .. ``rclk3``
     - 18.821 (53.125 MHz + 100 ppm)
     - 0.565 / 0.05
     - lane N write side
   * - ``pclk``
     - 20.0
     - 0.6 / 0.05
     - APB

All clocks are asynchronous to each other. Every crossing is a synchronizer,
a Gray bus or a qualified bus, bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``. Gray buses are bounded
at 8 ns, and their bits arrive at the first synchronizer within 1.5 ns of
each other, at both corners. In the ``shift`` mode every clock runs at 40 ns
with ``scan_en`` and ``test_mode`` high.
