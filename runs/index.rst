Runs
====

One row for each run that decided something. Slack figures are at the slow corner in the functional mode
unless a row says otherwise; synthesis slack is the synthesis tool's own estimate of the layout. Figures that
rest on the SRAM's typical-only model are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core_clk (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - synth-01
     - 32ed4b3
     - synthesis, DESKEW_DEPTH 24
     - +3 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,160 (estimate)
     - 38,499
   * - synth-02
     - ebb183c
     - synthesis, DESKEW_DEPTH 32
     - +4 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,442
     - 39,405
   * - place-01
     - b3d9a0c
     - detailed placement
     - -57.1
     - -0.99
     - +20.8 (before repair)
     - n/a
     - n/a
     - 8,835 placed
     - 39,928
   * - place-02
     - 4f7b975
     - detailed placement
     - -22.0
     - -0.03
     - +15.6 (before repair)
     - n/a
     - n/a
     - n/a
     - 40,016
   * - route-01
     - 5ad0d7a
     - routed, whole sign-off, all but record passed
     - +31.0
     - 0
     - +6.9 (FF)
     - not recorded
     - 0
     - 9,850
     - 39,922
   * - route-02
     - 24bbe9f
     - routed, whole sign-off, SIGNOFF PASS
     - +49.1
     - 0
     - +8.0 (FF)
     - 6 edges, one track over the reserve
     - 0
     - 9,906
     - 40,010
   * - route-03 trial C
     - f2129a2 (density 0.50 on the command line)
     - global route; record runs/route-03.rst
     - met (repair's estimate)
     - 0
     - +10.0 (estimate)
     - 0 edges
     - n/a
     - n/a
     - 40,010
   * - route-03 trial J
     - 75727ab
     - global route
     - met (repair's estimate)
     - 0
     - +11.1 (estimate)
     - 0 edges
     - n/a
     - n/a
     - 40,010
   * - route-03 trial N
     - 6f710f6
     - routed with the Gray ECO, sign-off stopped after timing; worst setup a tx output
     - +27.3
     - 0
     - not read
     - 0 edges
     - 0
     - not read
     - 40,010
   * - route-03
     - 2c2103e
     - routed with ECO, whole sign-off, SIGNOFF PASS
     - +29.7
     - 0
     - +4.0 (FF)
     - 0 edges
     - 0
     - 9,693
     - 40,010
   * - release-1.0
     - 38602b3
     - fresh clone: make signoff, make handoff, release run, SIGNOFF PASS; record runs/release-1.0.rst
     - +29.7
     - 0
     - +4.0 (FF)
     - 0 edges
     - 0
     - 9,693
     - 40,010
   * - eco1
     - 5552fc2
     - ECO 1 on the release 1.0 database, whole sign-off of the ECO configuration, SIGNOFF PASS; record
       runs/eco1.rst
     - +29.7
     - 0
     - +4.0 (FF)
     - 2 edges, free tracks (incremental)
     - 0
     - 9,787
     - 40,753 (patched RTL; 1,111 cells and registers copied)
   * - release-1.1
     - cfc5059
     - fresh clone: make signoff (both configurations), make handoff, release runs of both, SIGNOFF PASS;
       record runs/release-1.1.rst
     - +29.7
     - 0
     - +4.0 (FF)
     - 2 edges, free tracks (incremental)
     - 0
     - 9,787
     - 40,753 (patched RTL)
   * - power-01
     - cfc5059
     - power breakdown of release 1.1's sign-off run, hold-buffer cause; record runs/power-01.rst
     - +29.7
     - 0
     - +4.0 (FF)
     - n/a
     - n/a
     - 9,787
     - 40,753
   * - power-02 b0
     - ce3d659
     - release 1.1's flow on the release 1.2 sources, full sign-off (record check fails on the new figures);
       record runs/power-02.rst
     - +48.5
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 9,856
     - 40,753
   * - power-02 trials 2 to 4
     - b82f43d
     - from b0's placement: scan order by leaf and hold without padding; with power recovery; with leaves
       of 30; sign-off slack, electrical and power
     - +37.3, +24.6, +30.0
     - 0
     - -5.8, -4.5, -3.4 (FF)
     - 0
     - n/a
     - n/a
     - 40,753
   * - power-02 trials 5 and 6
     - b057d6b
     - clock gates from synthesis, hold ECO on sign-off's parasitics; 6 with leaves of 30
     - +20.6, +35.1
     - 0
     - +2.6, +3.2 (FF)
     - 0
     - n/a
     - n/a
     - 37,304
   * - power-02 fresh clone
     - 351fb1f
     - fresh clone: make signoff; SIGNOFF FAIL on port skew at SS by 1.4 ps (lane 1's tap 38 ps early), which
       led to the lane-tap and hold-ECO aim fixes; record runs/power-02.rst
     - not recorded
     - 0
     - +0.03 (tl_tx_data)
     - 0
     - 0
     - not recorded
     - 37,304
   * - release-1.2 first try
     - 780c6ea
     - fresh clone: make signoff, SIGNOFF PASS in 24.5 min; make handoff failed at the parasitics read-back
       (469 bare drivers without loads); record runs/release-1.2.rst
     - +42.9
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 9,510
     - 37,298
   * - release-1.2
     - 37580eb, 2ee193f
     - fresh clone: make signoff and release run at 37580eb, SIGNOFF PASS in both; make handoff at 2ee193f,
       abstract identical to release 1.1's; record runs/release-1.2.rst
     - +42.9
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 9,510
     - 37,298
   * - spares-01 layout 1
     - d6da8aa
     - make signoff: SIGNOFF FAIL (electrical: SE slew 0.349 ns on 74 pins; faults: spare flops unchained,
       fenced tie cells out of their fences); lane fences 53.9 and 53.6%; record runs/spares-01.rst
     - +20.9
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 9,612
     - 37,304
   * - spares-01 layout 2
     - 0872375
     - make signoff: SIGNOFF FAIL (ir 3.49% VSS, hresetn without port buffer, hold goal +2.3 ps); lane end
       280.3 ps, fences 53.0 and 53.5%
     - +51.1
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 9,573
     - 37,304
   * - spares-01 layout 3
     - 6ac085a
     - make signoff: SIGNOFF FAIL (clocks: port skew 41.4 ps); every other check passed
     - +46.6
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 9,554
     - 37,304
   * - spares-01 layout 4
     - 3efef11
     - make signoff: goal hold +2.1 ps at tl_tx_data inputs, lane 0 fence 53.1%
     - +43.2
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 9,572
     - 37,304
   * - spares-01 layout 5
     - 7f30045, 9cf01d7
     - signoff run --record: SIGNOFF PASS, every own check passes; record runs/spares-01.rst
     - +54.1
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 9,580
     - 37,304
   * - release-1.3
     - 9cf01d7, 255a9e2
     - fresh clone: make signoff at 9cf01d7, SIGNOFF PASS; release run and make handoff at 255a9e2, SIGNOFF
       PASS with 9 fault rows, abstract identical to release 1.2's; record runs/release-1.3.rst
     - +54.1
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 9,580
     - 37,304
   * - hold-eco-timer
     - 3d198ee
     - the hold ECO's timer against sign-off on release 1.2's layout; record runs/hold-eco-timer.rst
     - n/a
     - n/a
     - tl_tx_data 2.32 (FF) and 0.95 (SS) better, then equal
     - n/a
     - n/a
     - n/a
     - n/a
   * - metal-trial
     - 9cf01d7
     - metal-only ECO on a copy of release 1.3's routed layout: revision 0x1301 and an AND on
       u_csr.ack_error from spares, 6 nets routed again; frozen check (base layers, pins, outline) PASS;
       record runs/metal-trial.rst
     - n/a (changed nets +247.8)
     - n/a
     - n/a (changed nets +70.9, FF)
     - n/a
     - 0
     - n/a
     - n/a
   * - metal-trial-flops
     - 0c52c23
     - the metal-only trial with two spare flops clocked on their registers' leaves (lane 1 on rx_clk1, west
       band on core_clk), 11 nets routed again; frozen check PASS; record runs/metal-trial.rst
     - n/a (changed nets +244.4)
     - n/a
     - n/a (changed nets +23.0, FF)
     - n/a
     - 0
     - n/a
     - n/a
   * - eco2
     - a527cce
     - ECO 2 (release 1.3.1) on a copy of release 1.3's routed layout: counter 9 counts only failed CRCs,
       revision 0x1301, 2 spares used, 3 nets routed again; sign-off with --record SIGNOFF PASS (frozen
       3 of 3, goals 11 of 11); record runs/eco2.rst
     - +54.1
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 9,580
     - 37,313 (patched synthesis)
   * - release-1.3.1
     - a527cce
     - fresh clone: make signoff, SIGNOFF PASS for release 1.3 and for release 1.3.1; make handoff with
       1.3.1's abstract identical to 1.3's; release run SIGNOFF PASS; masks M2, V1, V2, M3, V3, M4; record
       runs/release-1.3.1.rst
     - +54.1
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 9,580
     - 37,304 (release 1.3's synthesis)
   * - speed-01
     - 297a2a5
     - release 1.4's first layout, closed at the fast grade (727 ps) with release 1.3's floorplan and
       settings; fast grade setup +35.1 ps, standard +107.8 ps; both configurations in full with release
       1.3.1's bench: the fast grade's bench fails (recovered clocks fixed at 0.8 ns), electrical fails on
       the hresetn port buffer in both; record runs/speed-01.rst
     - +35.1 (fast), +107.8 (standard)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 9,594
     - 37,441 (synthesis at 727 ps)
   * - speed-01-signoff
     - da07d92
     - the same layout with the bench for both grades (record runs/bench-grades.rst): both configurations
       with --record, SIGNOFF OPEN, each open only on the hresetn port buffer; goals 8 of 8 standard and 11
       of 11 fast; power 75.2 and 79.5 mW (estimates); record runs/speed-01.rst
     - +35.1 (fast), +107.8 (standard)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 9,594
     - 37,435 (sign-off's count of the same synthesis)
   * - handoff-grades
     - 0414fb0
     - make handoff of both grades on the speed-01 layout: each grade's read-back equals its sign-off run's
       worst setup and hold to 0.001 ps in both modes at SS, TT and FF; one set of timing models (grades
       within 0.0001 ps); scan SDCs now reference the pins that sign-off reads; ppm runs 12 of 12; record
       runs/handoff-grades.rst
     - +35.1 (fast), +107.8 (standard)
     - n/a
     - +6.0 (FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.4-record
     - 409f679
     - the closed layout (reset port buffers held before placement, taps trimmed by size, SRAM clock
       buffers at the level nearest the register mean), working build: both configurations with --record
       (runs/signoff.csv at d1140b3), SIGNOFF PASS in both, goals 8 of 8 and 11 of 11, faults 9 of 9; skew
       43.6 ps at SS; power 75.57 and 79.90 mW (estimates); record runs/release-1.4.rst
     - +28.3 (fast), +101.0 (standard)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 9,651
     - 37,435
   * - release-1.4
     - 785c682
     - make signoff on a fresh clone (only PATH, empty HOME), 53 min 16 s: the same layout as
       release-1.4-record (DEF and netlist checksums equal); SIGNOFF PASS for both configurations, goals 8
       of 8 and 11 of 11, faults 9 of 9, record 26 of 26 in each; own checks and power reports pass; record
       runs/release-1.4.rst
     - +28.3 (fast), +101.0 (standard)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 9,651
     - 37,435
   * - release-1.4-handoff
     - 8b0f7a2
     - make handoff on the fresh clone of run release-1.4, 18 min 43 s: abstract identical to release 1.3's;
       each grade's 12 read-backs equal its sign-off run to 0.000 ps; one set of timing models (grades within
       0.0001 ps); 1,606 of 1,864 arcs moved over 2 ps at SS against release 1.3.1; ppm runs 12 of 12; and
       the release runs of both configurations, SIGNOFF PASS; record runs/release-1.4.rst
     - +28.3 (fast), +101.0 (standard)
     - n/a
     - +5.6 (FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - bench-deep
     - b32d4a7
     - the testbench for the deep-buffer derivative: release 1.4's 24 logs line for line at 0.8 and 0.72727 ns;
       the derivative's list fails on the replay buffer left exactly full (also in release 1.4), passes whole
       once the derivative's RTL has the guard (e6d73e9); 1.6 us figures 36, 36.07, 11.53 and 30.72 Gb/s,
       release 1.4's configuration 36, 68.08, 20.51 and 15.36; record runs/bench-deep.rst
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - deep-01 (first build)
     - dec5f52
     - make deep-layout and make deep-signoff-release, the derivative's first layout (twelve SRAMs, core
       375.84 x 93.96 um) on RTL whose replay buffer could overfill: SIGNOFF FAIL in the bench (rx_link, then
       the exactly-full replay buffer), while layout, timing, power and IR pass; global-route overflow on one
       M6 edge and 1,059 hold buffers; record runs/deep-01.rst
     - +66.0 (standard)
     - 0
     - +5.7 (FF)
     - 1 edge
     - 0
     - 11,434
     - 42,623
   * - deep-01
     - 995d9fb
     - make deep-layout and signoff run signoff/silistra_dll_deep.toml --record, the derivative's first
       full pass on the guarded RTL: SIGNOFF PASS, 28 checks, goals 11 of 11 (figures recorded at 97f4157);
       own checks pass but for four M6 edges over capacity at global route; 1,061 hold buffers against the
       derivative's 1,300; record runs/deep-01.rst
     - +62.1 (standard)
     - 0
     - +5.6 (FF)
     - 4 edges
     - 0
     - 11,448
     - 42,895
   * - deep-01 (fresh clone)
     - f6b8363
     - fresh clone, only PATH and an empty HOME: make signoff in 74 min 11 s, rc 2: SIGNOFF PASS for
       silistra_dll (30 passed), silistra_dll_fast (29) and silistra_dll_deep (29); release 1.4's checksums
       and the derivative's working-build checksums; the derivative's global-route check fails on the four
       pending M6 edges; record runs/deep-01.rst, section "Fresh-clone make signoff"
     - +62.1 (standard)
     - 0
     - +5.6 (FF)
     - 4 edges
     - 0
     - 11,448
     - 42,895
   * - eco3
     - 3980b43
     - ECO 3 (release 1.4.1) on release 1.4's routed layout: the exactly-full guard in twelve spares at the
       AO32's early input, revision 0x1401, after four layouts that missed the fast grade's setup; signoff run
       --record of both configurations: SIGNOFF PASS (30 and 29 passed), equivalence with the patched RTL,
       own checks pass, masks M2 to M7 and V1 to V6, abstract identical to release 1.4's, no Liberty arc moved
       by more than 2 ps; record runs/eco3.rst
     - +101.0 (standard), +28.3 (fast)
     - 0
     - +5.6 (FF)
     - 0 (rerouted nets)
     - 0
     - 9,651.2
     - 37,546
   * - ppm-03
     - 2500af2
     - the derivative's ppm runs with its define (ppm_plus, ppm_minus at the tolerated 19.2 ns of skew and
       skew_beyond) on its RTL and on deep-01's final netlist: 6 of 6 passed with equal figures; the tied
       fill-low fault fails ppm_minus on the RTL; record runs/ppm-03.rst
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - deep-02
     - 55146eb
     - analysis of deep-01's layout, no layout built: the four M6 edges carry the replay read path (read
       registers away from their macros, the first multiplexer level mixing channels); 638 hold buffers at
       the SRAM inputs, mainly from the model's 50 ps hold; ranked fixes; record runs/deep-02.rst
     - +62.1 (standard)
     - 0
     - +5.6 (FF)
     - 4 edges
     - 0
     - 11,448
     - 42,895
   * - release-1.4.1
     - f44bd19
     - fresh clone, only PATH and an empty HOME: make signoff in 2 h 11 min 19 s, rc 2 (the derivative's
       pending global-route check alone): SIGNOFF PASS for silistra_dll_eco3 (31 passed) and
       silistra_dll_eco3_fast (30), SIGNOFF OPEN on the erratum alone for silistra_dll and silistra_dll_fast,
       SIGNOFF PASS for silistra_dll_deep; make handoff rc 0, abstract identical to release 1.4's; release
       runs SIGNOFF PASS at both grades; record runs/release-1.4.1.rst
     - +101.0 (standard), +28.3 (fast)
     - 0
     - +5.6 (FF)
     - 0 (rerouted nets)
     - 0
     - 9,651.2
     - 37,546
   * - fixes-01
     - e752efb
     - RTL mends of three receive and credit faults (NAKs for cut TLPs, the non-posted flag), base and
       derivative laid out anew with an M5 pair at each SRAM halo (IR drop 3.07% to 1.11%); signoff run
       --record: SIGNOFF PASS for silistra_dll, silistra_dll_fast and silistra_dll_deep; record
       runs/fixes-01.rst
     - +115.1 (standard), +42.3 (fast), +56.6 (derivative)
     - 0
     - +5.7 (FF), derivative +5.5
     - 0, derivative 2 M6 edges
     - 0
     - 9,634.1, derivative 11,394
     - 37,357, derivative 42,730
   * - fixes-01-fresh
     - 8184b57
     - fresh clone, only PATH and an empty HOME: make signoff in 78 min 19 s, rc 2 (the derivative's pending
       global-route check alone); SIGNOFF PASS for silistra_dll (30 passed), silistra_dll_fast (29) and
       silistra_dll_deep (29), layouts identical to run fixes-01's; record runs/fixes-01.rst
     - +115.1 (standard), +42.3 (fast), +56.6 (derivative)
     - 0
     - +5.7 (FF), derivative +5.5
     - 0, derivative 2 M6 edges
     - 0
     - 9,634.1, derivative 11,394
     - 37,357, derivative 42,730
