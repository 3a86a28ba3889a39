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
     - Pending-command table of 64 buckets in two 256x32 banks, probes,
       window, scrub, sweep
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
the cycle that begins at the second rising edge of ``core_clk`` after
``rst_core_n`` rises (the third when the release meets the first edge's
setup window). Records
carry 32 bits of time, so bits 47:32 are read by no unit and synthesis
removes them. Each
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
A frame in progress when its lane is disabled, or when the core stops being
ready, ends there as truncated (the lane pulses ``cut`` to its parser).

The lanes never stall. A buffer that would overflow drops the word, and the
next word written carries the gap bit. The parser treats a gap inside a frame
as truncation, and each gap counts once in ``LANE_DROPSn``. A frame whose SOF
is lost gives no record of its own. Its words join the open frame, which the
gap marks truncated, or, with no frame open, are ignored up to the next SOF.
An SOF that carries the gap bit ends the open frame as truncated and starts a
frame that the gap does not mark.

Lane buffer budget
------------------

The sizes of the lane buffer and release stage follow from the lane's
pipeline. We use these symbols:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Symbol
     - Value
   * - Tc
     - Core period, 12.549 ns
   * - Tr
     - rclk period, 18.8235 ns nominal, 18.8216 ns fast and 18.8254 ns slow
       at +/-100 ppm
   * - dt, dw, dr
     - Delay of the time copy, the write pointer and the read pointer from
       the launching edge to the first synchronizer flop, each 0 to 8 ns,
       independent of the others
   * - D
     - ``LANE_BUFFER_DEPTH``, 12 to 24
   * - S
     - ``RELEASE_DEPTH``
   * - RL
     - ``RELEASE_LATENCY``

A word is captured by the input registers at rclk edge r0, its true arrival
time. The pipeline then runs as follows:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Step
   * - r0
     - Input registers. The time synchronizer's second flop holds the sample
       taken at r0 - 1, which becomes ``ts``
   * - r1
     - Fill-word deletion, buffer write and write pointer register
   * - c, c+1
     - Write pointer synchronizer in core_clk (c is the first core edge that
       captures the new pointer)
   * - c+2
     - Fetch register, read pointer register
   * - c+3
     - Release stage, with the corrected time ``ts + offset``
   * - release time
     - The word is on the lane's output in the cycle in which ``now`` equals
       ``ts + offset + RL``. The stage pops it one cycle earlier.

We count a metastable sample as lost, so a value is captured by the first
edge at most one period after it arrives. The 1.5 ns bound on the spread of a
Gray bus is far below both clock periods, so a sample of a bus always
returns either the code before a change or the code after it.

Timestamp lag
~~~~~~~~~~~~~

The time copy changes at each core edge and reaches the lane dt later. The
sample taken at r0 - 1 therefore reads ``ts`` with
``ts * Tc <= t0 - Tr - dt < (ts + 1) * Tc``, where t0 is the time of r0 and
time is counted from the edge at which ``now`` became 0. The lag
``t0 / Tc - ts`` lies between these values:

- minimum, Tr / Tc = 1.50 cycles (fast rclk, dt of 0, sample just after a
  change),
- maximum, just under (Tr + 8 ns + Tc) / Tc = 3.14 cycles (slow rclk, dt of
  8 ns, sample just before a change or a change lost to metastability).

The lag is the same for every lane within these limits, and the part common
to all lanes is absorbed by the offsets.

Release latency
~~~~~~~~~~~~~~~

The write pointer changes at t0 + Tr and reaches core_clk dw later, so
``c * Tc <= t0 + Tr + dw + Tc``. With the lower bound on ``ts`` above,

    ``c - ts < (2 Tr + dw + dt + 2 Tc) / Tc = 6.28``

for a slow rclk and both delays at 8 ns, so ``c - ts`` is at most 6. The word
must be at the head of the release stage by the cycle before its release
time, that is ``c + 3 <= ts + offset + RL - 1``. At an offset of 0 this gives
RL >= 10, and ``RELEASE_LATENCY`` is 10. The bound leaves 0.72 of a core
cycle (9.1 ns) unused.

Offset limit and slot lifetime
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest offset is the depth less four words of line time, in whole core
cycles:

    ``OFFSET_MAX = floor(3 (D - 4) / 2)``

which is 18 at a depth of 16. A larger offset is accepted, but the buffer can
then overflow.

