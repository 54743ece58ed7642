Release 1.4.1: fresh clone, hand-off and release runs
=====================================================

Release 1.4.1 is commit f44bd19: release 1.4's layout with ECO 3 (record "ECO 3: replay buffer exactly full,
metal-only (release 1.4.1)"). We cloned it afresh and ran ``make signoff`` with only PATH and an empty HOME
on eight threads, then ``make handoff`` and the release run of each configuration in the same clone. The
hand-off and the two release runs started once the clone's sign-off of release 1.4.1 had ended, beside its
layout and sign-off of the derivative; CI's check of the same sources ran beside the first hour.

Fresh-clone make signoff
------------------------

``make signoff`` on a fresh clone of f44bd19 took 2 h 11 min 19 s (7,879 s) and ended with rc 2. Its only
failure is the derivative's global-route check (four M6 edges over capacity), the pending item of release
1.5; the derivative gave SIGNOFF PASS (29 passed) with its working build's DEF (MD5
4d8b9cb077521d523a1287d4642757f8). The run is about an hour longer than the last fresh clone's 74 min,
since it adds release 1.4.1's layout, equivalence and two sign-off runs, and CI's check and the hand-off
ran beside it for part of the time.

The layouts are the working build's. Release 1.4's synthesized netlist is MD5
1683bdc7c6ac68b919f793736babc98f, its 6_final.v 2d64f16138138644a8957ee6395699ad and its 6_final.def
e7d198397040bcced96b1d6e0bd267c2, release 1.4's own checksums. Release 1.4.1's 6_final.v is
10fa0ace0f4caf7446a36d9d95dd17f0 and its 6_final.def 514c770db2ac00be953c1f54709add4b, and its patched copy
synthesizes to ec25d7a025e665121c72216d05efb0c0.

The verdict lines of the two releases:

::

    SIGNOFF OPEN silistra_dll (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF OPEN silistra_dll_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS silistra_dll_eco3: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS silistra_dll_eco3_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4's two configurations are open only on the listed erratum: the run test=tx_replay with
``+size_checks`` fails on the exactly full replay buffer, and with it the gate simulation's runs of that
test, coverage and the mutant runs, which need every run to pass. Every other check of release 1.4 passes,
and so do its own checks (clock, Gray and power reports, SLVT share, four-state reset, scan shift and global
route). Release 1.4.1 passes at both grades with goals 11 of 11 and 14 of 14, and its record rows matched
(26 of 26). The ECO's steps in the same run:

::

    Verdict: EQUIVALENT (exit 0)                     make eco-equiv
    Verdict: NOT-EQUIVALENT (exit 1)                 make eco-equiv-fault, the guard's NAND3 turned into a NOR3
    clock_report: PASS (both grades)
    gray_report: PASS: every Gray pointer bus within 640.0 ps and a spread of 200.0 ps
    vt_share: PASS: SLVT share 8.1%, limit 25%
    xcheck: PASS (RTL and final netlist)
    SCAN PASS all 16 chains
    pass  spares: every used spare is in the list of used spares (0 not)
    pass  spares: every spare in the list is used (all 13 are)
    check_grt: PASS: no gcell edge over capacity

Hand-off
--------

``make handoff`` built release 1.4.1's views in the clone and read them back: rc 0 in 26 min 38 s, beside
the derivative's part of ``make signoff``. Its manifest names commit f44bd19 and lists 93 files with their sizes and SHA-256.

::

    compare_lef: PASS: outline, pins, directions and pin shapes identical      (against release 1.4's pin table)
    FF: 0 arcs differ by more than 2 ps
    SS: 0 arcs differ by more than 2 ps
    TT: 0 arcs differ by more than 2 ps
    compare_slack: PASS: 12 figures, largest difference 0.000 ps, limit 2 ps   (standard grade)
    compare_slack: PASS: 12 figures, largest difference 0.000 ps, limit 2 ps   (fast grade)
    timing models: one set for both grades, every arc within 0.5 ps
    ppm_runs: 6 passed, 0 failed                                              (standard grade, skew 19.200 ns)
    ppm_runs: 6 passed, 0 failed                                              (fast grade, skew 17.454 ns)

The abstract is release 1.4's, so the chip's floorplan keeps it, and no arc of the timing models moved by
more than 2 ps against release 1.4's tables, so the integration notes' list of changed arcs is empty. The
GDS differs from the working build's hand-off in its bytes, since the merge writes its own dates; the DEF
and netlists behind it are the same.

Release runs
------------

``signoff run CONFIG --release`` in the clone, the standard grade first:

::

    signoff run signoff/silistra_dll_eco3.toml --release        rc 0, 17 min 26 s
    SIGNOFF PASS silistra_dll_eco3: 31 passed; not applicable: antenna, rebuilt, levels
    signoff run signoff/silistra_dll_eco3_fast.toml --release   rc 0, 18 min 50 s
    SIGNOFF PASS silistra_dll_eco3_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is open in either configuration: no pending row names silistra_dll_eco3 or silistra_dll_eco3_fast.
Both record checks matched the recorded figures (26 of 26), and the faults of the standard grade (the spare
left out of the list of used spares, and release 1.4's intake in release 1.4.1's RTL) were caught.

What failed or went unchecked
-----------------------------

- The hand-off, the release runs and the derivative's layout and sign-off ran side by side, so their times
  are not those of a quiet machine.
- The mask list (``make mask-list``) ran in the working build on the same two layouts (record "ECO 3",
  section "Masks"), not in the clone.
