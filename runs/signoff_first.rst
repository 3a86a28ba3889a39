First full sign-off run
=======================

We ran the whole sign-off command once on the first routed layout, to find
every open item at once. The layout was built from the RTL at commit
``abefa0a`` (before the fixes of commit ``17e0f53``) with the floorplan of
run P9 (runs/route_overflow.rst), the back end of commit ``88b7194`` as it
stood then, and the kit's own LEFs. The sign-off configuration listed no
crossings yet. The run took 47 minutes on 10 cores, 39 of them in the DRC
deck.

Result
------

22 checks passed, 8 failed. DRC and LVS passed on the merged GDS, with the
SRAMs as the kit's black boxes. Timing passed in both modes at both
corners.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       40 of 40 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2813 s
   FAIL  antenna      0 of 1 items passed
           fail nets: 33 nets break an antenna rule: lane0_data[14] on met4
           at hold11684/A (ratio 3039.75, at most 2773.88) ...
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 64 ports meet logic with no buffer or pad
           between: apb_paddr[10], apb_paddr[11], apb_paddr[2] ...
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   figures: setup_slack_ns=1.2856 hold_slack_ns=0.11449 power_mw=154.06
            die_area_um2=7.0849e+06 synth_cells=35998

Causes and fixes
----------------

- *rtl, gatesim*: the layout predated the RTL fixes, and gatesim ran the
  updated bench on the old netlist. Both need a layout of the current RTL.
- *structure*: APB byte-address bits 1:0 and the unused upper write-data
  bits are read by nothing, as the interface specifies. They are now listed
  under ``[[allow]]`` with that reason.
- *crossings*: no ``[[crossing]]`` entries yet. The run's drafts gave the
  schemes, and the configuration now names every crossing: port resets,
  reset states seen across domains, the three Gray buses of each lane, the
  single-bit synchronizers, and the qualified APB request, response and
  lane buffer words.
- *antenna*: sign-off reads the sky130hd platform's technology and merged
  cell LEF, whose antenna rules flag 33 long input nets that the kit's LEF
  let pass in the flow's own check. The flow now reads the same LEFs, and
  its antenna repair found and fixed them in the next layout (0 violations
  in the router's check).
- *electrical*: the APB inputs and outputs met logic directly. The placement
  stage now buffers every switching port.
- *mutants*: seven survivors over all modules, among them EOF forms the bench
  never sent (second byte ``8A``, EOFni), a run too short to carry the time
  counter past 16 bits, the skid buffer's second entry at late times, and
  engine B's forwarding. The bench is being extended with those cases.
- *record*: runs/signoff.csv did not exist yet. It is written by the next
  full run with ``--record``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - This run
     - Next layout (flow only)
   * - Antenna nets, sign-off's rules
     - 33
     - 0 in the flow's check, with the same LEFs
   * - Ports without buffer
     - 64
     - 0 expected, from buffer_ports
   * - Worst setup slack at ss (ns)
     - +1.286
     - see runs/README.rst
   * - Worst hold slack at ff (ns)
     - +0.114
     - see runs/README.rst
