Silistra-DLL integration notes
==============================

Silistra-DLL is a hardened ASAP7 block of 318.60 x 82.89 um on the upstream port of the dock bridge. The
two-lane PHY lies to its south, and the PCIe transaction layer and the router lie to its north. The block
bonds the two recovered-clock lanes into one 64-bit stream on core_clk, runs the tunneled data-link layer on
it and stripes the transmit stream back onto the lanes. It is laid out flat, with six fakeram_256x64 SRAMs
in one row along the south edge and signal routing on M2 to M7. The ports, registers and link formats are
given in the interface notes and the specification, and these notes add what the chip team needs to place,
time and connect the block.

Every layout figure below comes from route 03, the final layout, and from its sign-off run and hand-off
(record in runs/route-03.rst). Figures that rest on the SRAM's typical-only timing view or on its
behavioural model are marked as estimates.

Views
-----

We build the views from a clean checkout in two steps:

::

    make signoff
    make handoff

``make signoff`` synthesizes the RTL, builds the layout through to the GDS under build/, runs the whole
sign-off command on it and then the project's own checks (clock insertion and skew, Gray buses, SLVT share,
four-state reset and scan shift). Synthesis and every flow stage run on the thread count that the Makefile
pins, since the results repeat exactly only at a fixed count. ``make handoff`` then takes that layout and
that sign-off run and writes the views into build/handoff. ``FLOW_WORK`` and ``SIGNOFF_OUT`` can name
another layout and run. The place-and-route tool writes the abstract, the LVS netlist and the timing
models, and the tools and their versions are listed in the Tools notes (section Steps).

The target reads every view back with the open tool that an integrator would use, and a failed read, a
missing file or an empty view fails it. It runs the ppm runs last, on the RTL and on the shipped netlist,
and writes the manifest after everything else.

.. list-table::
   :header-rows: 1

   * - View
     - File in build/handoff
     - Contents
   * - Layout
     - ``gds/silistra_dll.gds``
     - the routed block merged with the kit's cell layouts. The SRAM cells are empty, because the kit has
       no layout for fakeram_256x64.
   * - Abstract
     - ``lef/silistra_dll.lef``
     - outline, the 486 signal pins as placed, VDD and VSS on M8 and M9, and every routing layer blocked
       over the whole block, pins excepted
   * - Timing models
     - ``lib/silistra_dll_{SS,TT,FF}.lib``
     - func mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), from the routed design and
       its parasitics, in ps and fF, one set for both grades where their arcs agree within 0.5 ps
       (``lib/silistra_dll_{standard,fast}_{SS,TT,FF}.lib`` where they do not)
   * - Netlist
     - ``netlist/silistra_dll.v``
     - the final netlist, logic cells only
   * - LVS netlist
     - ``netlist/silistra_dll_lvs.v``
     - the same with taps, fillers and decaps, and the supply pins of every cell
   * - Parasitics
     - ``spef/silistra_dll_{SS,TT,FF}.spef``
     - sign-off's extraction at each corner. The kit has one set of extraction rules, so the three files
       hold the same parasitics.
   * - Constraints
     - ``sdc/silistra_dll_{standard,fast}_{func,scan}_{SS,TT,FF}.sdc``
     - each grade and mode at each corner as sign-off reads it, with the grade's periods fixed
   * - Gray buses
     - ``timing/gray_buses_{SS,FF}.txt``
     - datapath delay of every Gray pointer bit of both lanes, and each bus's spread
   * - Model check
     - ``timing/port_arcs.txt``
     - a few port times of each timing model against flat timing of the routed netlist, for each grade
   * - Read-back
     - ``readback/``
     - what the open tools read from each view, each grade's worst slack against its sign-off run and the
       comparison of the grades' timing models
   * - ppm runs
     - ``ppm/{standard,fast}/``
     - logs and a summary of ppm_plus, ppm_minus and skew_beyond on the RTL and on the netlist at each
       grade's period
   * - Manifest
     - ``MANIFEST.txt``
     - the commit, the layout and the sign-off run, and each file's size and SHA-256
   * - Notes
     - ``README.rst``
     - the hand-off notes

The sign-off state of the views:

.. list-table:: Sign-off of route 03
   :header-rows: 1

   * - Figure
     - Route 03
     - Limit
   * - verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS
   * - setup slack, func, SS
     - +29.7 ps
     - 0
   * - setup slack, scan, SS
     - +163.7 ps
     - 0
   * - hold slack, both modes, FF
     - +4.0 ps
     - 0
   * - hand-off commit
     - the release commit, runs/release-1.0.rst
     -

Slack on paths through the SRAMs rests on the typical-only view and is an estimate.

Timing model
^^^^^^^^^^^^

The models cover func mode only. Scan shift is timed flat, from the netlist, the SPEF and the scan SDC.
The top must take four points into account when it times the block through a model.

- The delay arcs carry no on-chip variation, so the top applies its own derates to the model as to any
  cell. The setup and hold arcs already include the block's 5% derates.
- The models were written without the input drivers of the SDC, so the top's own drivers are timed
  against the model's pin capacitances.
- Path exceptions with ``-to`` or ``-through`` are left out of the models. The reset ports therefore get
  setup and hold arcs to every clock. The top must bound each reset port at 640 ps and cut its hold check,
  as the block's SDC does.
- The SRAM has a typical view only, derated by 10% at every corner, so every arc through it is an estimate.

