Hold ECO timer against sign-off
===============================

Release 1.2's hold ECO aimed at 9 ps because its timer read the hold of the tl_tx_data inputs about 3 ps
better than sign-off on the same parasitics. We timed those ends in OpenROAD both ways on the final layout of
the release 1.2 fresh-clone build at 37580eb, with the SPEF of that build's sign-off run: once as the ECO did
(the flow's SDC frozen after the clock tree, both corners in one session, propagated clocks), and once as
sign-off does (the constraints sourced on the extracted layout, one corner per session). The second way gave
sign-off's own hold figures again at every end, within 0.001 ps.

Cause
-----

Every term of the paths matched except the start of the data path. The stream inputs' budgets count from the
mean clock arrival, which the constraints express as a reference pin: the register nearest the mean. The
frozen SDC names the pin that was picked once after the tree, on the flow's estimates and for both corners.
Sign-off picks the pin again at each corner on its own extraction, and so uses a different register at FF
and at SS. On the extracted layout the frozen pin's early arrival was later than sign-off's at both corners,
so the ECO saw the data arrive later and read hold better by 2.3 ps (FF) and 0.9 ps (SS). Capture latency,
uncertainty (8 ps), reconvergence pessimism (0), library hold time and derates were equal in both.

.. list-table:: Worst tl_tx_data hold end at each corner (ps)
   :header-rows: 1

   * - Term
     - FF, ECO
     - FF, sign-off
     - SS, ECO
     - SS, sign-off
   * - End
     - tl_tx_data[63] to u_fc_credit.g_fifo[2].fifo_data_q[63]
     - same
     - tl_tx_data[1] to u_fc_credit.g_fifo[0].fifo_data_q[1]
     - same
   * - Reference pin
     - u_rx_frame.wq_odd_entry_q[14]
     - u_rx_frame.g_entry[46].odd_q[12]
     - u_rx_frame.wq_odd_entry_q[14]
     - u_tx_frame.buffer_q[3][18]
   * - Reference arrival (early)
     - 148.04
     - 145.72
     - 235.04
     - 234.09
   * - Capture clock arrival
     - 160.38
     - 160.38
     - 257.40
     - 257.40
   * - Hold slack
     - 10.16
     - 7.84
     - 18.44
     - 17.49

All 216 tl_tx_data ends moved by the same 2.32 ps (FF) and 0.95 ps (SS). One mode holds one pin for both
corners, and at_mean_arrival's pick for both corners at once (u_bond.bond_data[37]) read 1.0 ps (FF) and
4.0 ps (SS) worse than sign-off.

Fix
---

flow/hold_eco.tcl now gives each corner a scene with a mode of its own and reads into it the constraints that
sign-off's slack run wrote for that mode and corner (timing/MODE/CORNER/effective.sdc, in ns), beside that
run's SPEF. HOLD_ECO_MARGIN goes back to 3 ps.

The script itself, run in OpenROAD on the same layout and files with the routing steps stubbed out, read the
same hold slack as sign-off at all 375 (FF) and 400 (SS) input ends, within 0.01 ps, and found no end to
repair at 3 ps. In its shift pass, only scan_in ends were left for hold at both corners. In a scratch session
set up the same way, a repair at 9 ps found the 20 ends that sign-off reads under 9 ps at FF and lifted them.

Left open
---------

- The libraries of the two corners have different XOR and XNOR arcs. Linked to the slow ones, the fast corner
  reads up to 5.8 ps more hold slack than sign-off on 19 ends through such cells, all with over 60 ps.
- In shift mode, the stock Liberty's clock gates leave about 26,700 hold ends untimed in the ECO, which
  sign-off times with its own copy of the libraries.
- The ECO runs in the router, whose reading of these scenes was not checked here, and a whole layout run at
  3 ps has not been made yet.
