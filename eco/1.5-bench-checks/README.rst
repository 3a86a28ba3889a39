Release 1.5: reset_lane cut frames and the second context result slot
=====================================================================

Release 1.5 changes the bench alone. The RTL and the layout are release
1.4's, so this folder holds no RTL patch and no script, and make copies
release 1.4's layout (runs/release_1_5.rst).

Cut frames in the ``reset_lane`` run
------------------------------------

Each step of the run finds its lane at least 200 ns into a frame, waits 3
to 4 ns and then asserts the lane reset. Where the frame's EOF was
captured in that wait, release 1.4's bench closed the frame as clean,
while its EOF was still in the lane buffer and the core cut the frame 2
cycles after the reset, as the interface requires. Seeds 31, 32, 96 and 97
of 1 to 100 failed so (design review W2).

tb.patch changes ``run_reset_lane`` only:

- At the assertion, every frame of the lane still waiting for its record
  whose EOF came less than offset + ``RELEASE_LATENCY`` + 8 cycles before
  the reset is marked as possibly cut. That is the bound that the step
  already used for the SOF of the frame in progress. The existing
  ``cut_frame`` call gives these frames the reset's window (c + 2 to
  c + 3), so a record of such a frame must be either its clean record,
  checked in full as before, or a truncated record inside that window with
  its ``sof_delta``. A record with the right header at any other time
  fails.
- Marking a frame possibly cut lets it go missing, so a new check at the
  end of each step fails any such frame without a record unless its SOF
  also came within the bound. No tolerance is wider and no check is left
  out.

The lines that changed, and why each keeps its strength:

.. list-table::
   :header-rows: 1

   * - Line
     - Why the check keeps its strength
   * - ``possibly_cut`` and the loop that marks frames
     - A marked frame is matched against the clean record or the cut
       record of the reset's window, nothing else.
   * - ``offered--`` for a marked frame
     - The same count that the step already kept for the frame in
       progress. The record count at the end still balances.
   * - ``no record for ...`` after each step
     - Gives back the failure on a missing record that marking took away,
       for every frame whose SOF had reached the parser.

The second context result slot
------------------------------

A frame parser keeps up to two context results outstanding. The mutant
that writes the first slot's command flag when a frame fills the second
slot survived every release's draw. The slot is never filled by any input
at the ports: a result returns 4 to 6 cycles after its clean EOF, the
lane's next clean EOF comes at least 9 cycles later, and no word reaches a
parser before the context sweeps are done. ``make prove-slot`` proves this
without a depth bound for both context engines (formal/, and
scripts/prove_slot.sh), and the same proof finds a counterexample once the
results come 4 cycles late (formal/result_delay.patch). The mutant cannot
be killed by a bench case, and the unused slot is listed in the design
review as an RTL change for a later release.

tb.patch also adds back-to-back trains to the ``errors`` run: ten
nine-word frames each on lanes 2 and 3, released without gaps when both
offsets drop from 40 to 0 in traffic, four times at different phases. They
bring clean EOFs of one lane 9 cycles apart, the closest the bench comes
to the slot. Every record is checked against the model, except that its
order and ``sof_delta`` are counted rather than checked while the offsets
fall, as in the ``order`` run's offset case.
