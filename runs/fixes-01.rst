Fixes 01: receive NAKs, the non-posted credit flag, and new layouts (release 1.5)
=================================================================================

Three faults were found at the ports of release 1.4.1 (standard grade) and of the deep-buffer derivative,
with the same results in both. They are mended in the RTL, each with a testbench case that fails on the RTL
before the mend and passes after it. Since three units change (rx_frame, rx_dll and fc_credit), the base and
the derivative are both laid out anew rather than changed in metal. The base sources now carry release 1.4.1's
exactly-full guard as well, so ECO 3's metal change and its patches are no longer applied; they run at commit
8f5e825 (record "ECO 3: replay buffer exactly full, metal-only (release 1.4.1)"). The base's revision field reads
0x1500 (ID 0x5D111500), the derivative's stays 0x5D121500.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend (050b6f2)
   * - A TLP cut by a marker set after its first frame's header, or after its sequence dword, got no NAK
     - rx_frame passed an abort to rx_dll only after a first beat had left its packer, which waits for two
       dwords
     - rx_frame passes every TLP abort
   * - An aborted duplicate or out-of-order TLP got no NAK (also an out-of-order TLP cut amid traffic)
     - rx_dll requested a NAK for an abort only while the TLP was being written, and an out-of-order TLP's
       NAK only at its end, which an aborted TLP never reaches
     - every abort requests a NAK, whatever the sequence check decided; only a TLP being written is rolled
       back
   * - ``tl_tx_credit_np`` never rose against a far end with fewer than 16 non-posted data credits, this
       block's own 4 (derivative 8) among them
     - fc_credit counted 16 data credits for every TLP in every flag
     - the non-posted flag counts one data credit a TLP, and a non-posted TLP offered on it carries at most
       four payload dwords (specification, "Flow-control credits"; interface notes, "Transaction-layer
       streams")

A good TLP followed at once by a cut TLP, or by one that meets a full receive buffer, keeps today's outcome:
the good TLP is released and acknowledged, the NAK names it, and the second TLP is delivered once after the
replay.

Testbench cases
---------------

The cases were written from the specification and the fault report, not by the RTL's author (bd736bc and
98ff73b), inside existing runs, since the sign-off bench list holds twelve runs:

- rx_link, phase "TLPs cut after the header or the sequence dword": 16 cases, TLP n with a 3- or 4-dword header
  and 1 or 2 payload dwords, TLP n+1 (length 38) cut after its header or its sequence dword, directly behind
  or about 40 cycles later. Exactly one NAK naming n within 32 cycles of the cut's marker set (the 28-cycle
  acknowledge budget plus a DLLP frame and a marker set that may be on the lanes), counter 4 at 16, n+1
  delivered once by the replay. Measured: 17.0 to 19.0 cycles.
- rx_link, phase "duplicate and out-of-order TLPs cut": 13 cases cut after their 4th, 5th or 6th dword, an
  acknowledged TLP sent again, TLPs 20, 2,047 or a random distance ahead, 100, 2,048 or a random distance
  behind, and an out-of-order TLP cut behind a lost one amid traffic. One NAK naming NEXT_RCV_SEQ - 1 within
  32 cycles, counter 4 at 13, the lost and cut TLPs delivered once.
- framing, two phases after a core reset: a far end with non-posted 4 and 4 (the derivative 8 and 8) must
  raise all three flags, a memory read offered on ``tl_tx_credit_np`` leaves within 200 cycles (12 measured),
  and reads and AtomicOps of at most four payload dwords use every header without waiting at the gate; a far
  end with half as many data credits as headers stops the AtomicOps exactly on the data credits.
- Three rx_link checks that accepted a NAK of either TLP now require the NAK of the good TLP ahead, as above.

On the RTL before the mend (e8d5096), in a scratch copy with the new bench, every new case fails in all three
configurations, and every other phase passes:

::

    seq 96 cut after its header, directly behind a TLP with 3 header and 1 payload dwords: no NAK within 300 cycles of the marker set, NAK 95 expected
    seq 149 numbered 20 ahead of the expected one, cut after dword 4: no NAK within 300 cycles...
    seq 139 cut after dword 4 behind a lost TLP: no NAK...
    credit flags p 1 np 0 cpl 1 with non-posted credits of 4 headers and 4 data, 1 1 1 expected