The hand-off compares the models with flat timing of the routed netlist at each corner, on the setup and
hold times of a few inputs and the arrival times of a few outputs (timing/port_arcs.txt). For release 1.0
the models came within 0.7 ps of flat timing at every compared port, with the SDC's derates applied to the
model as the top will apply its own, except the setup time of ``tl_tx_data[0]``, which the models give
7.4 ps (SS), 5.1 ps (TT) and 4.1 ps (FF) earlier than flat timing, on the safe side. Without derates on the
model, the output arrivals came out about 24 ps off at SS on the route-02 layout.

Constraints
^^^^^^^^^^^

The project's SDC files set the stream and bus budgets against the mean clock arrival of the built tree,
through a procedure of the sign-off tools. The hand-off SDC files were written after that procedure ran,
so each budget refers to the clock pin of the register nearest the mean arrival at that corner
(``-reference_pin``) and needs nothing else. Each file also sets propagated clocks, the input drivers and the
output loads.

Pins
----

Every signal pin is a stub on the die edge, centred on a routing track of the 48 nm grid. North and south
pins are vertical M5 stubs of 0.024 x 0.192 um, and east and west pins horizontal M4 stubs of 0.192 x
0.024 um. Positions are pin centres from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pitch
     - Ports in order
     - Span
   * - south
     - M5
     - 0.336 um
     - lane 0 group inside the west end, lane 1 group inside the east end, 74 pins each in the PHY's order
     - x 4.140 to 28.668 (lane 0), 289.932 to 314.460 (lane 1)
   * - north
     - M5
     - 0.960 um
     - west to east: ``rtr_*`` (71), ``tl_rx_*`` (70), core_rst_n, core_clk, ``tl_tx_*`` (73)
     - x 21.084 to 230.364, core_clk at 159.324
   * - east
     - M4
     - 0.816 um
     - south to north: hresetn, hsel, htrans, hwrite, hsize, hready, haddr, hwdata, hrdata, hreadyout,
       hresp, with hclk between hwdata[21] and hwdata[22]
     - y 5.964 to 76.956, hclk at 41.052
   * - west
     - M4
     - 0.960 um
     - south to north: scan_in[n] beside scan_out[n] for chains 0 to 15, with scan_en and test_mode between
       chains 7 and 8
     - y 25.596 to 57.276

Inside each lane group the PHY's order runs from west to east: ``txN_data[0..31]``, ``txN_ctrl[0..3]``,
``rx_rstN_n``, ``rxN_data[0..15]``, ``rx_clkN``, ``rxN_data[16..31]``, ``rxN_ctrl[0..3]``. rx_clk0 is at
x 21.948 and rx_clk1 at x 307.740. The lane pins are on the tightest pitch of the block (seven tracks),
because each group must stay inside its lane end and clear of the SRAM row.

On the north edge each bus runs from bit 0 in the west, with its control bits ahead of the data:
``rtr_valid``, ``rtr_sop``, ``rtr_eop``, ``rtr_next``, ``rtr_dwen[0..1]``, ``rtr_data[0..63]`` and
``rtr_ready``, then the same order for ``tl_rx_*`` with ``tl_rx_ready`` last. East of core_clk come
``tl_tx_ready``, ``tl_tx_credit_p``, ``tl_tx_credit_np``, ``tl_tx_credit_cpl``, ``tl_tx_valid``,
``tl_tx_sop``, ``tl_tx_eop``, ``tl_tx_dwen[0..1]`` and ``tl_tx_data[0..63]``. One pin position is left
empty between the router group and ``tl_rx_*``, between ``tl_rx_*`` and core_rst_n, and between core_clk
and ``tl_tx_*``.

Clocks
------

The block has four clocks, all asynchronous to each other, and each enters at its own pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional period
     - Scan shift period
     - Tree
   * - core_clk
     - north edge, centre
     - 0.8 ns
     - 10 ns
     - trunk on M6 and M7 to both lane ends and every SRAM pair, leaves below its taps
   * - rx_clk0, rx_clk1
     - south edge, inside each lane group
     - 0.79976 ns (+300 ppm) to 0.80024 ns (-300 ppm)
     - 10 ns
     - inside its lane end only
   * - hclk
     - east edge
     - 2.5 ns
     - 10 ns
     - inside the east end only

The recovered clocks are timed at their fast end. The lane-end registers of core_clk (the 72 transmit output
registers) hang on taps that are kept at least 25 ps ahead of the latest column tap, so that the lane outputs
take the early side of the skew window.

The table gives the insertion of each tree in func mode, from the pin to the register clock pins, with the
5% derates, and the skew over every sink, SRAM clock pins included. The mean arrival is the reference of
the stream and bus budgets below. The lane-end column is the latest arrival at the transmit output
registers for core_clk and at the lane input registers for each recovered clock.

.. list-table:: Clock insertion in route 03, func mode, ps
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, earliest to latest
     - Skew
     - Lane ends, latest
     - Mean arrival
   * - core_clk
     - SS
     - 209.7 to 296.2
     - 53.8
     - 254.7
     - 266.7
   * - core_clk
     - FF
     - 128.6 to 181.1
     - 33.7
     - 155.5
     - 163.8
   * - rx_clk0
     - SS
     - 110.7 to 144.3
     - 10.8
     - 137.9
     - 129.1
   * - rx_clk0
     - FF
     - 64.1 to 85.6
     - 9.8
     - 77.3
     - 76.3
   * - rx_clk1
     - SS
     - 114.1 to 162.5
     - 24.5
     - 141.4
     - 138.6
   * - rx_clk1
     - FF
     - 62.4 to 98.1
     - 24.3
     - 75.6
     - 81.6
   * - hclk
     - SS
     - 54.0 to 65.7
     - 1.4
     - none
     - 61.3
   * - hclk
     - FF
     - 30.3 to 36.6
     - 1.3
     - none
     - 34.9

