Changdel-XCOR interface
=======================

This note gives everything that can be seen at the ports of ``xcor``: the
pins, the lane word format, the trace record, the APB registers, the
behaviour of each reset, and the outcome wherever two requests meet on one
address or resource. The testbench and the reference model are written from
this note and from the specification (doc/specification.rst). Times are in
core cycles of 12.549 ns unless a unit is given.

Ports
-----

All ports are active high unless the name ends in ``_n``. Lane ports are
sampled on the rising edge of their own ``rclkN``. APB ports are sampled on
the rising edge of ``pclk``. Trace ports are sampled and driven on the rising
edge of ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``rclk0`` .. ``rclk3``
     - in
     - 1
     - Recovered word clock of lane N, 53.125 MHz +/-100 ppm (a clock that
       stops: see Trace records)
   * - ``rst_rclk0_n`` .. ``rst_rclk3_n``
     - in
     - 1
     - Reset of lane N's write side, asynchronous assertion
   * - ``lane0_data`` .. ``lane3_data``
     - in
     - 32
     - Decoded transmission word, bits 31:24 are the first byte on the line
   * - ``lane0_k`` .. ``lane3_k``
     - in
     - 4
     - K flag of each byte, bit 3 belongs to bits 31:24
   * - ``lane0_err`` .. ``lane3_err``
     - in
     - 1
     - Code or disparity error in this word
   * - ``core_clk``
     - in
     - 1
     - Core clock, 79.6875 MHz
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, asynchronous assertion
   * - ``trace_tdata``
     - out
     - 128
     - Trace record
   * - ``trace_tvalid``
     - out
     - 1
     - AXI4-Stream valid
   * - ``trace_tready``
     - in
     - 1
     - AXI4-Stream ready
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz
   * - ``rst_pclk_n``
     - in
     - 1
     - APB reset, asynchronous assertion
   * - ``apb_paddr``
     - in
     - 12
     - Byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid while ``apb_pready`` is high in the access phase
   * - ``apb_pready``
     - out
     - 1
     - Transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - Transfer failed, valid while ``apb_pready`` is high
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - Holds the synchronized resets inactive, 0 in functional mode
   * - ``scan_in``
     - in
     - 13
     - Scan chain inputs: 0 to 7 core_clk, 8 to 11 rclk0 to rclk3, 12 pclk
   * - ``scan_out``
     - out
     - 13
     - Scan chain outputs, in the same order

Lane words
----------

