Release 1.4: reload hold after a pclk reset
===========================================

In release 1.3 a pclk reset cleared ``CONTROL`` and the pclk copies of the
offsets and window, and the pclk side then loaded the reset values into the
core through the handshake, one transfer at a time. Lane enables written in
the first pclk cycles after the reset crossed on their own synchronizers in
two core cycles, so a lane ran for about 30 cycles with its old offset and
took the reset offset inside a frame. A lane 3 frame then got ``sof_delta``
1023 or left its record out of order, and STATUS ``core_ready`` read 1
during the reload (design review W1).

- rtl.patch: ``regs_core`` gets one flop, ``reload_pending``, set from the
  cycle after the core sees the pclk reset until the reload's WINDOW
  transfer is accepted. While it is set the synchronized lane enables are
  masked and ``core_ready`` is low. ``core_ready`` is registered from the
  flag's next state, so enables and ready return at the same edge and a
  held lane counts no drop. A core reset clears the flag.
- tb.patch: the ``pclk_reload`` cases at the end of the ``reset_pclk`` run
  (lane 3 at offset 13 inside a frame at the reset, ``CONTROL`` written in
  the first pclk cycle after it, traffic on every lane through the reload),
  a model of the hold, and ``sof_delta`` from the offsets in force at SOF
  and EOF with a negative difference read as 1023 (tb/README.rst).
- patch.tcl: a functional ECO on release 1.3's routed database. The flop
  is the only new cell. It goes one site into the nearest run of fill cells
  beside the load term of ``config_loaded``, on the nearest ``core_clk``
  leaf and core reset net. Its next state takes an o21ai, an inverter and a
  nand2 of the spare group beside it. One mux2 of a spare group beside each
  enable synchronizer and one beside the ready flag give 0 while the flag
  is set, their A1 left on the group's tie-low net. The flag reaches the
  enable muxes through the group's buf_4, and lane 3's mux, 1.4 mm further
  south, through a second spare buf_4. No cell of release 1.3 moves or
  changes. Only the touched nets are routed again, with antenna cures made
  of metal alone.

The flop stays out of the scan chains. Joining one would cut a chain of
release 1.1 and lengthen it by one, which changes the chain lengths that the
scan shift check and the hand-off take from release 1.1's placement. Its
state is observed through ``core_ready`` and the lane enables.

The run record is runs/release_1_4.rst and the configuration
signoff/xcor-1.4.toml.