The limits are 80 ps of skew and 350 ps of insertion for every clock. Our own check also holds the
core_clk lane ends to 280 ps, which the lane output budget needs. When balancing the parent tree we take
the block's core_clk pin as a sink whose own insertion is the mean arrival above. The registers of the
transaction layer and of the router must be clocked at that arrival, since the 280 ps budgets of the north
streams count from it. The same holds for hclk and the registers of the AHB-Lite master.

The lane budgets count from the clocks at the block's pins instead. The PHY's transmit FIFO samples the
lane outputs on core_clk with 320 ps of output delay and no hold requirement, both counted from the block's
core_clk pin. Any lag of the FIFO's clock behind that pin therefore comes off the hold margin at the FIFO.
The PHY must present each lane's words 60 ps to 360 ps after the rising edge of rx_clkN, both measured at
the block's pins, so the clock and data wires of a lane must be matched to that window.

Port budgets
------------

The block is signed off at SS, TT and FF with 5% OCV on cells and wires and 10% on the SRAM. The setup
uncertainty is 3% of each period (24 ps at 0.8 ns and 75 ps at 2.5 ns, 300 ps in scan shift), and the hold
uncertainty is 8 ps. Every input is driven by BUFx4_ASAP7_75t_R and every output carries 5 fF. The top
must meet the same budgets from its side.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock and reference
     - Input delay, min / max
     - Output delay, min / max
     - Assumes
   * - ``rx0_data``, ``rx0_ctrl``
     - rx_clk0 at the pin
     - 60 / 360 ps
     -
     - words valid 60 ps to 360 ps after rx_clk0 at the pin, input registers at the pins
   * - ``rx1_data``, ``rx1_ctrl``
     - rx_clk1 at the pin
     - 60 / 360 ps
     -
     - as lane 0
   * - ``tx0_*``, ``tx1_*``
     - core_clk at the pin
     -
     - 0 / 320 ps
     - the PHY's transmit FIFO samples on core_clk at the block's pin. The block covers its lane-end
       insertion, clock-to-Q, port buffer and wire within 456 ps.
   * - ``tl_*``, ``rtr_*``
     - core_clk, mean arrival
     - 0 / 280 ps
     - 0 / 280 ps
     - the outside registers see core_clk at the block's mean arrival. The block's side has the other
       496 ps, with its first and last registers planned within 30 um of their pins.
   * - AHB-Lite inputs and outputs
     - hclk, mean arrival
     - 0 / 1,250 ps
     - 0 / 1,250 ps
     - the bus master's registers see hclk at the block's mean arrival
   * - ``scan_in[n]``, ``scan_out[n]``
     - the chain's clock, mean arrival
     - 0 / 25% of the period
     - 0 / 25% of the period
     - chains 0 to 12 on core_clk (200 ps), 13 on rx_clk0, 14 on rx_clk1, 15 on hclk (625 ps)
   * - scan_en, test_mode
     - every clock, mean arrival
     - 0 / 25% of each period
     -
     - held at 0 in functional mode
   * - core_rst_n, rx_rst0_n, rx_rst1_n, hresetn
     - none
     - at most 640 ps to the reset synchronizers, no hold check
     -
     - asynchronous assertion, release synchronized inside the block

In scan shift every port of a chain's domain, the functional ports included, has 0 and 2.5 ns of input and
output delay from the mean arrival of its clock, 25% of the 10 ns period. scan_en and test_mode have the
same budget against every clock.

The outside share of 280 ps on the north streams is meant for the wire and the first or last register on
the transaction-layer side. Hold on the lane inputs was repaired against the 60 ps minimum with buffers
ahead of the input registers, so that minimum must hold at the pins at every corner.

Resets
------

Each reset port is active low and asynchronous. A reset_sync beside the pin takes it into its domain with
two flops that assert asynchronously and release on the clock, followed by two plain flops. A reset
therefore takes effect on the third edge of its clock after the pin falls and ends on the fifth edge after
it rises. No other flop has an asynchronous clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, it
   * - core_rst_n
     - 16 cycles of every clock
     - clears everything on core_clk, both lanes' write sides and both halves of the register handshake.
       The registers return to their reset values, the link layer starts again from sequence number 0 and
       sends InitFC, so the far end must be reset with it. While it lasts ``tl_tx_ready``,
       ``tl_rx_valid`` and ``rtr_valid`` are 0, the lanes send idle words and every bus access ends in
       ERROR.
   * - rx_rst0_n, rx_rst1_n
     - 16 cycles of rx_clkN and 16 of core_clk
     - clears lane N's write side. The core side flushes that lane's read side and deskew buffer, and
       bonding is lost and waits for new markers. The link layer keeps its state, so a TLP lost on the way
       comes back by replay, and an open router frame is removed and counted.
   * - hresetn
     - 16 cycles of hclk and 16 of core_clk
     - clears the bus interface and both halves of the register handshake and aborts a transfer in
       progress. The registers keep their values, and a write that was already handed to the core may or
       may not take effect.

The lengths are in cycles of each clock, so they hold in scan shift as well. In scan modes test_mode holds
every reset_sync output inactive, so the reset ports reach no logic.

