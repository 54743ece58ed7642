Release 1.3
===========

Release 1.3 is release 1.2's function with the ID register's revision field held by tie cells, 654 spare
cells across the floorplan and the bench's reserved-DLLP rounds (runs/spares-01.rst). Its layout sources
(RTL, constraints, flow and settings) have not changed since commit 7f30045; the later commits add the
sign-off record, the hand-off read-back of spare flops, pictures, run records and notes.

We cloned the project afresh at commit 9cf01d7, linked an empty build folder under /var/cache, and ran
``make signoff`` with an empty HOME, on the Makefile's eight threads. The clone was then brought to commit
255a9e2, whose hand-off read-back counts the spare flops apart, and ``make handoff`` and the release run
ran there on the same build, side by side. The record check compares with runs/signoff.csv, which the
sign-off run with ``--record`` on the working build of the same layout sources wrote.

``make signoff``
----------------

Synthesis, the layout to GDS with the hold ECO on sign-off's constraints and parasitics, the sign-off
command, the own clock report, the own checks and the power report, in 30 minutes 21 seconds:

::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       7 of 7 items passed, 117 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS silistra_dll: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    clock_report: PASS
    gray_report: PASS: every Gray pointer bus within 640.0 ps and a spread of 200.0 ps
    vt_share: PASS: SLVT share 4.9%, limit 25%
    xcheck: PASS                 (RTL)
    xcheck: PASS                 (final netlist)
    scan_shift: PASS             (16 chains, 87 spare flops off the chains)
    all checks passed            (floorplan and scan check, spares and revision field included)
    check_grt: PASS: no gcell edge over capacity
    848 instances named hold* in the final DEF, limit 1000.
    exit 0                       (make signoff)

Inside ``make signoff`` the hold ECO runs the sign-off command's slack check twice on the routed layout.
The first read -3.1 ps of hold and so printed SIGNOFF FAIL for that one check: it is the ECO's input. The
functional pass added 154 buffers. The second read +6.0 ps, and the shift pass added none.

The goals: power 75.010 mW (at most 75.5), cell area 9,580.3 um2 (at most 9,700), setup +54.1 ps (at least
+20), hold +5.8 ps (at least +3), the bench's throughput and latency (36, 36 and 21 cycles) and the die
area. The record check found every figure of runs/signoff.csv again. Coverage is 99.35% of lines and
98.82% of branches, and the mutation check caught 27 of 30 (90%) and 19 of 20 in control logic (95%): the
DLLP-slot mutant that survived release 1.2 is caught by the framing run, and the survivors are 9, 10, 21
and 93, studied in runs/eco1.rst. The rtl check rests 200 of 50,688 compare points on random cycles.

``make handoff``
----------------

At commit 255a9e2 on the same build, in 9 minutes 23 seconds, beside the release run: every view into
build/handoff, each read back, the comparisons with release 1.2's tables and the ppm runs.

::

    compare_lef: PASS: outline, pins, directions and pin shapes identical
    compare_liberty: PASS: the same arcs; differences listed       (SS: 1551 arcs differ by more than 2 ps)
    compare_liberty: PASS: the same arcs; differences listed       (TT: 1469)
    compare_liberty: PASS: the same arcs; differences listed       (FF: 1387)
    ppm_runs: 6 passed, 0 failed

The flat read-back of each mode and corner counts 16,761 register clock pins, 87 of them on spare flops
with no clock, and in scan mode 13,299 behind clock gates, as in release 1.2. The ppm runs on the RTL and
the shipped netlist dropped and repeated the same skip words as release 1.2's (ppm_plus 24 drops on each
lane, ppm_minus 25 repeats, skew_beyond 23 drops). The GDS reads back at 318.600 x 82.890 um with its 291
cells. The arcs that moved are listed in the integration notes, generated from this hand-off by ``make
liberty-changes``.

The first ``make handoff`` on the working build, at commit 9cf01d7, failed its flat
read-back: "87 register clock pins get no rising clock edge in func mode, such as
spare_bandeast_1_flop_1/CLK". The read-back now counts the spare flops apart and fails if one gets a clock
edge. The arc-change list then failed on a file name (``liberty_against_release_1_2``) and reads the
hand-off's own names since commit 758213a.

``signoff run --release``
-------------------------

At commit 255a9e2, into build/signoff/release, in 17 minutes 42 seconds (beside ``make handoff``):

::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       9 of 9 items passed, 239 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS silistra_dll: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All nine fault rows were caught, the two release-only rows (the Gray detour and the RVT clock tree)
among them, and the new row that takes lane 1's spares out of the detailed placement, which the floorplan
check fails with "FAIL  spares: 0 groups in region lane1, 2 planned".

After the release runs
----------------------

The clean-checkout CI run at commit 9065bfe failed its floorplan check on the global placement: one
register that global placement left over a replay macro stood 38.3 um from the nearest spare group, over
the 36 um that the check then allowed before legalization. The check now holds the plan's 34.5 um and
leaves out registers that stand over a macro before legalization. Run again on this release's final DEF
(the clone's and the working build's are byte for byte the same), it passes with the worst register
32.6 um from a group. The clean-checkout CI run at commit 55a250a, with only PATH and an empty HOME,
then passed 5 of 5 steps in 6 minutes 0 seconds.

Not checked
-----------

- Sign-off's own notes stand as in release 1.2: crossings in scan mode only shift, the DRC deck ran on 58 of
  the die's 288 windows, the kit has no LVS deck, and power and IR drop rest on the SRAM model.
- The hand-off read-back's branch that fails a spare flop with a clock edge was not seen failing.
- The metal-only trial ran on the working build of the same layout sources, not on this clone's build.