The derivative's run printed NAK 175 for seq 176 and non-posted credits of 8 and 8. The standard
configuration's faults check now brings back each fault by patch (tests/faults/abort_after_first_beat.patch,
nak_only_written.patch, np_flag_sixteen_credits.patch) and release 1.4's intake without the exactly-full guard
(tests/faults/drop_full_guard.py), and the bench must fail on each: 13 of 13 faults were caught in the
recorded run.

The bench lists took 39 s (standard), 33 s (fast) and 39 s (derivative) alone, and 40 s for the derivative in
its recorded sign-off run beside other jobs, at the 40 s guideline. Coverage is 99.35% of lines and 98.82% of
branches (derivative 99.36% and 98.67%). The mutants caught are 27 of 30 and 19 of 20 in each configuration,
with the same four survivors as before (10, 11, 21 and 93). Survivor 93 holds rx_dll's first-beat drop at 0,
which the bench can't reach, since rx_frame always sends an abort before the next TLP's first beat.

Not done: the message model of the protocol models (make model) still rolls back on a failed TLP that was never
written, which the specification no longer states. The duplicate and out-of-order counters (7 and 8) are left
unchecked for an aborted TLP, which the specification does not bound; the mended RTL counts none. The rx_link
cases run at a lane skew of 5 words, not 0, and the NAK is timed from the later lane's marker.

Base layout
-----------

``make layout`` (eight threads) took 8 min 4 s. Synthesis gave 37,357 cells. Before the hold ECO the fast grade
had +48.6 ps of setup at SS.

First layout: IR drop over the limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sign-off (standard grade) passed every check but two. The record check failed on the new setup
slack, as expected, and the IR drop failed:

::

    FAIL  ir           0 of 2 items passed, 678 s
            fail drop/VDD: 3.0713 % (at most 3), 21.5 mV at clkbuf_leaf_19_clock_tap_4 (168.642, 45.09)
            fail drop/VSS: 3.0864 % (at most 3), 21.6 mV at clkbuf_leaf_20_clock_tap_4 (168.642, 44.82)

The average drop was 0.99 mV. The worst nodes were the top rows of the channel between the receive buffer's
SRAMs and replay bank 0 (x = 149.4 to 169.1 um), at the channel mouth, where the tree had put the leaf buffers
of taps 3 and 4 (BUFx12f, about 20 uW each, 0.55 mW in the whole box). The rows there end at the SRAM halos,
and the nearest regular M5 pair stood 4.3 um (west end) and 4.7 um (east end) from a row's end. The M1 and
M2 rails bridge that at tens of ohms, so the drop was local. Release 1.4's layout had the same grid but no
leaf buffers at those row ends.