Scan test
---------

The block has 16 scan chains that never mix clocks. The flops were replaced by SDFHx1 scan flops after
the floorplan and stitched by location after global placement. The core_clk flops are cut into 13 strips of
equal count from west to east. Synchronizer and reset_sync flops stay out of the chains.

.. list-table:: Scan chains of route 03
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Ports
   * - 0 to 11
     - core_clk
     - 1,169
     - ``scan_in[0..11]``, ``scan_out[0..11]``
   * - 12
     - core_clk
     - 1,170
     - ``scan_in[12]``, ``scan_out[12]``
   * - 13
     - rx_clk0
     - 619
     - ``scan_in[13]``, ``scan_out[13]``
   * - 14
     - rx_clk1
     - 619
     - ``scan_in[14]``, ``scan_out[14]``
   * - 15
     - hclk
     - 64
     - ``scan_in[15]``, ``scan_out[15]``

In scan shift all four clocks run at 100 MHz from their own ports, and scan_en and test_mode are 1. In
functional mode both are 0. Clock gates take scan_en on their test enable, and scan_en reaches its pins
through a buffer tree inside the block. Only the functional and scan shift modes are constrained. The
longest chain needs 1,170 shift cycles, about 11.7 us a pattern at 100 MHz.

The scan flop drives only its inverted output, so every link of a chain inverts. A chain of odd length
(0 to 11, 13 and 14) returns its input inverted, and a chain of even length (12 and 15) returns it true.
Every scan output leaves through a BUFx4 port buffer beside its pin, because the last flop of a chain may
also drive logic. The chains exist only in the routed netlist, and in the RTL each ``scan_out`` is tied
low.

Power and supply
----------------

The power grid has M1 rails and M2 followpins, straps on M5 and M6, and a top mesh on M8 and M9 that carries
the supply pins. M7 is the top signal layer and holds only the straps that join M6 to M8. The SRAMs bring
their supply on M4 stripes, on which the M5 straps land.

.. list-table:: Supply pins
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Stripes per net
   * - M9
     - vertical, across the core height
     - 1.6 um
     - 20 um, VSS 3.2 um west of VDD
     - 16
   * - M8
     - horizontal, across the core width
     - 1.6 um
     - 12 um, VSS 3.2 um south of VDD
     - 7

The drop analysis of sign-off feeds each net at its 16 M9 stripes as ideal supplies. The chip grid must
therefore land on every M9 stripe of both nets for the drop below to hold. The limit of 3% per rail is the
block's own share, from its supply pins down, and the drop in the chip grid adds to it.

.. list-table:: Power and static drop of route 03 (estimates)
   :header-rows: 1

   * - Figure
     - Route 03
     - Limit
   * - power on the sustained workload, func mode, TT
     - 79.5 mW
     - none
   * - of which the SRAMs
     - 51.0 mW
     -
   * - static drop, VDD
     - 2.22%
     - 3%
   * - static drop, VSS
     - 1.97%
     - 3%

Both the power and the drop count 5 mW for each SRAM on top of its typical-only Liberty view, so they are
estimates. The workload's activity comes from a simulation without cell delays, so glitch power is left
out.

Receive rate over a long credit loop
------------------------------------

The receive buffer is 4 KB and we advertise it as 256 credits: posted 12 headers and 192 data credits,
non-posted 4 and 4, completions 4 and 40. The posted credits allow 12 TLPs of 256 bytes in flight. Full
rate is one such TLP every 36 core cycles, so the credit loop must be at most 12 x 36 = 432 cycles, or
345.6 ns. The loop runs from the far end sending a TLP to its receiving the UpdateFC that returns that
TLP's credits. Our own share of it is planned at 70 ns to 100 ns.

The replay buffer is sized for an 800 ns round trip through the host's tunnel buffers. A receive credit
loop of that length and a 4 KB buffer can't carry 80 Gb/s. We keep the buffer at the size asked for and
state the bound instead (Design review, case 5).

.. list-table::
   :header-rows: 1

   * - Credit loop
     - Cycles per 256-byte TLP
     - TLP payload
     - Link words
   * - up to 345.6 ns
     - 36
     - 71.1 Gb/s
     - 80 Gb/s
   * - 800 ns
     - 83.3
     - 30.7 Gb/s
     - 34.6 Gb/s

The testbench of every sign-off run measures the receive rate of back-to-back 256-byte writes with the far
end's delay set so that the loop is 800 ns:

.. list-table:: Receive rate in the sign-off run of route 03 (estimate)
   :header-rows: 1

   * - Figure
     - Route 03
     - Specification
   * - credit loop (bench_rx_credit_loop_ns)
     - 800 ns
     - 800 ns
   * - TLP payload rate (bench_rx_rate_800ns_gbps)
     - 31 Gb/s
     - 30.7 Gb/s

The run fails below 85% of the credit bound. The rate rests on the SRAM's behavioural model and is an
estimate. Where the receive direction needs the full rate, the chip team must keep the credit loop at 345.6 ns
or less, and at 314.2 ns or less for a part of release 1.4's fast grade (section "Release 1.4 (two speed
grades)").

Far end and transaction layer
-----------------------------

The block relies on its partners for the following. The link and stream formats are specified in the
interface notes.

The far end of the tunnel must:

