Power 02: release 1.2, power and area recovery
==============================================

Release 1.2 takes ECO 1 into the sources and is built from synthesis. Its function, bench, pins and outline
are release 1.1's. The changes follow the breakdown of runs/power-01.rst: clock gates on the register groups
that were clocked while idle, hold repair without padding, scan chains ordered by clock leaf after the tree,
leaves of 30 sinks, and a last hold ECO on sign-off's parasitics.

Trials
------

Each trial ran the flow from the stage it changed and then the sign-off command's slack, electrical and power
checks (``--only slack,electrical,power``), which give the figures below. Trials 1 to 4 start from the
placement of the release 1.2 sources before the clock gates (commit ce3d659, built as b0), trials 5 and 6
from the sources with the gates (commit b057d6b). Power is at the typical corner on the workload, an estimate
because of the SRAM model. Hold buffers are counted in the final DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Power (mW)
     - Clock network (mW)
     - Registers (mW)
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
   * - b0
     - release 1.1's flow on the release 1.2 sources, full sign-off
     - 80.42
     - 9.07
     - 14.16
     - +48.5
     - +5.1
     - 2,150
   * - 2
     - scan order by leaf, hold repair to 3 ps without padding
     - 78.93
     - 8.94
     - 13.20
     - +37.3
     - -5.8
     - 529
   * - 3
     - 2 with power recovery on global routes (setup margin 8 ps)
     - 78.84
     - 8.94
     - 13.17
     - +24.6
     - -4.5
     - about 540
   * - 4
     - 2 with leaves of 30 sinks
     - 78.27
     - 8.34
     - 13.18
     - +30.0
     - -3.4
     - 525
   * - 5
     - clock gates, 2 and the hold ECO on sign-off's parasitics
     - 75.23
     - 8.41
     - 10.36
     - +20.6
     - +2.6
     - 604
   * - 6
     - 5 with leaves of 30 sinks
     - 75.03
     - 8.21
     - 10.39
     - +35.1
     - +3.2
     - 493

Sign-off's clock group is the tree's buffers, inverters and gates; its sequential group holds the flops with
their clock pins.

Scan order. The chains had been stitched by location after the first global placement, and the placement
that followed pulled the links apart: the placed half-perimeter wire length fell from 627,000 to 355,000 um
when the chains were ordered by leaf after the tree (same placement), and the routed wire length from
684,000 to 401,000 um. On that placement the SI pins that missed hold before repair fell from 107 to 13 at
the fast corner, on placement estimates.

Hold. Without padding the hold repairs inserted 529 buffers instead of 2,150, but the routed layout then
missed hold at the fast corner by up to 5.8 ps at 11 ends (SRAM write data, scan links). The flow's own
extraction put the gated clock branches up to 9 ps earlier than sign-off's parasitics did: on one scan link
between two deskew entries the flow read +17.4 ps and sign-off -4.5 ps, and the flow reading sign-off's SPEF
of each corner gave sign-off's clock arrivals. A repair on the flow's extraction therefore left the misses.
The hold ECO (flow/hold_eco.tcl) times the final layout on sign-off's parasitics, inserts buffers where an
end misses 3 ps with every placed cell locked, and routes only their nets again. In trial 6 it added 51
buffers and took hold from -5.3 to +3.2 ps. A scan input link then missed by 0.4 ps in shift mode on a
trial of the ECO, so the ECO has a second pass on the shift-mode constraints.

Power recovery gave 0.08 mW for 12.7 ps of setup slack and was left out. The recovery keeps the estimate's
worst slack, which was 13.4 ps on global routes, so it found little room. Leaves of 30 sinks took 0.6 mW off
the clock network with core_clk skew 51 ps at SS and insertion at most 294 ps, and were taken.

The clock gates took 2.8 mW off the flops (sign-off's sequential group, 13.2 to 10.4 mW) and cut 3,455
synthesized cells (40,759 to 37,304), most of them hold multiplexers.