A slot is busy from its write until the first rclk edge at which the writer
sees it free. With words arriving on every rclk edge and a large offset, the
release stage is full and word w is fetched only when word w - S - 1 leaves
the stage, at its release time. (The fetch register holds one word beyond the
S entries.) That fetch is at ``(ts + offset + RL) * Tc``, at most
``t0 - Tr - dt + (offset + RL) * Tc`` for the time t0 of word w - S - 1. The
new read pointer reaches rclk dr later and passes two flops, one period lost
to metastability, so the writer sees the free slot 3 Tr + dr after the
fetch. Word w was written (S + 2) Tr after t0, which gives a slot lifetime of

    ``L = (offset + RL) * Tc + dr - dt - S * Tr``

The slot is written again D words after word w, and we require one word of
margin, ``L <= (D - 1) * Tr``. The worst case has a fast rclk, dr of 8 ns and
dt of 0 (the word is stamped late and released late while the read pointer is
slow). With RL = 10:

.. list-table::
   :header-rows: 1

   * - D
     - OFFSET_MAX
     - L at S = 6 (words)
     - Margin, S = 6
     - Margin, S = 5
     - Margin, S = 2
   * - 12
     - 12
     - 9.09
     - 2.91
     - 1.91
     - -1.09
   * - 13
     - 13
     - 9.76
     - 3.24
     - 2.24
     - -0.76
   * - 14
     - 15
     - 11.09
     - 2.91
     - 1.91
     - -1.09
   * - 15
     - 16
     - 11.76
     - 3.24
     - 2.24
     - -0.76
   * - 16
     - 18
     - 13.09
     - 2.91
     - 1.91
     - -1.09
   * - 17
     - 19
     - 13.76
     - 3.24
     - 2.24
     - -0.76
   * - 18
     - 21
     - 15.09
     - 2.91
     - 1.91
     - -1.09
   * - 19
     - 22
     - 15.76
     - 3.24
     - 2.24
     - -0.76
   * - 20
     - 24
     - 17.09
     - 2.91
     - 1.91
     - -1.09
   * - 21
     - 25
     - 17.76
     - 3.24
     - 2.24
     - -0.76
   * - 22
     - 27
     - 19.09
     - 2.91
     - 1.91
     - -1.09
   * - 23
     - 28
     - 19.76
     - 3.24
     - 2.24
     - -0.76
   * - 24
     - 30
     - 21.09
     - 2.91
     - 1.91
     - -1.09

The margin does not depend on the depth, because the offset limit grows with
it. A two-entry stage fails at every depth. Five entries are the least that
keep one word of margin, and we take ``RELEASE_DEPTH`` = 6, which keeps
nearly three.

When the release stage is not full, the fetch follows the write by at most
dw + 3 Tc, and the lifetime is at most dw + 3 Tc + dr + 3 Tr = 110 ns, or
5.9 words, which leaves 6.1 words at a depth of 12.

Deskew
~~~~~~

Take words on several lanes with the same true arrival, so that their capture
edges, each moved by its lane's offset, coincide. Each lane samples the time
copy at that instant less Tr and less its own dt. These sampling instants lie
within 8 ns (plus 4 ps of rclk tolerance) of each other, which is less than
Tc, so at most one core edge falls between them. Because every sample returns
a whole code, before or after a change, the values of ``ts + offset`` differ
by at most one. Every word leaves exactly at its corrected time plus RL, so
the words leave within one core cycle of each other, and words with equal
corrected times leave in the same cycle.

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
frame, requests a context lookup. A frame with the R_CTL and TYPE of an
FCP_CMND requests a correlator probe as soon as FCP_DL is in. At the EOF a
clean FCP_CMND keeps its probe and requests a commit, issued once the context
result is known, and any other frame releases its probe. A damaged frame
makes no other request and gets a record with its error bits.

