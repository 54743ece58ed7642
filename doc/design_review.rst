Design review
=============

The plan was reviewed against the requirements before the RTL, by readers who had no part in it and worked
concrete cases through it. A second reading of the plan against the requirements added cases 11 to 15, and the
review of ECO 1 (the skip-word counters) added cases 21 to 27. The review of release 1.2's clock gates added
cases 28 to 45. For it, the bench's port traces of the RTL before and after the gates were compared in all
twelve runs (identical from reset on), and each gate's loads were counted in each run. No fault was found. The
review of release 1.3's revision field and spare cells added cases 46 to 51, the review of ECO 2 (release
1.3.1, reserved DLLP types) cases 52 to 57, the review of release 1.4's two speed grades cases 58 to 61,
and the review of the deep-buffer derivative's plan cases 62 to 66.
The table keeps each fault with its failing case, its severity, what the plan now does, and the test or run
that covers it. Test names are the bench's runs (``+test=NAME``), with the check inside the run in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Both lanes at +300 ppm drop skip words at different words. With skip words kept in the deskew buffers,
       bonding pairs lane 0 word n+1 with lane 1 word n until the next marker, and TLPs fail their LCRC in
       bursts.
     - high
     - Each deskew buffer discards skip words as they are written. Bonding reads only when both buffers hold
       a word, and the eight entries kept aside cover the fill difference.
     - ppm_plus, ppm_minus
   * - 2
     - hresetn alone after an odd number of transfers clears the bus side's toggle while the core's stays
       set, so the core repeats the held access and every later answer belongs to the previous transfer.
     - high
     - Each half of the handshake is reset by either reset, combined ahead of a reset_sync in its domain. A
       core-in-reset flag synchronized to hclk makes the bus interface answer ERROR.
     - resets, ahb
   * - 3
     - After a lost ACK the far end replays 10 to 12 and sends 13 at once. Rolling back to 12's start after
       its duplicate verdict would cut 13's header off.
     - high
     - Duplicates and out-of-order TLPs are recognised from their first dword and never written. Rollback
       is for LCRC failures only and also discards a TLP started behind the failed one.
     - rx_link (lost ACKs, broken LCRC then good TLP)
   * - 4
     - A small router FIFO overflows when rtr_ready drops after a long frame's head has left, and a lane
       reset in mid-frame makes the parser take new data as old payload.
     - high
     - Store-and-forward router FIFO with admission of whole frames at the header, forwarding of complete
       frames only, and removal of the open frame when bonding is lost.
     - framing (router drops, router FIFO full, lane resets), resets (lane resets at many points of a TLP's
       passage)
   * - 5
     - The far end may have at most 4 KB in flight, so over an 800 ns credit loop the receive rate is far
       below 80 Gb/s (the specification derives 34.6 Gb/s of link words with the credits as allocated).
     - high
     - None in the design, since the buffer size is the requirement's. The specification derives the bound,
       the integration notes state it, and the bench's far end always honours credits.
     - workload, rates
   * - 6
     - Storing sequence numbers and LCRCs, the replay buffer needs over 1,024 words for an 800 ns round trip,
       and a 64-entry index limits 64-byte writes to about 70% of the link.
     - medium
     - TLPs are stored without sequence number and LCRC, which are rebuilt on replay, and the index has 128
       entries. The specification states the rate below 64-byte payloads.
     - workload, rates
   * - 7
     - The lane output budget of 456 ps fails at 300 ps of clock insertion with RVT flops and port buffers.
     - high
     - LVT flops and port buffers on the 72 lane output bits, at most 280 ps of insertion at the lane ends,
       and the output registers on the early side of the skew window.
     - timing reports at placement and after routing; the clock script
   * - 8
     - With TLPs both ways an ACK follows each received TLP, so our TLP starts drift to 37 to 39 cycles apart.
     - medium
     - Under contention an ACK and an UpdateFC travel together in one two-word frame at most once every three
       TLPs or on the AckNak timer. An idle transmitter sends an ACK at once.
     - workload, ack_latency
   * - 9
     - With 45 um lane ends the logic band above the SRAM row is far denser than the block.
     - medium
     - The west end narrows to about 30 um and the centre takes the width. Each lane end's logic stands in a
       fence in its south corner sized at 50%, deskew and bonding in a fence at the centre, and the placer
       aims at 50%, so the centre's logic also uses the room above the lane fences. The floorplan check
       holds every region between 35% and 55%.
     - floorplan check in CI; placement and congestion maps and global-route overflow in the route 03 record
   * - 10
     - The locked cell ceiling of 96,000 with the 1.5 ratio lets three times the planned size pass.
     - medium
     - None to the limit, which is a ceiling. The specification now plans about 40,000 synthesized cells,
       because the first synthesis gave 39,405 with more flops and far fewer other cells than the plan
       assumed. Each synthesis count is recorded against that figure.
     - the runs table
   * - 11
     - With rtr_ready high, back-to-back router frames of 65 dwords: the second header finds 3 of 36 entries
       free because the first frame has not left yet, so every second frame is dropped.
     - high
     - The router FIFO holds 144 dwords, two maximum frames and the pipeline, so the second frame is
       admitted while the first drains.
     - framing (maximum router frames back to back)
   * - 12
     - A read offered without non-posted credit holds tl_tx_ready low, and a completion behind it can't
       pass, which can deadlock peer-to-peer reads through the host.
     - high
     - tl_tx_credit_p, tl_tx_credit_np and tl_tx_credit_cpl show per type whether a maximum TLP would pass,
       and the transaction layer offers only TLPs whose type has credit.
     - framing (credit flags, a read without credit)
   * - 13
     - A reset asserted asynchronously just before an edge of a clock that keeps running reaches plain
       flops as data, so a register can keep a mixture of old and new bits.
     - high
     - Each reset_sync ends in two plain flops, so every reset is asserted and released on its own clock.
       The minimum reset lengths include these cycles.
     - resets
   * - 14
     - One bit error in a tunnel header loses the frame boundaries, and nothing said where the next header
       is.
     - high
     - Marker sets are sent every 1,024 to 1,056 words and only between frames, so a header follows each.
       After a failed header check the receiver discards up to the next marker set.
     - framing (header errors)
   * - 15
     - Router frames of 3 dwords arrive two every three cycles, but each took two beats on rtr_*, so the
       FIFO filled and dropped frames at 75% of the link rate.
     - high
     - A router beat may carry the end of one frame in its low dword and the start of the next in its high
       dword, marked by rtr_next, and the FIFO stores dwords.
     - framing (three-dword frames back to back)
   * - 16
     - Protocol model: TLP n is lost, n+1 arrives with a bad LCRC and the replayed n follows it at once. The
       bad verdict of n+1 rolls back n's words, but n is still marked written, so its good verdict commits
       an empty entry and NEXT_RCV_SEQ passes a TLP that was never stored.
     - high
     - A rollback marks the TLP still arriving as discarded. rx_dll stops writing it and ignores its verdict.
     - rx_link (lost TLP then broken LCRC)
   * - 17
     - Protocol model: a good TLP ends and waits for its LCRC verdict while the next TLP is aborted by a
       marker in mid-frame. The rollback removes both, but the first one's good verdict then commits it.
     - high
     - Every rollback (bad LCRC, abort, full buffer) discards all TLPs written since the last commit,
       including one still waiting for its verdict, and their later verdicts are ignored. A NAK is requested.
     - rx_link (TLP cut by a marker, good TLP then a full buffer, short TLP into a full buffer)
   * - 18
     - Protocol model: an ACK arrives in the cycle in which tx_dll accepts the TLP that it names. Classified
       against the state after the edge, it purges a TLP that is only starting.
     - medium
     - An ACK or NAK is classified against the TLPs fully sent before its cycle, so one for a TLP still being
       accepted is ignored.
     - tx_replay (ACK naming the TLP that is being taken, at five offsets). The ports don't show which
       offset meets the accept cycle, and a TLP purged there would not be missed, since the far end has it
       already. The run checks only that traffic and replays stay correct afterwards, so the outcome of
       this case is not checked.
   * - 19
     - Protocol model: a NAK arrives while a one-word TLP is accepted, the replay ends at once, and tl_tx_ready
       rises while the replay read is still in the SRAM wrapper. The next TLP's word meets the replayed
       word at the LCRC stage.
     - high
     - tl_tx_ready stays low after a replay until the last replay read has left the SRAM wrapper.
     - tx_replay (NAK while short TLPs are taken back to back)
   * - 20
     - Protocol model: three TLPs are held and a replay by timeout has just read the first when an ACK of the
       second purges the first two. Going on with sequence number + 1 replays a purged TLP.
     - medium
     - After each replayed TLP the replay goes on with the next sequence number if it is still held, else
       with the oldest held TLP, else it ends.
     - tx_replay (three TLPs held, a timer replay and an ACK of the second near its start)
   * - 21
     - ECO 1: at -300 ppm a skip word is held in the lane's output register for two cycles, because the read
       side sees the fill one cycle late, so it is delivered three times and counts two repeats. The notes
       said that each repeated skip word counts one.
     - medium
     - The counters count words removed or inserted, and the interface notes and the specification say so.
       The elastic buffer is release 1.0's and is not changed by the ECO.
     - ppm_minus (drops less repeats against the net edges, within the fill band)
   * - 22
     - ECO 1: the two-cycle hold lifts the fill past what the write side allows, which then drops a skip
       word at -300 ppm, and dense skip words are dropped in pairs at +300 ppm, so both counters rise at
       either offset.
     - medium
     - The interface notes say that both counts can rise and that drops less repeats follow the clock
       offset less the change of fill.
     - ppm_plus, ppm_minus (the counter in the wrong direction is checked, and a count there fails the run)
   * - 23
     - ECO 1: the drop count bus had only the 640 ps bound. Two bits 640 ps apart let a step arrive after the
       next one, which reads as six drops for two.
     - low
     - The specification holds the count's two bits within 200 ps, and the Gray report checks its spread
       like the pointers'.
     - scripts/gray_report.tcl with DROP_COUNT=1 on the ECO layout
   * - 24
     - ECO 1: the drop latency named no reference edge, and measured from the edge that loads the word it is
       seven core cycles, not six.
     - low
     - The interface notes give at most seven core cycles from the rx_clkN edge that loads the word.
     - ppm_plus, ppm_minus (reads after 40 quiet cycles)
   * - 25
     - ECO 1: the notes called a drop a word above the target fill, where the write side drops above 6 words.
     - low
     - The notes name ``DROP_ABOVE`` and 6 words.
     - none needed
   * - 26
     - ECO 1: an access aborted by hresetn can clear any read-clear counter without returning its count, and
       the notes said the registers keep their values.
     - low
     - The AHB section says it for every counter.
     - not tested: the ports don't show whether the aborted read reached the core
   * - 27
     - ECO 1: the plan said the bench asserts the drop spacing before the bench had it.
     - low
     - The ECO's bench checks that no lane takes three skip words within one core period, which is what can
       step the count three times between two samples.
     - every run of the ECO's bench (skip spacing check)
   * - 28
     - Release 1.2 clock gates, SRAM wrapper rdata (6 gates): a gate opened on the chip enable, a cycle early, would load stale macro output, and a replayed TLP would leave with its LCRC rebuilt over the wrong word.
     - high
     - The enable is read_q, the select of the old hold multiplexer, high exactly in the cycle after the macro's read edge.
     - workload, ack_latency, ppm_plus, ppm_minus, rates, rx_link, framing, seq_wrap, resets (receive buffer); tx_replay, framing, seq_wrap, resets (replay banks)
   * - 29
     - Transmit queue entries (8 gates): a write decode one entry off would overwrite the entry still waiting, and the far end would see LCRC failures.
     - high
     - align_valid_q and the queue write pointer, the old write decode.
     - every run but rx_link, reset_ahb and ahb (far end's LCRC and sequence checks)
   * - 30
     - Transmit sequence and start registers: without the reset term, the first TLP after core_rst_n in mid-traffic would leave with a sequence number other than 0.
     - high
     - Reset, or the first beat of a TLP accepted, as the old branches.
     - resets (core reset in mid-traffic), seq_wrap, workload
   * - 31
     - Replay read address, count and first flag: without the LOAD term a replay would read from the previous TLP's address.
     - high
     - Reset, replay state LOAD, or a replay word read.
     - tx_replay, framing, seq_wrap; no other run replays
   * - 32
     - Register interface access registers: a gate opened a cycle late would decode the previous request, and a write would land on the previous address.
     - high
     - req_new, from the synchronizer output and the last toggle seen, both core_clk flops. The held request is stable before its toggle flips, as the crossing rules state.
     - every run; ahb (back-to-back transfers and read-back), reset_ahb, resets (first access after each reset); sign-off crossings
   * - 33
     - Replay timeout and ACK/NAK latency registers: without the reset term, core_rst_n would leave the written values in place.
     - medium
     - Reset, or a register write to the address.
     - ahb (reset values, write and read-back, values kept over hresetn), reset_ahb, tx_replay, ack_latency
   * - 34
     - Error counters (16 gates): without the 0xFFFF term a counter would wrap to 0, and without the clear term a read would not clear it.
     - medium
     - Reset, a read of the counter, or its event with the count below 0xFFFF, the old three load branches.
     - ahb (saturation of counters 0 and 1, read-to-clear under events, a refused read does not clear); counters 2 to 15 see only small counts
   * - 35
     - Skip-word counters (4 gates): without the clear term a read would not clear the counter.
     - medium
     - Reset, a read of the counter, or a skip event.
     - ahb, ppm_plus and ppm_minus (counts against the skip words sent), resets, reset_ahb
   * - 36
     - Register read data (ack_rdata): loaded a cycle after the acknowledge toggle flips, the bus side would read the previous access's data across the crossing.
     - high
     - access, the same condition that flips ack_toggle; held until the next access.
     - ahb (back-to-back reads), register reads in every run; sign-off crossings
   * - 37
     - DLLP body registers: a second-body gate without the CRC term would be overwritten by the CRC dword, and the second DLLP of a pair would fail its CRC.
     - medium
     - The same terms as the old if and else-if branches.
     - every run, most loads in framing and reset_ahb
   * - 38
     - DLLP slots (4 gates): a wrong second-slot decode would lose the second DLLP of a pair or overwrite an unread slot.
     - medium
     - A DLLP write and the slot being the first or the second written, the old index.
     - every run; pairs mainly in framing
   * - 39
     - Router read stage and rtr_data: a gate on rtr_ready alone would miss the load after idle, and the router would get stale data.
     - high
     - issue, and the output register's load with read data waiting, the old conditions. rtr_ready, an input port, now reaches a gate's enable, which the sign-off slack check times at the gate's own clock pin.
     - ppm_plus, ppm_minus, framing, resets; sign-off slack
   * - 40
     - Credit FIFO entries (3 gates): a pointer decode off by one would put a beat into the wrong entry and reorder a TLP.
     - high
     - A transmit beat accepted and the write pointer. tl_tx_valid, an input port, reaches the enable.
     - every run but rx_link, reset_ahb and ahb; sign-off slack
   * - 41
     - Credit limits (3 gates): a gate on InitFC alone would leave a limit stale after an UpdateFC, count the next delta twice and over-grant credits.
     - high
     - Reset, or a selected FC DLLP of that type (the first InitFC, or an UpdateFC after it).
     - InitFC in every run; UpdateFC in framing, reset_ahb, resets, ahb
   * - 42
     - Available credits (3 gates): without the consume term a type's credits would never fall and TLPs would pass beyond the far end's credits.
     - high
     - Reset, the first InitFC, an UpdateFC delta, or a TLP of the type passing the credit gate. The header and data delta flags are set and cleared together.
     - workload, ppm, framing, seq_wrap, resets (type P); ppm, tx_replay, framing, seq_wrap, resets (NP, CPL)
   * - 43
     - Allocated credits (3 gates): without the reset term, the UpdateFC after a core reset would advertise the allocation from before it, and the receive buffer could overflow.
     - high
     - Reset, or receive buffer space of the type freed.
     - workload, ack_latency, ppm, rates, rx_link, framing, seq_wrap, resets
   * - 44
     - Transmit DLLP dwords: without the DLLP-mode term the third dword of a pair frame would not shift in, and the second DLLP would leave with a stale CRC.
     - medium
     - A DLLP frame taken, or a DLLP frame in progress with more than one dword left: every case where the next value differs.
     - every run
   * - 45
     - Every gate's test enable: no bench run drives scan_en to 1 on the RTL. In the router's timing a gate with its test enable held at 1 passes no rising edge, so the flow's shift-mode hold pass does not see the 2,280 flops behind the new gates.
     - low
     - The scan shift simulation shifts through every chain on the netlist, and sign-off times the gated flops in scan mode. Their SI links are also repaired in the functional pass on the same tree.
     - scan shift check (make scan-shift), sign-off slack in scan mode; not in the bench
   * - 46
     - Revision field: the flow's tie repair replaces every tie cell by new ones at its loads, so the revision
       ties lose their names and the spare of the other value beside them, and no metal change can reach
       the field.
     - high
     - The revision ties and their nets are held before the tie repair. Each gets a spare tie of the other
       value in the next sites after global placement.
     - floorplan check (revision field rows) in CI and on the final layout
   * - 47
     - Revision field: synthesis folds a constant into the read multiplexer, so the ID's bits come from
       logic that only new base layers can change.
     - high
     - Each bit is a library tie cell inside the ``revision_bit`` wrapper, which synthesis keeps as it keeps
       the clock-gate cell. Equivalence and sign-off's equiv and rtl checks compare the ties like any cell.
     - ahb (ID reads 0x5D111300), equivalence of the placed netlist, sign-off equiv and rtl
   * - 48
     - Spares inside a lane fence: a spare outside the fence's group is moved out of the fence by the
       detailed placer, and a fix on the recovered clock then needs wire from outside the fence.
     - medium
     - Spares placed in a fence join the fence's group, and the fence is sized with its groups' area.
     - floorplan check (every group inside its region, fenced groups wholly; fence densities)
   * - 49
     - Spares inside a lane fence: the fence's density rises above the 53% that keeps room for a later ECO.
     - medium
     - The fence sizing counts the spare area at the fence density of 50%, one more row in lane 1's fence.
     - floorplan check (lane-end fences at most 53%) on the final layout
   * - 50
     - Spares near crossings: a spare flop joined by a fix to the leaf of another domain than its data,
       or a spare gate put on a Gray pointer bit, makes a crossing that no synchronizer or Gray bound
       covers.
     - medium
     - Spare flops start on no clock. A fix that touches a crossing's source or its synchronizer adds its
       [[crossing]] entry and bound as ECO 1 did, and runs make signoff, whose crossings check and Gray
       report judge it. The metal-only recipe runs only the frozen check.
     - sign-off crossings and the Gray report on the changed layout; not in the metal-only trial
   * - 51
     - Spare flops in scan: a spare flop taken into a chain by the stitch would shift an X, and one left
       with its SE open would float.
     - medium
     - Spares are added after the stitch, and the chain order after the tree starts from the scan ports.
       Every spare input, SE and SI included, is on the group's tie.
     - floorplan check (chains, spare ties), scan shift check on the final netlist
   * - 52
     - Reserved DLLP beside a valid one: a DLLP of a reserved type with a good CRC is first or second in a
       frame beside an UpdateFC. If the frame were judged as a whole, the UpdateFC would be lost or counter
       9 would move.
     - high
     - Each DLLP of a frame is judged alone. The reserved one is discarded uncounted, and the other is taken
       (interface notes, section "Registers"). Release 1.3.1's bench expects counter 9 to stay at 0 over
       the 24 reserved types. No frame pairs a reserved type with an ACK or NAK; the UpdateFC cases and the
       replay count stand for them.
     - framing (round N, UpdateFC first / second; reserved DLLP types with good CRCs; credits returned by
       UpdateFC), rx_link (DLLP errors and a malformed TLP), on the patched RTL and the ECO's netlist
   * - 53
     - Reserved type with a failed CRC: a DLLP whose type is reserved and whose CRC fails is counted twice,
       or not at all, once reserved types are no longer counted.
     - medium
     - A DLLP whose CRC fails is counted once whatever its type. The AO32's CRC term is kept whole, and only
       its reserved-type term is held off.
     - framing (reserved DLLP types and type bit errors: 12 of 12 bit-flipped valid types, types 04, 14 and
       84 with failed CRCs)
   * - 54
     - Counter 9 at saturation: DLLPs with failed CRCs beyond 0xFFFF wrap the counter, or a read at the
       limit loses the count.
     - medium
     - The counter is one of the 16 error counters of one generate loop and is not changed by the ECO.
       Release 1.3.1's bench saturates it and reads it.
     - ahb (65,536 DLLPs with failed CRCs: register 064 reads 0000FFFF, then 0); the bench list then takes
       about 40 s, at the sign-off guideline
   * - 55
     - Hold of the changed path: the new tie net or the rerouted flow-control net shortens the earliest path
       into u_rx_dll.dllp_error at FF, and a metal-only change can add no hold buffer.
     - medium
     - The change removes a term rather than adding a stage, and the rerouted nets are timed before and after
       on each layout's sign-off extraction. The register's hold at FF rose from +29.9 to +33.4 ps.
     - make eco-paths (runs/eco2.rst), sign-off slack of the ECO configuration at every corner
   * - 56
     - Spare flop's clock hookup: the leaf nearest to a spare flop is a gated clock or another domain's, or
       the new sink moves the leaf's insertion, so the flop captures on the wrong edge or breaks hold from
       its register.
     - medium
     - A spare flop takes the ungated leaf of the register that feeds it, not the nearest leaf (the plan's
       section "Metal-only trial"). The trial's flops added 0.45 fF to their leaves, insertion rose by at
       most 1.8 ps and skew did not change; hold at FF +40.4 and +30.7 ps.
     - make metal-trial (runs/metal-trial.rst, section "Spare flops on clock leaves"); not in ECO 2, which
       uses no flop
   * - 57
     - Replayed recipe: the metal-only script is run on another layout, whose AO32 and nets have other
       names or another structure, and rewires the wrong gate.
     - medium
     - The change finds the register, its driver and the driver's inputs by query, checks the cell, the shared
       A1/B1 net, the type registers on A2 and A3 and the 16 syndrome registers behind B2, and stops on any
       difference. Sign-off's equiv and rtl checks and the bench then judge the netlist.
     - the recipe's cone check in make signoff; sign-off equiv, rtl and gatesim of the ECO configuration
   * - 58
     - Testbench at the fast grade: sign-off runs the bench at the first clock's period, 0.72727 ns, but the
       bench keeps rx_clk0 and rx_clk1 at 0.79976 and 0.80024 ns and counts lane skew in words of 0.8 ns. A
       36-word TLP at the lanes then takes 36 x 0.8 / 0.72727 = 39.6 core cycles, the workload fails
       ``rx_tlp_cycles``, and the elastic buffers see the lanes 9% slow. Stating the recovered clocks at
       0.72705 ns in the configuration instead fails sign-off's rule that some run applies each clock's
       period within 1%.
     - high
     - The bench derives each recovered clock from the core period at +300 and -300 ppm, counts skew in words
       of the core period, and keeps the acknowledge round trip and the credit loop in nanoseconds (the
       plan's section "Speed grades"). At 0.8 ns every run gives release 1.3.1's results, and the bench is
       locked only once it runs both grades.
     - the bench list at 0.8 ns and at 0.72727 ns in both sign-off configurations of release 1.4 (runs
       release-1.4-record and release-1.4), with the standard grade's figures unchanged; ppm_plus,
       ppm_minus and skew_beyond at both grades on the RTL and the shipped netlist (run
       release-1.4-handoff)
   * - 59
     - Port registers at 240 ps lane ends: sign-off holds every register on a port path within the larger of
       5% of the period and 30 ps of its clock's mean arrival, 36.4 ps at the fast grade and 40 ps at the
       standard grade. With release 1.3's mean of about 284 ps at SS, tx registers at the planned 240 ps
       stand 44 ps ahead of it and fail both grades.
     - high
     - The criterion is the tx outputs' slack at the fast grade against its 10 ps goal, with the measured
       lane end, and the trunk is shortened only if that slack falls short. Release 1.4's layout meets the
       tx outputs by 28.3 ps at a lane end of 267.1 ps, with every port register within 20.2 ps of its
       clock's mean at every corner, so the trunk stays and no register is listed as clocked apart. Had
       tx registers needed to run more than 36 ps ahead, they would be listed in the sign-off configuration
       with the PHY's pin timing as the reason, and no other register.
     - sign-off's port-register arrival items at every corner in both configurations (run release-1.4);
       ``make port-arrivals`` at SS, TT and FF; the clock report's lane end and the tx outputs' slack (record
       "Release 1.4: closure at both grades")
   * - 60
     - Replay buffer at 800 ns in the fast grade: 30 TLPs of 34 words each hold their space for the round
       trip plus about 20 cycles. 800 ns is 1,100 fast cycles, so each holds about 1,120 cycles against
       30 x 36 = 1,080, and the mean spacing is at least 37.3 cycles. The median can still read 36, because
       coalesced ACKs gather the waits into one long gap. The replay index keeps the link full only for TLPs
       of 9 words or more, against 8.
     - medium
     - None in the design, since the SRAM row and the abstract are fixed. The plan derives the spacing at
       800 ns (37.3 to 38 cycles, 27.2 to 27.6 ns) and the round trip that keeps 36 cycles (771 ns), and
       the interface and integration notes state them. The bench prints the mean spacing beside the median.
     - workload at the fast grade with the 800 ns round trip (mean and median spacing): 37.32 and 36
       cycles in run release-1.4
   * - 61
     - Power goals of the two grades: with 0.86 mW of leakage, a standard grade at a goal of 77.0 mW draws
       1.1 x (77.0 - 0.86) + 0.86 = 84.6 mW at the fast grade, over a fast goal of 84.0 mW.
     - low (estimate)
     - Goals of 76.5 mW at the standard grade and 84.5 mW at the fast grade, which agree at any leakage,
       since 1.1 x 76.5 mW is 84.2 mW (the plan's section "Speed grades").
     - sign-off's power figure in both configurations on the one layout: 75.57 mW and 79.90 mW in run
       release-1.4
   * - 62
     - Deep-buffer derivative, SRAM row: in a 375 um core the four replay pairs with their channels take
       about 174 um. Started at the centre (x = 187.5 um) they end at about x = 361, over lane 1's end
       (x = 330 to 375) by about 31 um, while about 60 um of row west of the receive pairs stays empty.
     - high
     - The row runs east from lane 0's end: the two receive pairs, then the four replay pairs, ending about
       30 um short of lane 1's end. The split between the receive and transmit sides sits about 60 um west of
       the die centre, the deskew fence stays at the centre, and tx_dll stands over the middle of the replay
       pairs. The floorplan script chooses the row's start by query, so release 1.4 keeps its centre split.
     - the derivative's floorplan check (macros flush with the south edge, clear of both lane ends) in CI
       and on the final layout, and its placement picture: the row ends 30.2 um short of lane 1's end with
       its last channel, split 71.1 um west of the centre (run deep-01)
   * - 63
     - Deep-buffer derivative, transmit figure: with every ACK 1.6 us after its TLP, release 1.4's 1,024-word
       buffer sends 30 TLPs 36 cycles apart and then waits 2,020 - 29 x 36 = 976 cycles. Over a 4,000-cycle
       window the median is still 36, and the mean is about 67.
     - high
     - The mean spacing of 256-byte writes at 1.6 us is bounded at 36.5 cycles in the derivative's locked
       limits, beside the median of 36.
     - rates at ``+round_trip_ns=1600`` (figures tx_tlp_1600ns_cycles and tx_tlp_mean_1600ns_cycles) in the
       derivative's bench list, 36 and 36.07 cycles in run deep-01; the same run on release 1.4's
       configuration reads 36 and 68.08 (record "Bench for the deep-buffer derivative")
   * - 64
     - Deep-buffer derivative, counts: release 1.4's transmit side counts held TLPs and ACK distances in
       8 bits and gates intake at 128. A 256-entry index then still stops at 128 held TLPs, so 64-byte writes
       at 1.6 us run at 71% of the link while a median of 11 or 12 cycles hides it. Widening only the gate
       wraps 255 + 1 to 0: the timer stops, a NAK finds nothing held and replays nothing, and an ACK covering
       256 TLPs purges none. A receive buffer room count of 512 entries in 9 bits wraps to 0 and refuses every
       TLP.
     - high
     - Every count, pointer and room figure that spans a buffer or the index takes its width from the size:
       9-bit held, purge and ACK-distance counts and gate at the index size, 9-bit receive entry pointers and
       a 10-bit room count. The mean spacing of 64-byte writes at 1.6 us is bounded at 12 cycles in the
       derivative's locked limits.
     - tx_replay with ``+size_checks`` (256 TLPs held, one ACK purging all of them, one NAK replaying all of
       them in order, the timer at its reset value) and rx_link with ``+size_checks`` (the receive buffer from
       reset with all 512 entries free, filled to the advertised credits); rates at ``+round_trip_ns=1600``
       (figure tx64_tlp_mean_1600ns_cycles, 11.53 cycles in run deep-01, 20.51 on release 1.4's
       configuration)
   * - 65
     - Deep-buffer derivative, power: sign-off charges 5 mW for each SRAM, and the model about 3.4 mW at each
       SRAM clock pin, both already in release 1.4's 75.6 mW. Six more SRAMs and the index give about 131 mW,
       not 100 mW. Straps sized from 100 mW, or release 1.4's top-mesh stripes stretched over the longer die,
       would not hold the drop.
     - medium (estimate)
     - The plan states about 130 mW and derives the drop from the current per area: release 1.4's straps and
       the top mesh at its stripe pitch give about 2.2% (estimate).
     - sign-off's power and IR figures in the derivative's configuration: 130.76 mW and 1.44% in run
       deep-01 (estimates)
   * - 66
     - Deep-buffer derivative, scan and area: 1,350 flops per core chain counts the index alone. The six new
       SRAM wrappers add about 830 flops, so the chains hold about 1,415 each, outside release 1.4's window of
       1,100 to 1,250, and the area estimate lacks about 300 um2.
     - low
     - The wrappers are counted, the area estimate is about 1,550 um2 above release 1.4's, and the
       derivative's chain window is 1,350 to 1,500, which the floorplan check takes from the derivative's
       flow configuration.
     - the derivative's floorplan check (13 core chains of 1,416 or 1,417 flops) and its scan shift
       simulation through all 16 chains (run deep-01)
