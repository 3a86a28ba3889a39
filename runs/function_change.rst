Identical commands in flight
============================

Review case S1 stood open after the RTL freeze: two identical commands from
one side in flight shared one pending entry, so the second store overwrote
the first and the first copy paired with the second command. It is a
functional miss, and the reason for an RTL change after the freeze.

Change
------

- The pending-command table became 64 buckets of four entries in the same
  two 256x32 macros (specification, Correlator). A probe reads the bucket
  once FCP_DL is in, and a commit decides and writes once the frame is
  clean and its context result is known, so a command copy still reaches the
  port 9 cycles after its EOF without contention.
- A fresh review of the changed specification worked thirteen cases through
  it (doc/design_review.rst, cases T1 to T13). It found three medium faults:
  wrong pairs of identical commands went unflagged, the ambiguous flag of a
  full bucket marked the wrong pair, and expired entries counted as live at
  large windows. The live rule (-32 <= d <= window), one ambiguous rule and a
  match on origin as well as signature followed.
- The reference model and the bench took the bucketed table: the INQUIRY
  case of the review (each copy pairs with its own command, both flagged
  ambiguous), a bucket overflow, two different commands on one bucket, and a
  lookup 1 to 9 cycles after a store into another bucket.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (17e0f53)
     - After (b292eb2)
   * - Cells after synthesis
     - 36,443
     - 39,023
   * - Copy to record without contention, cycles
     - 9
     - 9
   * - Bench runs
     - 12 of 12
     - 12 of 12
   * - New correlation cases on the old RTL
     - all three fail
     - pass
   * - Mutants caught (sign-off's draw)
     - 28 of 30
     - 29 of 30

The bench on the old RTL (30b273d) showed the miss: the first copy paired
with the wrong entry, the second did not pair, and the links were crossed.

Open
----

- Under load the copy's record waits for the probe port: the workload run saw
  15 cycles from release to record. The requirement counts the latency
  without contention, which stays at 9.
- One mutant survives sign-off's draw (frame_parser.sv line 338), which
  needs two context results waiting on one parser and is unreachable by
  specified traffic (tb/README.rst). Two correlator mutants first survived,
  because sign-off mutates one unrolled compare of the netlist; the bench
  cases "lookups beside a write" and "stores in consecutive cycles" kill
  them.
- The outline stays as frozen; utilization is in runs/README.rst.
