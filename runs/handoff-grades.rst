Hand-off grades: the views of both speed grades
===============================================

Release 1.4 is one layout sold at two core clocks, so ``make handoff`` now builds the views of the standard
grade (core_clk 0.8 ns) and the fast grade (0.72727 ns) in one command. Each SDC is written with its grade
fixed and read back with SPEED_GRADE unset, each grade's read-back is held to that grade's sign-off run,
and the timing models of the two grades are compared before one set ships. We ran it on the speed-01
layout and its two sign-off runs (record "Speed 01") at commit 0414fb0:

::

    make handoff FLOW_WORK=/var/cache/silistra/speed01/flow \
      SIGNOFF_OUT=/var/cache/silistra/speed01/signoff/silistra_dll \
      FAST_SIGNOFF_OUT=/var/cache/silistra/speed01/signoff/silistra_dll_fast HANDOFF_JOBS=3

It took 18 min 20 s and ended with rc 0. Lines from the run:

::

    FF: 1475 arcs differ by more than 2 ps
    SS: 1644 arcs differ by more than 2 ps
    TT: 1578 arcs differ by more than 2 ps
    compare_slack: PASS: 12 figures, largest difference 0.000 ps, limit 2 ps      (each grade)
    timing models: one set for both grades, every arc within 0.5 ps
    ppm_runs: 6 passed, 0 failed                                                   (each grade)
    compare_lef: PASS: outline, pins, directions and pin shapes identical

Scan mode through the clock gates
---------------------------------

The kit's ICG cells pass CLK to GCLK through an arc conditioned on ``(ENA) + (!ENA * SE)``. OpenSTA leaves
that arc out where the scan SDC holds scan_en at 1, so the 13,299 registers behind clock gates got no clock
in scan mode. The hand-off's SDC writer therefore took the mean clock arrival over the other registers
alone, and the scan SDCs of the first layout's hand-off (commit e988b89) named other reference pins than
sign-off reads (rx_clk0 at SS: ``u_lane_rx0.in_word_q[24]`` where sign-off has
``u_lane_rx0.g_entry[14].word_q[10]``). The flat read-back left those registers untimed.

Fix: the SDC writer and the flat read-back read copies of the kit's sequential libraries without that one
condition (ten arcs in each file). The scan SDCs' reference pins now equal those of sign-off's
effective.sdc, and the flat read-back fails on any register other than a spare flop that gets no clock.
With the kit's own libraries it now fails with "13299 register clock pins get no rising clock edge in scan
mode". The rows below before the fix are sessions on the first layout's hand-off files, and the last is
this run. Scan mode at the standard grade, worst setup and hold in ps:

==========================================  =================  ================
Session                                     SS                 FF
==========================================  =================  ================
sign-off                                    187.746 / 11.472   425.542 / 6.039
kit libraries, old scan SDC                 317.721 / 20.558   477.645 / 6.288
copied libraries, old scan SDC              187.746 / 7.794    425.542 / 1.465
copied libraries, SDC written with them     187.746 / 11.472   425.542 / 6.039
==========================================  =================  ================

Worst slack against sign-off
----------------------------

Each of the 24 flat read-backs (two grades, two modes, three corners) read its shipped SDC on the shipped
netlist and SPEF. Its worst setup and hold slack equals the figure of its grade's sign-off run
(report.json) to 0.001 ps, and its clock periods equal those of the run's effective.sdc. The fast run's
extraction is the shipped SPEF apart from its date line. Read-back and sign-off, ps:

======  ======  ===================  ===================
Mode    Corner  Standard, setup      Fast, setup
                / hold               / hold
======  ======  ===================  ===================
func    SS      107.797 / 11.472     35.067 / 11.472
func    TT      190.569 / 11.457     117.839 / 11.457
func    FF      236.978 / 6.039      164.248 / 6.039
scan    SS      187.746 / 11.472     187.746 / 11.472
scan    TT      341.533 / 11.457     341.533 / 11.457
scan    FF      425.542 / 6.039      425.542 / 6.039
======  ======  ===================  ===================

The comparison failed as it should on two bad inputs: the fast grade's read-backs against the standard run
(func setup 72.730 ps apart at every corner, nine clocks of other periods) and a copy of the standard run's
report.json without hold_slack_scan_FF_ns.

Timing models
-------------

The fast grade's models agree with the standard grade's at every entry of every table: 948 arcs with 2,940
tables at each corner, and 86,694, 86,939 and 89,990 entries at SS, TT and FF. The largest difference is
0.0001 ps, on the minimum_period arcs, so one set ships (readback/liberty_grades.txt). A copy of the fast SS
model with one entry of tl_tx_data[0]'s setup table moved by 1 ps failed the comparison, and the shipping
rule then shipped a set for each grade. The shipped models are byte for byte those of the first layout's
hand-off, so 1,644, 1,578 and 1,475 of their 1,864 arcs moved by more than 2 ps against release 1.3 at SS,
TT and FF, as before. The block read-back in its wrapper came within 1.3 ps of flat timing at every compared
port in both grades.

ppm runs
--------

All twelve runs passed, and the RTL and the shipped netlist gave the same figures in each:

===========  ==========  ========  ======  ===========  ==========  =============  =============
Run          Grade       Skew ns   Cycles  tl_rx words  rtr frames  Lane 0 skip    Lane 1 skip
                                                                    ins. / drop.   ins. / drop.
===========  ==========  ========  ======  ===========  ==========  =============  =============
ppm_plus     standard    +19.201   81,072  39,832       1,910       0 / 24         0 / 24
ppm_minus    standard    -19.200   81,085  40,208       1,904       25 / 0         25 / 0
skew_beyond  standard    +20.000   81,038  39,575       1,934       0 / 23         0 / 23
ppm_plus     fast        +17.455   81,084  39,318       1,956       0 / 25         0 / 25
ppm_minus    fast        -17.455   81,156  38,856       1,961       24 / 0         24 / 0
skew_beyond  fast        +18.182   81,084  39,200       1,944       0 / 25         0 / 25
===========  ==========  ========  ======  ===========  ==========  =============  =============

At the fast grade the block's counters read 23 drops on each lane in ppm_plus and skew_beyond, and 24
repeats on each lane in ppm_minus.

Not run
-------

- doc/liberty-changes-1.4.rst was not written, since speed-01 is not the release layout. ``make
  liberty-changes`` ran into build/ on this hand-off and wrote the list with the note on release 1.3.1.
- The Gray bus reports read the functional SDC at the grade of the environment. They report datapath
  delays, which the grade does not change.
- The timing models and their block read-back cover func mode alone, as before.
