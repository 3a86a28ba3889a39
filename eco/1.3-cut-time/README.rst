Release 1.3: cut record time
============================

In release 1.2 a frame cut by a lane reset carried the corrected time of
its last word. When ``rclkN`` stopped inside a frame well before
``rst_rclkN_n`` was asserted, that time could be far older than the
records that other lanes had sent meanwhile, and the cut record left out
of order (design review O4).

- rtl.patch: each frame parser keeps the core time of the previous cycle
  (``last_time <= now``) and a cut frame ends at it. The cut time is never
  earlier than a record already sent, so the record keeps its place in the
  order for any length of stop.
- tb.patch: the clock-stop cases and the cut-time windows of the other cut
  cases (tb/README.rst).
- patch.tcl: a metal-only ECO on release 1.2's routed database. No cell is
  added, removed, resized or moved. Each of the 128 ``last_time`` D pins
  joins the nearest net that carries its ``now`` bit (the timebase
  register's output or a net behind its buffers and inverter pairs), and
  the 32 DE pins of each parser go to the free HI pin of a spare group's
  tie cell. Only the nets whose connections changed are routed again, and
  the nets left without a load are removed. A ``now`` net whose extracted
  slew at ss comes within 5% of the 1.5 ns limit gets a spare buf_4 as a
  repeater.

The run record is runs/release_1_3.rst and the configuration
signoff/xcor-1.3.toml.