Fix (e752efb): flow/pdn.tcl adds an M5 pair just outside each SRAM halo, unless a regular pair stands within
0.6 um or the place lies over another macro. In the base that is four pairs (x = 111.18, 149.72, 168.59 and
222.06 um). The layout was built again from the floorplan, and the drop fell to 1.11% at the standard grade
(worst now at the SRAM centres, which carry the model's 5 mW each).

Closed layout
~~~~~~~~~~~~~

``signoff run --record`` of both grades on the working build of e752efb gave SIGNOFF PASS (29 checks at the
standard grade, 28 at the fast grade), and its figures are in runs/signoff.csv (8184b57).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1 (run eco3)
     - Release 1.5, standard
     - Release 1.5, fast
   * - setup, func SS / TT / FF
     - +101.0 / +185.6 / +233.3 ps, fast +28.3 ps at SS
     - +115.1 / +243.7 / +294.0 ps
     - +42.3 / +171.0 / +221.3 ps
   * - setup, scan SS
     - +204.1 ps
     - +186.8 ps
     - +186.8 ps
   * - hold, FF / SS / TT
     - +5.6 / +19.8 / +12.3 ps
     - +5.7 / +16.4 / +12.1 ps
     - the same
   * - power on the workload, TT (estimate)
     - 75.57 / 79.90 mW
     - 75.18 mW (goal 76.5)
     - 79.46 mW (goal 84.5)
   * - static IR drop (estimate)
     - 1.84% / 2.02%
     - 1.11%
     - 1.16%
   * - cell area
     - 9,651.2 um2
     - 9,634.1 um2 (goal 9,900)
     - the same
   * - hold buffers
     - 719
     - 708 (limit 1,000)
     - the same
   * - core_clk skew, insertion, lane end, SS
     - 43.7 ps, 212.9 to 293.5 ps, 267.1 ps
     - 42.1 ps, 197.3 to 272.1 ps, 254.6 ps
     - the same
   * - SLVT share
     - 8.1%
     - 7.6%
     - the same

The own checks (Gray buses, SLVT share, four-state reset on RTL and netlist, scan shift of all 16 chains, the
floorplan check and the global-route check with no gcell edge over capacity) passed on the same layout.

Derivative layout
-----------------

``make deep-layout`` with the same grid change took 13 min 12 s beside a sign-off run. ``signoff run
signoff/silistra_dll_deep.toml --record`` gave SIGNOFF PASS (28 checks, goals 12 of 12). An earlier build of
the mended RTL with the old grid had passed every check but the record, with 1.98% of drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative, run deep-01
     - Derivative, this run
   * - setup, func SS / TT / FF
     - +62.1 / +158.6 / +212.0 ps
     - +56.6 / +220.6 / +274.8 ps
   * - hold, FF / SS / TT
     - +5.6 / +17.2 / +11.4 ps
     - +5.5 / +20.4 / +11.5 ps
   * - power on the workload, TT (estimate)
     - 130.76 mW
     - 130.55 mW (goal 133)
   * - static IR drop (estimate)
     - 1.44%
     - 1.51%
   * - cell area
     - 11,448 um2
     - 11,394 um2 (goal 11,780)
   * - hold buffers
     - 1,061
     - 1,182 (limit 1,300)
   * - core_clk skew, insertion, lane end, SS
     - 48.4 ps, 233.5 to 320.5 ps, 294.3 ps
     - 43.1 ps, 217.8 to 301.2 ps, 266.2 ps
   * - global route, gcell edges over capacity
     - 4 on M6
     - 2 on M6

The own checks passed but the global-route check, which stays open on its two M6 edges (signoff/pending), and
the power report's hold-buffer count is within the derivative's limit.

The ppm runs (``make ppm-runs``: ppm_plus, ppm_minus and skew_beyond on the RTL and on the final netlist)
passed 6 of 6 at each grade and in the derivative, on the layouts above.

``make handoff`` in the working build of 81354a3 took 16 min 52 s beside a fresh clone's ``make signoff``:

::

    compare_lef: PASS: outline, pins, directions and pin shapes identical
    compare_slack: PASS: 12 figures, largest difference 0.000 ps, limit 2 ps
    timing models: one set for both grades, every arc within 0.5 ps
    SS: 1460 arcs differ by more than 2 ps
    TT: 1380 arcs differ by more than 2 ps
    FF: 1327 arcs differ by more than 2 ps
    ppm_runs: 6 passed, 0 failed

The arc differences are against release 1.4's tables, which release 1.4.1 kept; the layout is new, so the
timing models are too.

Fresh-clone make signoff
------------------------

A fresh clone of 8184b57, run with only PATH and an empty HOME on eight threads, took 78 min 19 s for
``make signoff`` beside other jobs (CI and ``make handoff`` ran during it). It rebuilt the same layouts
(base 6_final.def a20b8fcdb8f38a1f52572380b049fd65, 6_final.v 71b708f60856465bfa5512c0d074aa5f, derivative
6_final.def 973bf9ecbe60d65596889421ebbff0bb) and its record checks matched runs/signoff.csv:

::

    SIGNOFF PASS silistra_dll: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS silistra_dll_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS silistra_dll_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_grt: FAIL: 2 gcell edges over capacity

It ended with rc 2 on the derivative's global-route check alone, which is pending. Every other own check and
power report passed in both layouts.

What was not run
----------------

The release runs (``--release``), a fresh clone's hand-off and the integration notes' list of moved arcs were
not made for release 1.5, so it is not released. The derivative stays open as before on its global-route
overflow (signoff/pending).
