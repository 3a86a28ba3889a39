# REGISTERS WITHOUT SCAN
# Instance pattern, first release, reason. Read by scripts/check_floorplan.tcl.
set scan_exceptions {
  {u_regs.u_core.reload_pending$_DFF_PP0_} 1.4 {
    Added by release 1.4's metal-only ECO as a plain dfrtp_1. Joining a
    chain would cut a release 1.1 chain and change its length. test_mode
    holds its core reset off, so in shift and capture it keeps its core_clk
    leaf and loads its functional next state every cycle:
    pclk_in_reset, or itself while the reload's WINDOW transfer is not
    accepted. Both are scan flops or logic of scan flops, so its value at
    capture follows the pattern shifted in, but a single-capture stuck-at
    pattern set treats it as unknown. That leaves untested the flop's own
    pins, the two buf_4 on its output, the select and output pins of the
    four lane enable masks (lanes 0 to 3) and the hold term of its
    next-state o21ai. core_ready's mask takes the next state, not the flop,
    and stays testable. The check prints the count as an estimate from the
    layout's netlist. A pattern set with one extra capture cycle controls
    the flop and would reach these faults.
  }
}