- keep the two lanes within 24 words (19.2 ns, or 17.45 ns in release 1.4's fast grade) of each other at the
  block's pins, each within 300 ppm of core_clk,
- send a skip word on each lane at least once in every 1,056 words, since a lane that goes about 3,300
  words without one loses data,
- place skip words anywhere and independently on each lane, but at any point one lane may have sent at most
  two skip words more than the other,
- send marker sets only between frames and at least 64 words apart,
- have no more TLPs in flight than the credits that we advertise,
- send InitFC for all three types, since the block takes no TLP from the transaction layer before they
  have arrived,
- send no TLP with more than 64 payload dwords,
- be reset together with core_rst_n.

Our own transmitter keeps the same rules. While the transaction layer offers each TLP without pauses, it
sends a marker set, with the skip words that belong to it, every 1,024 to 1,056 words, and no other skip
words.

The transaction layer must:

- hold each beat on ``tl_tx_*`` until it is taken, and never withdraw a TLP once its sop beat is offered,
- hold ``tl_tx_valid`` from a TLP's sop beat to its eop beat, because a pause inside a TLP is sent as idle
  dwords inside its frame and delays the next marker set, and with it the skip words that the far end
  receives, by as much,
- offer a TLP only when ``tl_tx_credit_p``, ``tl_tx_credit_np`` or ``tl_tx_credit_cpl`` of its type is 1 in
  the cycle it offers the sop beat, or when it knows that the TLP fits,
- send payloads of at most 64 dwords (256 bytes),
- be reset together with ``core_rst_n``.

A TLP offered without credit waits at the gate and holds ``tl_tx_ready`` low for every TLP behind it, which
can deadlock peer-to-peer reads through the host. A TLP offered on its flag never waits for credit.
``tl_tx_ready`` is also low during a replay, while the replay index is full and while the replay buffer has
no room for a maximum TLP, after at most five more beats from the eop beat of the TLP that fills the index or
the room.

On the receive side ``tl_rx_ready`` and ``rtr_ready`` may be low for any time. While ``tl_rx_ready`` is low
the block returns no credit, and the far end stops when its credit is used up. A router frame that finds
too little room in the 144-dword FIFO is dropped whole and counted, and with ``rtr_ready`` held high no
frame is dropped.

Release 1.1 (ECO 1)
-------------------

Release 1.1 adds the four skip-word counters of the interface notes (SKIP_DROP0 and SKIP_DROP1 at 0x080 and
0x084, SKIP_REPEAT0 and SKIP_REPEAT1 at 0x088 and 0x08C, read clears, saturating at 0xFFFF) for link
bring-up. It is an ECO on the routed layout of release 1.0, so the chip team's floorplan and timing budgets
stand:

- The outline, every pin's shape, layer and order, and the placement of every release cell are unchanged.
  The hand-off compares the new abstract with release 1.0's (readback/lef_against_release_1.0.txt).
- The clock tree is the release's, with 94 new registers on its existing leaf nets. The core_clk skew at SS
  is 57.9 ps where it was 53.8 ps, and the lane-end insertion is unchanged at 254.8 ps.
- The functional SDC gains one bound per lane, on the skip-drop Gray count into its synchronizer (640 ps,
  hold cut), beside the pointers' bounds. Use the SDC of the release 1.1 hand-off.
- The scan chains gain the new flops: the core chains hold 1,175 or 1,176 flops and each lane chain 621.
  Pattern sets written for release 1.0 do not fit release 1.1.
- Software tells the releases apart by reading 0x080, which answers ERROR on release 1.0. The ID register
  is the same in both.

What each count means, and how the resets treat the counters, is in the interface notes under
"Skip-word counters". Drops less repeats over a run follow the lane's frequency offset against core_clk, so
after link-up a lane that is fast shows about one net drop in every 3,300 words at +300 ppm.

Release 1.2 (power and area recovery)
-------------------------------------

Release 1.2 holds the same function, registers, pins and outline as release 1.1 and is built from
synthesis, so its cells and wires are new. For the chip team:

- The outline and every pin's shape, layer and order are release 1.1's. The hand-off compares the
  abstract with release 1.1's pin table (readback/lef_against_release_1.1.txt).
- The timing models are compared arc by arc with release 1.1's at each corner, on the first entry of each
  table (zero input slew, smallest load). Every arc that moved by more than 2 ps is listed in
  readback/liberty_against_release_1.1_CORNER.txt, and the largest moves are below.
- The scan chains keep their ports and counts (1,173 or 1,174 flops on each core chain, 621 on each lane
  chain, 64 on hclk's) but not their order, which now follows the clock tree. Pattern sets written for
  release 1.1 do not fit release 1.2.
- 61 new clock gates take scan_en as their test enable, like the existing ones, so scan shift is unchanged
  for the tester.
- Power on the workload at the typical corner is 75.1 mW against 79.8 mW, an estimate because of the
  SRAM model. The static drop is 2.09% of VDD at that power.
- In scan mode, where the SDC holds scan_en at 1, OpenSTA (OpenROAD 26Q2) passes no rising edge through
  an ICG cell whose test enable is held at 1, so it leaves the 13,299 registers behind clock gates untimed
  in shift mode; the hand-off's flat read-back counts them and checks that each sits behind a gate. The
  sign-off command times them, and shift-mode setup and hold are met at every corner (runs/release-1.2.rst).
  To time shift mode in OpenSTA, read the scan SDC without its ``set_case_analysis 1`` on scan_en: every
  register clock pin then gets its edge, at the cost of timing the functional paths into the flops' D pins
  as well.

The models' arcs moved against release 1.1's because the layout is new. The largest moves, from the
hand-off's comparison at commit 2ee193f (the full list follows):

- Outputs come out earlier: the transaction layer's receive data and the router's stream (tl_rx_data,
  rtr_data, rtr_sop, rtr_next, rtr_dwen) by up to 132 ps at SS, 81 ps at TT and 59 ps at FF, and the
  earliest output times with them. The top's hold checks at the receiving registers need the new models.
- Setup times of the transmit inputs (tl_tx_data, tl_tx_sop, tl_tx_eop) fell by up to 127 ps at SS, and
  their hold times rose by up to 79 ps at SS and 30 ps at FF: the top must hold those inputs longer after
  the edge than it did for release 1.1. Lane 1's inputs (rx1_data) hold up to 51 ps longer at SS and 25 ps
  at FF. These were not traced arc by arc; release 1.2's hold repair pads no input beyond the
  specification's budgets (runs/power-02.rst), which leaves shorter input paths, and sign-off checks
  every input against those budgets.
- The reset inputs' recovery and removal times moved by up to 111 ps (core_rst_n at SS).
- Scan ports moved by up to 123 ps, since the chains were reordered.
- The minimum period of rx_clk1 rose from 593.2 to 659.0 ps at SS and that of rx_clk0 fell from 587.2 to
  538.2 ps; both stay under the lanes' period.

Release 1.3 (spare cells and revision field)
--------------------------------------------

Release 1.3 holds release 1.2's function apart from the ID register, and its pins and outline. It is built
from synthesis, so its cells and wires are new again. For the chip team:

- The outline and every pin's shape, layer and order are release 1.2's. The hand-off compares the abstract
  with release 1.2's pin table (readback/lef_against_release_1.2.txt).
- The timing models are compared arc by arc with release 1.2's at each corner, and every arc that moved by
  more than 2 ps is listed in readback/liberty_against_release_1.2_CORNER.txt and in the section "Liberty
  arcs against release 1.2" below.
- The ID register reads 0x5D111300. Releases 1.0 to 1.2 read 0x5D110001, so software tells them apart by
  the ID alone. The fields are in the interface notes, section "ID register".
- 654 spare cells stand across the die: 29 groups of 22 cells in every region (the plan's section "Spare
  cells and the revision field" lists them) and a tie cell beside each of the 16 revision ties. They have
  every input tied low and no output connected, so they draw leakage only.
- The scan chains keep their ports and counts, and the spare flops are on no chain. The chain order follows
  the new clock tree, so pattern sets written for release 1.2 do not fit release 1.3.
- Power on the workload at the typical corner is 75.0 mW against 75.1 mW, an estimate because of the SRAM
  model. The static drop is 2.36% of VDD and 2.22% of VSS at that power.

The models' arcs moved against release 1.2's because the layout is new. The largest moves, from the
hand-off's comparison (the full list follows):

- The transaction layer's receive outputs come out earlier, by up to 80 ps at SS and 42 ps at FF
  (tl_rx_data, tl_rx_sop, tl_rx_valid), and scan_out by up to 172 ps at SS.
- The setup times of tl_tx_data moved by -72 to +103 ps at SS and their hold times by -44 to +30 ps at
  SS and -15 to +16 ps at FF. The lane inputs hold up to 50 ps longer at SS and 17 ps at FF (rx1_data).
- rx_rst1_n's recovery time rose by 230 ps at SS (222 ps) and its removal time fell by 199 ps: its
  path to the reset synchronizer now runs through a delay cell that hold repair put after the port buffer.
  The reset is asynchronous and its synchronizer takes it, and sign-off bounds the port by its
  set_max_delay.
- The minimum period of rx_clk1 fell from 659.0 to 568.9 ps at SS and that of rx_clk0 rose from 538.2 to
  614.0 ps; both stay under the lanes' period.

Metal-only fixes
^^^^^^^^^^^^^^^^

A fix after tape-out changes metal and vias only: every cell, its place and the fill stay. The recipe is
flow/metal_eco.tcl, whose trial on release 1.3 is runs/metal-trial.rst (``make metal-trial``) and whose
first real use is release 1.3.1 (runs/eco2.rst).

- Pick the group nearest to the logic that the fix changes, in the same fence for a lane or the register
  interface. Every register lies within 34.5 um (x plus y) of a group. A spare's input is taken off the
  group's tie net (``spare_REGION_N_low``) and joined to the fix's net. Constants come from the group's
  spare TIEHI and TIELO.
- A spare flop's clock pin is joined to the ungated leaf net of the register that feeds it, which need not
  be the nearest leaf (the nearest can be a gated clock). SE and SI stay on the tie, so the flop stays off
  the chains and its faults are not covered by scan. The flops have no reset pin: a reset comes through a spare gate on D
  from the domain's synchronized reset.
- Every metal fix writes its number into bits 7:0 of the ID register, 0x01 for the first fix of release 1.3
  (0x5D111301). A bit's net moves from its tie (``u_csr.g_revision[i].u_bit.g_*.u_tie``) to the tie of the
  other value beside it (``spare_revision_i``), on M1 and M2.
- The touched nets alone are routed again. Sign-off's frozen check then compares the changed layout with
  the released one, keeping base layers, pins and outline, and the whole sign-off and hand-off run on the
  changed layout. The chip team gets new metal masks, a new netlist and new timing views, with the abstract
  unchanged.
- A fix that touches a clock-domain crossing adds its crossing entry and bound, as ECO 1 did, and is judged
  by sign-off's crossings check and the Gray report.

Release 1.3.1 (ECO 2, reserved DLLP types)
------------------------------------------

Release 1.3.1 is release 1.3 changed in metal alone: every cell, its place and the fill, the outline and the
pins are release 1.3's. For the chip team:

- Software sees two changes. Error counter 9 (0x064) counts only DLLPs whose CRC fails; a DLLP of a
  reserved type with a good CRC, such as the Data Link Feature DLLP that partners send at each link up, is
  discarded uncounted. The ID register reads 0x5D111301 (metal revision 1 of release 1.3). Releases 1.0 to
  1.3 count reserved types in counter 9 too, so software that reads counter 9 as a Bad DLLP count checks the
  ID first.
- Masks: release 1.3.1 needs new M2, V1, V2, M3, V3 and M4 masks. Every other layer of the GDS, M1, M5 to
  M9 and the base layers included, is release 1.3's (``make mask-list`` at release 1.3.1's commit, which
  compares the two hand-offs' GDS layer by layer on the flattened layout; runs/eco2.rst).
- The abstract is identical to release 1.3's (outline and all 488 pins), and the timing models have the same
  arcs, none of which moved by more than 2 ps at any corner (section "Liberty arcs against release 1.3"
  below). The chip's floorplan and timing need no change.
- The netlist changes in three nets: revision bit 0 on the spare TIEHI ``spare_revision_0``, and input A2
  of ``_57901_`` (the AO32 before ``u_rx_dll.dllp_error``) on the spare TIELO ``spare_bandwest_3_tielo_1``.
  The LVS netlist, SPEF and GDS of the hand-off are new; the scan chains, their order and the patterns of
  release 1.3 are unchanged.
- Power, IR drop and the clock figures are release 1.3's (75.0 mW on the workload, an estimate).

Release 1.4 (two speed grades)
------------------------------

Release 1.4 is a new layout of release 1.3.1's function, sold in two speed grades: a standard grade at
1.25 GHz and a fast grade at 1.375 GHz for PHYs whose lanes run at 44 Gb/s. Both grades are one netlist, one
layout and one GDS, and a part is tested at one clock or the other. The layout is closed at the fast grade
and signed off at both (record "Release 1.4: closure at both grades"). For the chip team:

- The outline, every pin's shape, layer and order, and the SRAM row are release 1.3's, so the abstract is
  the same and the chip's floorplan does not change. The layout is built from synthesis, so the netlist,
  the parasitics and the timing models are new.
- Software sees release 1.3.1's function (error counter 9 counts only DLLPs whose CRC fails) and reads the
  ID 0x5D111400 in both grades, so the ID does not tell the grades apart.
- Only the periods change. The port budgets stay in picoseconds (lane inputs valid 60 ps to 360 ps after
  their clock, lane outputs 320 ps, north streams 280 ps from the mean arrival, AHB-Lite 1.25 ns), and so
  do the 24 ps of setup and 8 ps of hold uncertainty on core_clk and the recovered clocks. The top's side
  of each budget is therefore the same in both grades.
- Erratum: the transmit side can overfill its replay buffer. When TLPs of mixed sizes leave exactly 34 of its
  1,024 words free, a maximum TLP fills it, one more TLP is then taken over the oldest held TLP, and a later
  replay of that TLP sends wrong data with a good LCRC. 256-byte writes alone never meet it. The interface
  notes describe it under "Transmit", and the deep-buffer derivative has the fix.

Picking a grade
^^^^^^^^^^^^^^^

The chip is timed at the grade of the part it is built for:

- Constraints: the hand-off ships one SDC for each grade, mode and corner,
  ``sdc/silistra_dll_GRADE_MODE_CORNER.sdc`` with GRADE ``standard`` or ``fast``. Each has its grade's
  periods written in as numbers and needs no variable. The project's own SDC files, from which they are
  written, take the grade from SPEED_GRADE and time the standard grade where it is not set.
- Timing models: the hand-off writes the models of both grades at SS, TT and FF and compares every table
  entry. A model's arcs do not depend on the clock period, and on the release layout the two grades' models
  agreed within 0.0001 ps at every corner (948 arcs in 2,940 tables, readback/liberty_grades.txt), so one
  set ships, ``lib/silistra_dll_{SS,TT,FF}.lib``, for both grades.
- Netlist, SPEF, LEF and GDS are the same for both grades.
- Sign-off: the configuration ``silistra_dll`` signs off the standard grade and ``silistra_dll_fast`` the
  fast grade, on the same layout files.

.. list-table:: Clocks of release 1.4
   :header-rows: 1

   * - Clock
     - Standard grade
     - Fast grade
     - Scan shift
   * - core_clk
     - 0.8 ns (1.25 GHz)
     - 0.72727 ns (1.375 GHz)
     - 10 ns
   * - rx_clk0, rx_clk1
     - 0.79976 ns (+300 ppm) to 0.80024 ns (-300 ppm)
     - 0.72705 ns (+300 ppm) to 0.72749 ns (-300 ppm)
     - 10 ns
   * - hclk
     - 2.5 ns
     - 2.5 ns
     - 10 ns

What changes between the grades
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The counts in words and cycles are the same in both grades, so the far end's rules under "Far end and
transaction layer" stand as written in words. The figures in nanoseconds follow the period. They are
derived in the specification, section "Sizes and margins", under "Fast grade", and the bench measures them
at each grade's period.

.. list-table:: Figures that differ by grade
   :header-rows: 1

   * - Figure
     - Standard grade
     - Fast grade
   * - lane-to-lane skew tolerated at the block's pins (24 words); the ppm runs pass at this skew
     - 19.2 ns
     - 17.45 ns
   * - acknowledge latency, at most 28 cycles (measured 21 cycles)
     - at most 22.4 ns (16.8 ns)
     - at most 20.4 ns (15.3 ns)
   * - mean spacing of back-to-back 256-byte writes sent at an 800 ns acknowledge round trip (planned;
       measured on the bench)
     - 36 cycles, 28.8 ns (36.07 cycles)
     - 37.3 to 38 cycles, 27.1 to 27.6 ns (37.32 cycles, 27.1 ns)
   * - acknowledge round trip up to which 256-byte writes are sent every 36 cycles
     - 848 ns
     - 771 ns
   * - credit loop that keeps the receive side at full rate (432 core cycles)
     - 345.6 ns
     - 314.2 ns
   * - setup slack at SS, func mode (sign-off)
     - +101.0 ps
     - +28.3 ps
   * - power on the sustained workload at TT (estimate)
     - 75.6 mW, goal 76.5 mW
     - 79.9 mW, goal 84.5 mW
   * - static IR drop of VDD, the block's share, with 5 mW for each SRAM (estimate)
     - 1.84%
     - 2.02%

In the fast grade the replay buffer no longer covers the full transmit rate at the 800 ns round trip that
it was sized for. 256-byte writes still leave faster than in the standard grade, and the host must keep the
round trip within 771 ns for them to leave every 36 cycles. The receive side needs the shorter credit loop
above for its full rate, and over an 800 ns loop it takes 30.7 Gb/s of payload in either grade.

Estimates
^^^^^^^^^

The SRAMs are the kit's abstract fakeram_256x64 with a typical-only timing view and a behavioural model.
Every figure that rests on them is an estimate in both grades: the timing of paths into and out of the
SRAMs, the power (with 5 mW charged for each SRAM, the limit's figure, at both grades), the IR drop, and
the throughput, latency and credit-loop figures that the bench measures on the SRAM model. The fast
grade's SRAMs would draw about 10% more than the 5 mW charged. The plan's estimate with 5.5 mW, scaled from
release 1.3's drop, is 2.6% to 2.7%, under the 3% limit.

Release 1.4.1 (ECO 3, replay buffer exactly full)
-------------------------------------------------

Release 1.4.1 is release 1.4 changed in metal alone, and it supersedes release 1.4 for every part of both
speed grades. Every cell, its place and the fill, the outline and the pins are release 1.4's. For the chip
team:

- The transmit side no longer overfills its replay buffer. Where TLPs of mixed sizes leave exactly 34 words
  free, a maximum TLP fills the buffer and ``tl_tx_ready`` then stays low until an ACK frees room; a NAK or
  a replay timer expiry at exactly full replays every held TLP in order (interface notes, section
  "Transmit"). The fix costs no usable word and no cycle of intake, so the transaction layer's side and
  every throughput figure are release 1.4's. The ID reads 0x5D111401 in both grades.
- Masks: release 1.4.1 needs new M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 masks. Every other layer
  of the GDS, the base layers, V0, M1, V7, M8, V8 and M9 and the pin, label and Vt layers included, is
  release 1.4's (``make mask-list``, which compares the two layouts' GDS layer by layer and judges each
  difference on the flattened layout; runs/eco3.rst).
- The abstract is identical to release 1.4's, outline and all pins (``make handoff`` compares it with
  release 1.4's pin table), and the timing models keep release 1.4's arcs (section "Liberty arcs against
  release 1.4" below). The chip's floorplan and timing need no change.
- The netlist gains 12 spare gates in function (five spare groups of the east lane end, the logic band east
  of the deskew fence and the SRAM row), and revision bit 0 moves to its spare TIEHI. The LVS netlist, SPEF
  and GDS of the hand-off are new; the scan chains, their order and the patterns of release 1.4 are
  unchanged, since no flop changed.
- Power, IR drop, cell area and the clock figures are release 1.4's within rounding (75.57 mW standard and
  79.90 mW fast on the workload, estimates; 9,651.2 um2; 719 hold buffers).
- To take it: order the changed masks for release 1.4's base layers, replace the GDS, netlist, LVS netlist
  and SPEF in the chip's database with the hand-off's, keep the LEF, the Liberty and the SDC, and tell
  software to expect the ID 0x5D111401.

Liberty arcs against release 1.1
--------------------------------

.. include:: liberty-changes-1.2.rst

Liberty arcs against release 1.2
--------------------------------

.. include:: liberty-changes-1.3.rst

Liberty arcs against release 1.3
--------------------------------

.. include:: liberty-changes-1.3.1.rst

Liberty arcs against release 1.3.1
----------------------------------

Release 1.4's layout is new, so most arcs moved: 1,606 of the 1,864 at SS by more than 2 ps, 1,539 at TT
and 1,439 at FF. The largest moves at SS are rx_rst1_n's recovery against rx_clk1 (-165.3 ps), the scan_out
clock-to-output times (-81.6 to +116.3 ps), the tl_tx_data setup times (-109.8 to +72.5 ps), tl_rx_ready's
setup time (-82.0 ps) and core_clk's minimum period (-77.1 ps). They come from synthesis at the fast
grade's period and from the new placement, tree and scan order, not from a change of function or budget.
The pins and the port budgets are release 1.3's.

.. include:: liberty-changes-1.4.rst

Liberty arcs against release 1.4
--------------------------------

.. include:: liberty-changes-1.4.1.rst