A parser leaves reset outside a frame, and a lane that is enabled inside a
frame passes the rest of it to a parser that is outside one. The parser
ignores every word up to the next SOF, so such a tail gives no record and is
counted in neither ``FRAMESn`` nor ``ERRORSn``. A frame cut by a core reset
gives no record.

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
- ``signature = lun[63:32] ^ lun[31:0] ^ {cdb_hash, 16'h0000} ^ fcp_dl ^
  {origin, 31'b0}``, with origin 0 for A and 1 for B. The CDB hash enters
  once, so that its bytes do not cancel in the pending index.
- ``pending_index`` (8 bits) is the XOR of the four bytes of the signature.
- ``bucket`` (6 bits) is ``pending_index[5:0] ^ {4'b0000,
  pending_index[7:6]}``.

Context engine
--------------

One context is 128 bits at ``ctx_index``, bits 127:96 in bank 0 down to bits
31:0 in bank 3. Key bits 8:0 are not stored, since the index and the other
key bits give them, so a stored key equals a frame's key exactly when bits
63:9 are equal.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:73
     - ``key[63:9]``
   * - 72
     - valid
   * - 71:68
     - generation
   * - 67:54
     - stamp, bits 15:2 of a corrected EOF time
   * - 53:38
     - RX_ID
   * - 37:30
     - SEQ_ID
   * - 29:14
     - expected SEQ_CNT
   * - 13
     - peer valid
   * - 12:4
     - peer index
   * - 3:0
     - peer generation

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
  becomes SEQ_CNT + 1. If ``(SEQ_CNT - expected) mod 2**16`` is 1 to
  ``2**15 - 1``, ``lost`` is set and expected becomes SEQ_CNT + 1. If it is
  ``2**15`` or more, ``out_of_order`` is set and expected does not change.
  RX_ID is stored when the frame's RX_ID is not ``16'hFFFF``. A clean
  FCP_CMND writes its stamp.
- *Miss*: a new context is written with this key, RX_ID, SEQ_ID, expected
  SEQ_CNT + 1, the frame's stamp and no peer. Its generation is the old
  generation plus 1 (mod 16). ``new_exchange`` is set. If the old context was valid,
  ``evicted`` is set, ``EVICTIONS`` counts it, and if the old context had a
  peer link an unlink ``(peer index, peer generation, this index, old
  generation)`` is sent to the other engine.
- The result to the merger carries the flags and ``peer_valid`` of the
  context as written. The result to the correlator carries ``ctx_index`` and
  the generation as written.

Peer write ``(index, generation, stamp, peer index, peer generation)``: the
generation and stamp are those of the pair's frame on that side, the stored
command's time bits 15:2 for the command's context and the copy's for the
copy's. If the context at ``index`` is valid with that generation and that
stamp, it still holds that frame's exchange, and its peer fields are set.
Otherwise the write is dropped, ``PEER_DROPS`` counts it, and an unlink
``(peer index, peer generation, index, generation)`` goes to the other
engine, because that engine may already have accepted the other half of the
pair and would otherwise keep a link that nothing clears.

The generation alone cannot tell a stale write: 16 misses on one index bring
it round, and a copy can pair up to the window plus 32 cycles after its
command, in which time an index can see thousands of misses. The stamp
tells them apart. A context that replaced the command's after it was looked
up was opened, or last looked up by an FCP_CMND, at least 60 cycles later
when the generation is equal again (16 opens from two parsers, whose clean
frames of nine words or more leave the release stage at most one word a
cycle), and at most the window, the record latency and the peer delay below
later, so its stamp differs in bits 15:2.
Within one stamp (four cycles) an index sees fewer than 16 opens, so the
generation differs there. A second FCP_CMND that looks up the same exchange
before the first command's copy pairs takes the stamp, and the first pair's
peer write is then dropped.

The peer port of each engine queues peer writes and unlinks, in arrival
order, in four entries. The rotation grants the peer port at least once in
three cycles while it has a request. A peer write decided in the
correlator's C1 stage in cycle ``t`` is at the head of the queue, or behind
at most three others, from cycle ``t + 2``, is granted (E0) by cycle ``t +
13`` and is applied in E2 by cycle ``t + 15``. An unlink from an eviction or
a dropped peer write, decided in E2 of one engine in cycle ``t``, is applied
in E2 of the other by cycle ``t + 15`` in the same way.

Unlink ``(index, generation, peer index, peer generation)``: if the context
at ``index`` is valid with that generation and its peer fields equal the
peer index and generation given, peer valid is cleared. Otherwise nothing
changes and nothing is counted.

After a core reset each engine writes all 512 contexts invalid, one a cycle,
before it accepts requests.

The Murphi models (model/README.rst) settled these points:

- The generation steps on every miss, also when the old context is invalid.
  The sweep writes generation 0.
- The two peer writes of a pair enter both engines' peer ports in the same
  cycle, and each peer port serves peer writes and unlinks in arrival order,
  so an unlink never overtakes the peer write that it cancels.
- An unlink whose generation matches but whose peer fields differ changes
  nothing.
- A copy is looked up after its command is stored. This holds when the
  copy's corrected EOF is at least 17 cycles after its command's (section
  Commit timing), and the switch delays a copy by far more.
- Forwarding needs the E3 register at two points (into E2 for the access that
  was in E2 at the read edge, and at the end of E1 for the access that was in
  E3) and one commit register for the word written at the read edge. The E3
  register takes precedence over the commit register.

Context loop timing
~~~~~~~~~~~~~~~~~~~

We count cycles from the core cycle in which a request is presented. A
request that is granted at once has that cycle as its E0. Otherwise it waits
in its holding register, one cycle for each access granted ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Cycles
   * - Request to result, granted at once
     - 3 (the registered result is valid in the fourth cycle)
   * - Wait for a grant in the rotation
     - at most 2
   * - Read to write-back, E0 to E3
     - 4 (limit 5)

The read address is taken at the end of E0 and the write at the end of E3,
three edges later. The banks take one read and one write in every cycle, so
up to four accesses are in flight.

E2 must see every write that was still outside the array at its read edge.
These are the writes of the three accesses granted in the three cycles before
it. The index match is made in E1 and registered, so E2 selects the newest
matching word with a one-hot select and no compare.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Writer granted earlier by
     - Writer's stage while the reader is in E1
     - Writer's edge against the reader's read edge
     - E2 takes the word from
   * - 1 cycle
     - E2
     - 2 later
     - E3 register
   * - 2 cycles
     - E3
     - 1 later
     - first write history register
   * - 3 cycles
     - written
     - the same edge (read data undefined)
     - second write history register
   * - 4 or more cycles
     - written
     - earlier
     - array

Every access writes back its whole context, changed or not, and the sweep
after reset uses the E3 registers, so its writes are forwarded as well. The
correlator has a pipeline of its own (section Correlator).

Correlator
----------

The pending-command table has 64 buckets of four entries, 256 entries in
all. An entry is 64 bits. Bank 0 holds its high word and bank 1 its
signature, both at address ``{bucket, slot}`` (bucket in bits 7:2, slot 0 to
3 in bits 1:0).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - High word bits
     - Field
   * - 31
     - valid
   * - 30
     - origin (0 for A, 1 for B)
   * - 29
     - ambiguous
   * - 28:13
     - time, bits 15:0 of the command's corrected EOF time
   * - 12:4
     - context index of the command
   * - 3:0
     - context generation of the command

Every clean FCP_CMND makes a probe and a commit. The probe reads the bucket
while the frame is still arriving. The commit decides and writes once the
frame is known to be clean and its context result is in. Only commits
(including the scrub's) and the sweep change the table.

In the rules below, ``T`` is bits 15:0 of the frame's corrected EOF time and
the age of an entry is ``d = (T - time) mod 2**16``, read as a signed 16-bit
number. An entry is older than another when its ``d`` is greater. Two terms
are used for stores and lookups alike:

- An entry is *live* when it is valid and ``-32 <= d <= window``.
- An entry *matches* a frame when its signature and its origin both equal
  the frame's.

The rules are then:

- *Probe*: the parser requests it in the cycle after it takes payload word 7
  (FCP_DL) of a frame with R_CTL ``8'h06`` and TYPE ``8'h08``, when the
  signature is complete. The correlator reads the four entries of the
  bucket on port 1 of both banks, one a cycle in slot order, and keeps for
  the lane a copy of each entry: valid, ambiguous, time, context index,
  generation, and whether the entry matches the frame. A frame that ends
  damaged, or that is no FCP_CMND after all (fewer than eight payload
  words), releases its probe at the EOF. A released probe that is still
  waiting for the read ports is withdrawn in the cycle in which the release
  arrives, and the rotation passes it by. One that holds the read ports, or
  is granted them in that cycle, completes its four reads, and its copy is
  then discarded.
- *Store* (commit of a clean FCP_CMND on lane 0 or 2): the command takes the
  entry with the lowest slot number that is not live. When all four entries
  are live, it replaces the oldest one, the lower slot on equal ``d``, and
  ``OVERWRITES`` counts it. The entry is written with valid, the origin, the
  ambiguous flag, ``T``, the command's context index and generation, and its
  signature.
- *Lookup* (commit of a clean FCP_CMND on lane 3 or 1): the candidates are
  the live entries that match the copy. The copy pairs with the oldest
  candidate, the lower slot on equal ``d``. On a pair that entry is freed,
  ``PAIRS`` counts it, the merger gets ``paired`` and ``ambiguous``, and peer
  writes go to both engines: the command's engine gets the copy's context as
  peer, the copy's engine the command's. A copy with no candidate changes
  nothing.
- *Ambiguous*: a store marks its new entry ambiguous when it replaced a live
  entry, or when the bucket held a live entry that matches the command. A
  pair is ambiguous when its entry is marked or when the bucket held more
  than one candidate at the lookup.
- *Scrub*: in a cycle in which no probe uses the read ports, the scrub reads
  the next entry in address order, one entry at a time and at most one every
  two cycles. If the entry is valid and its age ``(now[15:0] - time) mod
  2**16`` exceeds the window by more than 32 cycles, the scrub makes a commit
  that frees it. The test is made again at that commit's decision, on the
  entry as it then stands and with ``now`` of that cycle.
- *Sweep*: after a core reset the correlator writes all 256 entries invalid,
  one a cycle, before it accepts probes and commits. The scrub does not run
  during the sweep. Its first read is entry 0, in the cycle after the sweep
  has issued its last write.

A command and its copy are therefore paired on the 32-bit signature and the
origin (the bucket is a function of the signature), not on the full fields.
Identical commands from one side take separate entries of one bucket and
pair with their copies in EOF order when the copies arrive in that order.
The correlator cannot tell such commands apart, so every one stored beside a
live twin is marked, and each of their pairs is flagged ambiguous whatever
the order of the copies. A copy that arrives early, or the loss of one copy,
then moves later pairs to the wrong command, but never without the flag. A
command that is damaged on its own tap is never stored, so its clean copy
pairs, unflagged, with a live twin of the same signature, and the twin's
copy then finds no candidate.
A command replaced in a full bucket leaves its copy with no candidate. When
its signature was unique that copy is unpaired and unflagged, and
``OVERWRITES`` is the only trace of it. The pair of the replacing command is
flagged, although it is correct, because the table cannot know whether the
replaced command had a twin.

The live rule bounds ``d`` from below because a commit decides 15 to 31
cycles after its EOF (section Commit timing). An entry stored by an
earlier commit is therefore at most 16 cycles newer than the EOF of a later
one, and -32 leaves room for that. An expired entry is freed long before its
age could come round to -32 (section Throughput and scrub rate), and an
entry with a ``d`` just above the window is never taken as the youngest in
the bucket.

Correlator pipeline
~~~~~~~~~~~~~~~~~~~

The parser's probe request is registered in the correlator. One probe at a
time holds port 1 of both banks for four consecutive cycles, and waiting
probes are served in a rotation over the lanes. The read address is taken at
the edge after each of the four cycles and the data, valid after the falling
edge, is registered at the end of the next cycle. The lane's copy is complete
in the cycle after its last entry is registered.

A commit request waits in its lane's holding register until the lane's copy
is complete. Commits then pass three stages:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - C0
     - Grant, one commit a cycle, in a rotation over the lanes. The scrub is
       granted only in a cycle with no lane commit ready
   * - C1
     - Decision on the lane's copy, store or lookup result, counters. The
       result to the merger and the peer writes are registered at the end of
       C1
   * - C2
     - Write register on port 0 of both banks (bank 1 only for a store), and
       the write at the end of C2

Each commit updates the copies of every lane that holds a probe of its
bucket, and the scrub's entry, at the end of C2, the edge at which it is
written. The decision in C1 also sees the commit that is in C2, so every
commit sees every commit granted before it, and the outcome is that of the
commits in grant order. A probe read taken at the edge at which its entry is
written returns undefined data, and one taken earlier misses a commit written
later, so an entry that a commit updated at or after its read edge keeps the
update and drops the read.

Commit timing
~~~~~~~~~~~~~

We count cycles as in section Record latency, from the cycle in which the EOF
word is at the parser, so cycle 0 has ``now = T + RELEASE_LATENCY``. A
commit decides 15 to 31 cycles after its ``T``:

- At the earliest, FCP_DL is at the parser three or more cycles before the
  EOF, the copy is complete by cycle 4, and the commit is granted in cycle 4
  with the context result. It decides in cycle 5.
- At the latest, FCP_DL is at the parser in cycle -2 and the probe is
  queued in cycle 0 behind three others. A waiting probe always takes the
  read ports before the scrub, so the three others read in cycles 0 to 11 at
  most, this one in 12 to 15, and its copy is complete in cycle 17. The
  rotation grants at most one commit of each other lane ahead of it, so it
  is granted in cycle 20 and decides in cycle 21.

The scrub measures age from ``now`` and frees an entry at an age of the
window plus 33 or more at its own decision. A lookup pairs with it only at a
``d`` of at most the window, so a scrub decided before the lookup can take
its entry only when the lookup decides 34 or more cycles after its ``T``.
The bound of 31 cycles keeps every entry that a copy can still pair with.

A pair is guaranteed only when the copy's corrected EOF is at least 17
cycles after its command's. The store then decides at most 31 cycles after
the command's ``T`` and the lookup at least 15 cycles after the copy's, so
the lookup is in C1 while the store is in C2 at the earliest and sees it. A
copy granted before the store of its own command finds no candidate, and the
command's entry then waits for a later identical copy or for the scrub. The
switch delays a copy by far more than 17 cycles.

A lane holds one probe at a time. The next FCP_DL of a lane is at least 15
words after its EOF (SOF, six header words and eight payload words, with no
word between the frames). At 1.5 cycles a word, less the spread of the
timestamp lag (1.64 cycles, section Timestamp lag), it reaches the parser in
cycle 21 at the earliest, its probe request is registered in cycle 22, and
its reads start in cycle 23. The lane's previous commit is granted in cycle
20 at the latest and writes at the end of cycle 22, so the probe is never
issued while the previous one is held, and its reads see that write.

Throughput and scrub rate
~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame with the R_CTL and TYPE of an FCP_CMND probes at its eighth
payload word, clean or not. The shortest such frame on a lane is one cut by
the next SOF after 15 words, so each lane makes at most one probe in 22.5
cycles, and four lanes hold the read ports for at most 16 of every 22.5
cycles. Only clean FCP_CMNDs commit, at most once in 17 words (25.5 cycles)
on a lane. Commits are granted one a cycle and never limit.

The scrub needs a read cycle that no probe wants, then the landing cycle, and
for an expired entry the grant of its commit, which waits while lane commits
are ready. It therefore handles at least three entries in every 22.5 cycles
while none has expired, and at least one when every entry has. A pass over
the table takes at most 1,920 cycles in the first case and 5,760 in the
second.

The window is at most ``15'h7FFF`` (411 us). An entry expires at an age of at
most 32,800 cycles. It must be freed before its age comes round to
``d = -32`` at 65,504 cycles (822 us), since it would then be live again.
This leaves 32,704 cycles, more than five passes at the slowest rate.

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

One record leaves a cycle, and four lanes can end up to 1.33 frames a
cycle, so a lane's queue can be full when its next descriptor arrives. That
descriptor is dropped, and the merger keeps bits 15:0 of its ``eof_time`` in
one of four slots of its lane until a record that follows it in
``(eof_time, lane)`` order is written, which then carries ``loss``. A kept
time that comes before every queued head passes its loss to the next record
instead, once no lane can still produce an earlier EOF (the rule above). A record dropped
at the full record queue passes its loss, and its own, to the next record
written. ``RECORD_DROPS`` adds every record dropped in a cycle, up to five. A
kept time lives only while records before it are still to leave, so 16 bits
are enough, and a slot that was full at the start of a cycle takes no new
time in it. An assertion fails on a dropped descriptor that finds every slot
of its lane in use.

Record latency
~~~~~~~~~~~~~~

We count in core cycles from the cycle in which the EOF word is on the
parser's input, which is the cycle in which the lane's release stage puts it
out (``now = eof_time + RELEASE_LATENCY``). No other record or request
competes and ``trace_tready`` is high. Words are released at most one a
cycle, so FCP_DL reaches the parser in cycle -2 at the latest, with the CRC
word between it and the EOF.

.. list-table::
   :header-rows: 1

   * - Step
     - Plain frame
     - Command store (lane 0 or 2)
     - Command copy (lane 1 or 3)
   * - FCP_DL word at the parser
     - none
     - -2
     - -2
   * - Probe request registered in the correlator
     - none
     - -1
     - -1
   * - Bucket read, slots 0 to 3 (read address cycles)
     - none
     - 0 to 3
     - 0 to 3
   * - EOF word at the parser, decision registered
     - 0
     - 0
     - 0
   * - Descriptor at the merger, context request in E0
     - 1
     - 1
     - 1
   * - Data of slot 3 registered at the end of the cycle
     - none
     - 4
     - 4
   * - Context result on the bus (E3), commit request
     - 4
     - 4
     - 4
   * - Commit granted (C0)
     - none
     - 5
     - 5
   * - Decision (C1)
     - none
     - 6
     - 6
   * - Correlator result on the bus, entry written at the end of C2
     - none
     - 7 (no result)
     - 7
   * - Record written into the record queue
     - 4
     - 4
     - 7
   * - Record in the output register of the skid buffer
     - 6
     - 6
     - 9

A plain frame and a stored command therefore reach the port after 6 cycles
and a command copy after 9, against the limit of 10. A store has no result
from the correlator, so its record does not wait for one. When FCP_DL reaches
the parser three or more cycles before the EOF, the copy of the bucket is
complete by cycle 4, the commit is granted at once, and the copy's record
reaches the port after 8 cycles.

Three choices keep the copy inside the limit. The bucket is read while the
CRC and EOF words arrive. The parser issues the commit request in the cycle in
which the context result arrives. The merger uses a result in the cycle in
which it arrives, so a record that it completes is written into the record
queue at the end of that cycle. The release rule is not on the critical path:
it holds from cycle 3, before any clean frame is complete. A damaged frame
needs no result and reaches the port at cycle 5.

Registers and handshake
-----------------------

``apb_regs`` holds the lane enables and the pclk copies of offsets and window
in pclk. Core registers are written and counters read through a toggle
handshake: a request toggle and an acknowledge toggle, each crossing by a
two-flop synchronizer, with address and data held stable while the toggles
differ (a qualified crossing).

Neither reset may change a bus that the other side is loading, so the
request (address, data, write and load flags) and the response (status,
data and tag) have no reset. pclk sets the request when it launches one, no
earlier than the sixth pclk edge after its own reset, and leaves it as a
read once the core has answered, so a request that a pclk reset makes of
the falling toggle repeats the request in flight or reads. The core sets
the response when it serves a request, with the toggle it served as the
tag. A core reset drops the acknowledge. pclk ends an access that the core
had not served with ``apb_pslverr`` rather than take the old response, since
the tag then differs from its request toggle; an access that the core served
just before the reset can still complete without error. The hold after a
pclk reset covers the acknowledge that the core can still change in the
three cycles before it sees that reset, so the first request after it
starts in phase.
scripts/check_reset_crossings.py holds the RTL to the rule that no register
cleared by one domain's reset is loaded by another domain other than
through a synchronizer. Lane enables reach the core through a
``sync_bit`` each. After a core reset or a pclk reset the pclk side loads the
four offsets and the window again through the handshake. ``core_ready`` in
pclk is the core's ready flag through a synchronizer: set when the sweeps and
that load are done.

A pclk reset leaves the core's copies in place until the reload overwrites
them, one transfer at a time, while the lane enables written after the reset
cross in two cycles. The core therefore keeps a flag, ``reload_pending``,
set from the cycle after it sees the pclk reset until the WINDOW transfer of
the reload is accepted. While it is set the synchronized enables are masked
and the ready flag is low. The ready flag is registered from the flag's next
state, so both return at the same clock edge and a lane is never enabled
while the core is not ready, which would count its words as drops. A core reset clears the
flag, since the ready flag then waits for its own load.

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

Clock budget
------------

Insertion is limited to 3.5 ns and skew to 0.6 ns at ss for the core clock,
and to 3.0 ns and 0.5 ns for each lane clock (the PHY hand-off window), with
the sign-off derates (5% late on cells and wires). We aim at 3.2 ns and
0.45 ns at the tree stage, which leaves room for hold buffers, routing and
the ECO stage.

The core clock enters at the north edge over the centroid of its sinks. A
sky130 ``buf_16`` at ss takes about 0.35 ns into a light load and
1.7 ns/pF beyond that, and a routed clock wire about 0.2 fF a micron, so a
stage that drives 1 mm costs about 0.6 ns. Each stage therefore drives well
under 0.3 pF, and every register sees the same number of stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Drives
     - Budget (ns)
   * - Port and feed repeater (two chains, and one express feed)
     - About 1 mm from the pin to three arm repeaters each, or to the
       express drivers of the latest clock gates
     - 0.5
   * - Arm repeater (six)
     - A third of the way out, one or two sector drivers
     - 0.55
   * - Sector driver (twelve)
     - Regions and clock gates of its part of the core
     - 0.6
   * - Region driver, or clock gate
     - Six branch buffers, or the gate's drivers beside it
     - 0.6
   * - Branch buffer, or gate driver
     - Four leaves or two SRAM taps, or up to eight leaves
     - 0.5
   * - Leaf buffer or SRAM tap
     - At most 24 registers within 160 um, or one SRAM clock pin
     - 0.35
   * - Total
     -
     - 3.1

A clock gate takes the strongest ``sdlclkp`` and drives its leaves through
buffers beside it, because a gate driving 0.27 pF took 1.4 ns. The gate and
its drivers take the place of a region driver and a branch buffer, so gates
hang from the sector drivers beside the regions. Clock nets above the leaves
are routed with double spacing, which lowers their coupling capacitance.

The tree is balanced in two steps, and neither adds a stage:

- At the tree stage, the loads of each leaf, branch and SRAM branch are split
  by location until no net carries more than 0.25 pF estimated, and each
  driver stands at the centroid of its loads. The SRAM taps pair up only
  within the branch span. The clock gates whose leaves come out within
  0.25 ns of the latest leaf, at most six, then leave their sector for
  express drivers of up to three gates each on a feed of their own from the
  pin: a context engine's gate serves up to 280 registers spread over about
  1 mm, and below its sector it and its drivers take 0.4 ns more than a
  region and its branches. Next the subtree with the latest leaf is moved,
  one at a time, to whichever of the three nearest other drivers of its
  parent's level (or, for a region or gate, of the arms and feed
  repeaters) makes the latest leaf earliest, while a move gains more than
  5 ps. Subtrees earlier than
  the 90th percentile of their level then step their driver down in size:
  regions as far as ``buf_4``,
  gate drivers and branches on through ``clkbuf_4``, ``buf_2``, ``clkbuf_2``
  and the delay cells ``clkdlybuf4s18_2``, ``clkdlybuf4s25_2`` and
  ``clkdlybuf4s50_2``, each of which takes the place of the buffer. A step
  that takes a subtree past the target is taken back once and not tried
  again.
- In the ECO stage, the routed trees are extracted as sign-off extracts them
  and balanced against those parasitics. Drivers above the latest leaves that
  the tree stage slowed step back up while the latest leaf gets earlier.
  Branch and gate drivers then step slower, one at a time from the earliest,
  until their latest leaf is within 0.1 ns of the latest leaf less a 0.03 ns
  guard; a step past that point, or one that takes a sink's slew over 0.2 ns
  at ss, is taken back. The touched nets are routed again and extracted, for
  up to three rounds, until a round narrows the core skew by less than 5 ps.
  Hold and setup are repaired afterwards on the same extraction.

Leaves keep their ``buf_16``: a smaller leaf loads its branch less, so its
siblings come out earlier and the skew grows.

Each lane clock drives a tree of the same kind, two sectors and no arms, in
its lane region. ``pclk`` drives a small tree at the north edge. The
project's clock check (scripts/check_clocks.tcl) measures insertion and skew
of each tree at ss and ff on sign-off's parasitics.

Outline
-------

Utilization is the area of the standard cells (taps included) and the macros
over the core area, on the scan-inserted netlist at the floorplan. The ten
macros take 2.658 mm2. At a starting utilization of 48% and an aspect of 3:2
the outline follows from the cell area, and is fixed at RTL freeze. The
floorplan, its bands, channels, pins and power grid are derived in
doc/floorplan.rst.

Test modes and scan
-------------------

Flip-flops become mux-D scan flops in the layout flow. Chains stay in one
clock domain, so no lockup latches are needed: eight chains in core_clk
(``scan_in[7:0]``), one per lane in rclkN (``scan_in[11:8]``) and one in pclk
(``scan_in[12]``). No chain ends on the first stage of a synchronizer. In the
``shift`` mode ``scan_en`` and ``test_mode`` are high and every clock runs at
40 ns; ``test_mode`` holds every synchronized reset inactive and
``scan_en`` opens every clock gate.