An ordered set is a word with ``laneN_k = 4'b1000`` and a first byte of
K28.5 (``8'hBC``). We recognize these ordered sets:

.. list-table::
   :header-rows: 1

   * - Name
     - Bytes 2, 1, 0 (``data[23:0]``)
   * - SOF (any class)
     - ``B5``, then two equal bytes
   * - EOF (EOFt, EOFn, EOFa, EOFni)
     - ``95`` or ``8A``, then two equal bytes of ``75``, ``D5``, ``F5`` or ``35``
   * - IDLE
     - ``95 B5 B5``
   * - ARB
     - ``94``, then any two bytes

A frame is an SOF, the header (six words), the payload (0 to 528 words), the
CRC word and an EOF. Words between an EOF and the next SOF are outside a
frame. IDLE and ARB outside a frame are fill words and are deleted at the
lane input. Other ordered sets outside a frame (R_RDY, for example) pass the
lane buffer and are ignored by the parser.

The header fields are the standard FC-2 ones:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:24
     - Bits 23:16
     - Bits 15:0
   * - 0
     - R_CTL
     - D_ID[23:16]
     - D_ID[15:0]
   * - 1
     - CS_CTL
     - S_ID[23:16]
     - S_ID[15:0]
   * - 2
     - TYPE
     - F_CTL[23:16]
     - F_CTL[15:0]
   * - 3
     - SEQ_ID
     - DF_CTL
     - SEQ_CNT
   * - 4
     - OX_ID[15:8]
     - OX_ID[7:0]
     - RX_ID
   * - 5
     - Parameter
     -
     -

A frame is an FCP_CMND when R_CTL is ``8'h06``, TYPE is ``8'h08`` and the
payload has at least eight words. Its payload words 0 and 1 are FCP_LUN
(word 0 in bits 63:32), words 3 to 6 are FCP_CDB (word 3 in bits 127:96) and
word 7 is FCP_DL.

A frame is damaged when any of these holds:

- CRC error: the CRC word differs from the CRC-32 of the header and payload
  (specification, section Frame parser).
- Code error: ``laneN_err`` on any word from SOF to EOF, or a K flag on any
  word between them.
- Truncated: fewer than seven words between SOF and EOF, more than 535 (the
  frame still ends at its EOF), an SOF before the EOF (the frame ends there,
  and the new SOF starts the next frame), a lane buffer overflow inside the
  frame, a reset of the lane (either domain) inside the frame, or the lane
  disabled or the core leaving the ready state inside the frame.

The CRC check of a frame that ends early takes its last received word as the
CRC word, so such a frame usually also shows ``crc_error``. A frame with no
word after its SOF shows ``crc_error``.

Trace records
-------------

One record is sent for each frame that ends, damaged or not, in order of its
corrected EOF time, ties by lower lane number first. A frame's corrected time
is the time at which it crossed its tap point, in core cycles, after the
lane's offset is added (specification, section Lane front end).

A frame cut by a lane reset, by its lane being disabled or by the core
leaving the ready state has no EOF word. Its record carries as
``eof_time`` the core time of the cycle before the one in which the core
cuts the frame, whether or not ``rclkN`` still runs, and ``sof_delta``
counts to that time. The core cuts a frame 2 or 3 cycles after
``rst_rclkN_n`` is asserted, counted in core time from the assertion. The
lane enable and the ready state apply to each word as it is read from the
lane buffer. Words already taken into the fetch register and the release
stage (at most ``RELEASE_DEPTH`` + 1) still go out, and the frame is cut
once the last of them has reached the parser, so its time is
``RELEASE_LATENCY`` after the corrected time of that word. When that word
reached the parser before the core saw the disable or the loss of ready
(for example, when ``rclkN`` stopped inside the frame), the frame is cut
without waiting for it, and its time is the cycle before the cut. Words
that were still in the lane buffer when the core saw a lane reset are
lost. The cut time is never earlier than any record already
sent, so the cut record takes its place in the order of ``eof_time`` like
any other record, also when ``rclkN`` stopped long before the reset.

A word captured at the last ``rclkN`` edge before the clock stops is written
into the lane buffer only at the next edge. If ``rclkN`` stops right after
an EOF, that frame's record leaves, once the clock runs again, after records
with later times. If ``rclkN`` stops while its lane is enabled, reset or
disable the lane before the clock runs again.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 127:96
     - ``eof_time``
     - Corrected time of the EOF word, core cycles since the end of core reset
   * - 95:86
     - ``sof_delta``
     - ``eof_time`` less the corrected SOF time, saturating at 1023. A
       negative difference also reads 1023
   * - 85:84
     - ``lane``
     - Lane number
   * - 83:60
     - ``s_id``
     - S_ID of the header
   * - 59:36
     - ``d_id``
     - D_ID of the header
   * - 35:20
     - ``ox_id``
     - OX_ID of the header
   * - 19:12
     - ``r_ctl``
     - R_CTL of the header
   * - 11
     - ``fcp_cmnd``
     - The frame is a clean FCP_CMND
   * - 10
     - ``crc_error``
     - CRC error
   * - 9
     - ``code_error``
     - Code error
   * - 8
     - ``truncated``
     - Truncated frame
   * - 7
     - ``out_of_order``
     - SEQ_CNT below the expected value of its sequence
   * - 6
     - ``lost``
     - SEQ_CNT above the expected value: one or more frames are missing
   * - 5
     - ``new_exchange``
     - This frame opened a context
   * - 4
     - ``evicted``
     - Opening the context replaced another valid exchange
   * - 3
     - ``paired``
     - A command copy (lanes 1 and 3) that paired with its stored command
   * - 2
     - ``ambiguous``
     - The pair may be wrong: its entry was stored over a live entry or
       beside a live matching one, or more than one live entry matched the
       copy (specification, section Correlator)
   * - 1
     - ``peer_valid``
     - The context holds a link to a peer exchange, as this frame's own
       lookup left it. The link that a pair sets is written after the
       copy's lookup, so it shows from a later frame on
   * - 0
     - ``loss``
     - One or more records before this one were dropped

For a damaged frame only ``eof_time``, ``sof_delta``, ``lane``, the three
error bits and ``loss`` are defined, the header fields hold what was
received (zero where nothing was), and bits 11 and 7 to 1 are zero. A damaged
frame never changes a context or the pending-command table.

``trace_tvalid`` stays high until ``trace_tready`` takes the record, and
``trace_tdata`` does not change meanwhile. Records never stop the lanes.
The merger passes one record a cycle, so when frames end faster than that,
a lane's 4-entry descriptor queue fills and the lane's next record is
dropped there, also with ``trace_tready`` high. When the 8-entry record
queue is full, the new record is dropped at it. Every dropped record is
counted in ``RECORD_DROPS``, and the first record sent after it in
(``eof_time``, lane) order has ``loss`` set.

From an EOF leaving its lane buffer (at core time ``eof_time +
RELEASE_LATENCY``) to its record at the port takes at most 10 core cycles
when no other record or lookup competes with it and ``trace_tready`` is high.

Registers
---------

Accesses are 32 bits wide. Registers marked *pclk* complete with no wait
state. Registers marked *core* are reached through a handshake crossing and
complete after a few pclk cycles (``apb_pready`` low meanwhile). Unused bits
read 0 and ignore writes. An address not listed completes with
``apb_pslverr`` and reads 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 8 54

   * - Offset
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - ``32'h58434F52``
   * - 0x004
     - ``CONTROL``
     - RW
     - pclk
     - Bits 3:0 lane enable, reset 0
   * - 0x008
     - ``STATUS``
     - RO
     - pclk
     - Bit 0 ``core_ready``: the core is out of reset, its sweeps are done
       and its configuration is loaded since the last core or pclk reset.
       Bit 1 ``core_in_reset``
   * - 0x00C
     - ``COUNTER_CLEAR``
     - WO
     - core
     - Writing any value clears every counter
   * - 0x010 .. 0x01C
     - ``LANE_OFFSET0`` .. ``3``
     - RW
     - core
     - Bits 7:0 offset of lane N in core cycles, reset 0
   * - 0x020
     - ``WINDOW``
     - RW
     - core
     - Bits 14:0 correlation window in core cycles, reset ``15'h7FFF``
   * - 0x040 .. 0x04C
     - ``LANE_DROPS0`` .. ``3``
     - RO
     - core
     - Bits 15:0 lane buffer overflows and words discarded on an enabled
       lane while the core was not ready after a core reset
   * - 0x050 .. 0x05C
     - ``FRAMES0`` .. ``3``
     - RO
     - core
     - Bits 15:0 frames ended on lane N, damaged or not
   * - 0x060 .. 0x06C
     - ``ERRORS0`` .. ``3``
     - RO
     - core
     - Bits 15:0 damaged frames on lane N
   * - 0x070, 0x074
     - ``EVICTIONS_A``, ``_B``
     - RO
     - core
     - Bits 15:0 contexts replaced in engine A or B
   * - 0x078, 0x07C
     - ``PEER_DROPS_A``, ``_B``
     - RO
     - core
     - Bits 15:0 peer writes dropped because the context no longer holds
       the exchange (specification, section Context engine)
   * - 0x080
     - ``PAIRS``
     - RO
     - core
     - Bits 15:0 commands paired with their copy
   * - 0x084
     - ``OVERWRITES``
     - RO
     - core
     - Bits 15:0 stored commands that found every entry of their bucket
       live and replaced the oldest
   * - 0x088
     - ``RECORD_DROPS``
     - RO
     - core
     - Bits 15:0 records dropped at a full descriptor queue or a full
       record queue

Writes to read-only registers complete without error and change nothing.
``COUNTER_CLEAR`` reads 0. Counters are 16 bits, saturate at ``16'hFFFF``, and are cleared by
``rst_core_n`` and by ``COUNTER_CLEAR``. A read returns the value at the core
cycle in which the request arrived there. A frame is counted in ``FRAMESn``,
and in ``ERRORSn`` if damaged, from the second cycle after its end reaches
the parser. For a frame with an EOF, that is a read that arrives at ``now =
eof_time + RELEASE_LATENCY + 2`` or later. A clear takes effect at the end of
the core cycle in which it arrives, after the events of that cycle, so an
event counted in the same cycle is cleared with the others. A read arriving
in that cycle does not include the event either, so no read ever shows it.

The offsets and the window are kept in pclk registers, which read back
what was written, and a copy is loaded into the core through the handshake.
The core uses its copy. After every core reset and every pclk reset the
pclk side loads all five values again, before ``core_ready`` rises. An
offset above ``OFFSET_MAX`` (18 at a lane buffer depth of 16) is accepted,
but words can then overflow the lane buffer and are counted as drops.

The offset is added to each word as it leaves the lane buffer, so a new
value applies from some word of the traffic in flight. To keep the records
in order, write ``LANE_OFFSETn`` only while lane n is disabled in
``CONTROL``, and enable the lane again no earlier than the old offset plus
16 core cycles after the disable. An offset written while the lane carries
frames is taken, but a lowered offset can send that lane's next records out
of order, and the frame in progress gets a wrong ``sof_delta``.

Resets
------

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain. ``test_mode`` holds every synchronized reset
inactive. A domain's own reset clears its registers asynchronously. Where a
unit spans two domains (a lane buffer, the register handshake), each side
also clears itself synchronously for as long as it sees the other side's
reset through a synchronizer, so no register is cleared by a foreign reset
edge. The request and response registers of the handshake, which the other
side loads, have no reset, so that no reset edge changes them while they are
loaded (specification, section Registers and handshake).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_rclkN_n``
     - Lane N's input registers and buffer write side clear. The core side of
       that lane buffer clears once it sees the reset. A frame in progress on
       that lane ends as truncated. Other lanes carry on. A lane reset alone
       is not a buffer overflow, so ``LANE_DROPSn`` does not count it. The
       lane takes words from the fourth rising edge of ``rclkN`` after
       ``rst_rclkN_n`` rises (the fifth when the release meets the first
       edge's setup window). Earlier words are lost.
   * - ``rst_core_n``
     - Everything in core_clk clears: time counter (restarts at 0), lane
       buffer read sides, parsers, merger, record queue, counters, core
       copies of offsets and window. Both context engines and the correlator
       sweep every entry invalid (512 cycles). Lane buffers are held empty
       and arriving words are discarded and counted until the sweeps are
       done and the pclk side has loaded the configuration again. Words
       captured before a lane's write side sees the core out of reset (two
       or three ``rclkN`` edges after the core's synchronized reset is
       released) are discarded and not counted in ``LANE_DROPSn``.
       ``trace_tvalid`` is low during reset.
   * - ``rst_pclk_n``
     - APB registers return to their reset values and an access in progress
       is abandoned. Lane enables go to 0, so lanes stop being accepted at
       the next word and a frame in progress is cut. The core's copies of
       the offsets and window keep their old values until the reload
       writes the reset values into them (see below). Counters keep
       counting.

A pclk reset alone reaches the core through a synchronizer, 2 or 3 core
cycles after ``rst_pclk_n`` is asserted. From the next cycle on the core
holds every lane disabled and ``core_ready`` low, whatever ``CONTROL`` says,
until it accepts the WINDOW transfer of the reload that follows the reset.
The reload sends ``LANE_OFFSET0`` to ``3`` and then ``WINDOW``, one
handshake transfer each, and starts at the sixth rising edge of ``pclk``
after the reset ends. It ends about 48 core cycles after ``rst_pclk_n``
rises at the nominal clocks. In the next core cycle the lane enables written to ``CONTROL`` after
the reset take effect and ``core_ready`` rises, both at once, so every lane
starts with its reset offset. STATUS ``core_ready`` reads 0 from the reset
until 2 or 3 pclk cycles after the reload has ended, for a reset held low
for at least one pclk cycle. Words that arrive on a lane before its enable
takes effect are discarded as on a disabled lane and are not counted in
``LANE_DROPSn``. A frame whose SOF was discarded gives no record, and the
lane starts at the next SOF.

APB accesses and resets:

- An access to a *core* register while the core is in reset, or before
  ``core_ready`` after a core reset, completes with ``apb_pslverr`` and
  writes nothing.
- An access to a *core* register during the reload after a pclk reset
  waits (``apb_pready`` low) until the reload has ended, and then
  completes as usual.
- An access to a *core* register that a core reset cuts completes with
  ``apb_pslverr``, and a write so cut has no effect after the reset. An
  access that the core served just before the reset can still complete
  without ``apb_pslverr``, and a write so completed stays in effect.
- A write to a *core* register that a pclk reset abandons may or may not
  take effect in the core, as a whole: a ``COUNTER_CLEAR`` for good, an
  offset or the window until the reload writes the reset values.
- *pclk* registers are always accessible while ``rst_pclk_n`` is high.
- The first access after any reset ends behaves as any other access, also
  when its setup phase falls in the first pclk cycle after ``rst_pclk_n``
  rises, while the synchronized reset is still releasing. Such an access
  waits (``apb_pready`` low) until the register block is out of reset.

Contention
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Two parsers and a peer write on one context index
     - Served one a cycle in a fixed rotation (parser of the even lane, of
       the odd lane, the peer write and unlink port). Each sees every earlier
       update to that index, so the outcome is that of the same accesses in
       grant order. Which one goes first is free.
   * - Correlator commits (stores, lookups, scrub frees) on one bucket
     - Served in grant order, one a cycle, each seeing every earlier one,
       also when their bucket reads overlapped. A lookup granted after the
       store can pair with it. Order between lanes is free.
   * - Two records with equal ``eof_time``
     - The lower lane leaves first.
   * - Descriptor queue or record queue full
     - The new record is dropped and counted, and the first record sent
       after it in (``eof_time``, lane) order has ``loss`` set.
   * - APB access during or just after a core reset
     - See Resets.
   * - Stored commands with the same bucket
     - Each takes an entry of its own while the bucket has one that is not
       live. A store into a bucket of four live entries replaces the oldest
       (lower slot on equal age), ``OVERWRITES`` counts it and the new entry
       is marked ambiguous (specification, section Correlator).
   * - Two live commands that match one copy
     - The copy pairs with the older one and its record has ``ambiguous``
       set, so identical commands from one side pair with their copies in
       EOF order when the copies arrive in that order, and every such pair
       is flagged.
