Bench grades: the testbench at 0.8 ns and 0.72727 ns
====================================================

Release 1.4 is one netlist sold at two core clocks, and sign-off runs the bench with ``+period_ns`` at the
first clock's period of each design file: 0.8 ns for ``design.json`` and 0.72727 ns for
``design_fast.json``. Until now the bench kept both recovered clocks at 0.79976 or 0.80024 ns and counted
lane skew in words of 0.8 ns, so at 0.72727 ns the lanes would have run 9% slow against core_clk.

The bench now takes every lane figure from the core period:

- rx_clk0 and rx_clk1 run at the core period less or plus 300 ppm (0.79976 and 0.80024 ns, or 0.72705 and
  0.72749 ns), and twice as fast where a run boosts a lane.
- The skew between the lanes is counted in core periods, so the tolerated skew of 24 words is 19.2 ns or
  17.45 ns. ``scripts/ppm_runs`` takes the period from the design file, passes it to the simulator and
  expects that skew within the bench's own 2 ps.
- hclk stays at 2.5 ns. The acknowledge round trip (800 ns), the far end's delays and the credit loop stay
  in nanoseconds, as the host gives them.
- The minimum reset lengths were already 16 periods of each clock that a reset must clear, so they follow
  the period without change.

``make bench-long`` now runs at the first clock's period of ``DESIGN_JSON``, so skew_beyond runs at either
grade.

New figures
-----------

The workload prints the mean spacing of 256-byte writes beside the medians, at the lane outputs
(``tx_tlp_mean_cycles``) and at ``tl_rx`` (``rx_tlp_mean_cycles``), in hundredths of a cycle. ACKs that
free several TLPs at once gather a stall into one long gap, which the median does not show.

In the workload the far end's ACK reaches the lane inputs at most 800 ns after the TLP's first word left the
lane outputs, and usually earlier, since it goes out with the far end's own traffic. The workload now prints
that round trip:
a mean of 722 ns and a largest of 771 ns at 0.8 ns, 721 ns and 763 ns at 0.72727 ns. The replay buffer
holds 30 TLPs of 34 words, and each holds its space for the round trip plus about 20 cycles, so a round
trip up to about 1,060 cycles keeps the rate. That is 771 ns at 0.72727 ns, so the workload shows no stall
at either grade and its mean stays near 36.75.

The rates run therefore adds 4,000 cycles of 256-byte writes in which every ACK reaches the lane inputs
800 ns after its TLP left (measured mean 800.0 ns, largest 800.4 ns), and prints their median and mean
spacing. At 0.72727 ns 800 ns is 1,100 cycles, each TLP holds its space for about 1,120 cycles against
30 x 36 = 1,080, and we expected a mean of 37.3 to 38 cycles with the median still at 36:

::

    22119.553 ns acknowledge round trip of 79 TLPs: mean 799.8 ns, largest 800.2 ns
    FIGURE tx_tlp_800ns_cycles 36
    FIGURE tx_tlp_mean_800ns_cycles 37.32

Figures of the bench list
-------------------------

Both configurations ran ``signoff run ... --only design,bench``. The run before the change was at 5a81673
(build/signoff/bench-std-before), the runs after it at fe70c0e (build/signoff/bench-std and bench-fast).
Every run passed.

==============================  ==================  =================  =====================
Figure                          0.8 ns, before      0.8 ns, after      0.72727 ns, after
==============================  ==================  =================  =====================
bench_tx_tlp_cycles             36                  36                 36
bench_rx_tlp_cycles             36                  36                 36
bench_tx_tlp_mean_cycles        (not printed)       36.75              36.74
bench_rx_tlp_mean_cycles        (not printed)       36.57              36.57
bench_cycles                    13,254              13,254             13,396
bench_ack_cycles                21                  21                 21
bench_rx_credit_loop_ns         800                 800                800
bench_rx_rate_800ns_gbps        31                  31                 30
bench_tx64_tlp_cycles           12                  12                 12
bench_tx_tlp_800ns_cycles       (not printed)       36                 36
bench_tx_tlp_mean_800ns_cycles  (not printed)       36.07              37.32
==============================  ==================  =================  =====================

At 0.8 ns we compared every run's log with the run before the change. Apart from the new lines, the
phases added to the framing and rates runs, and the third decimal of the skew in the PPM summary, every
line is the same.

The receive rate at 0.72727 ns is 29.57 Gb/s (30.72 Gb/s at 0.8 ns) over a loop of 800.4 ns, of which the
block takes 71.1 ns (78.2 ns at 0.8 ns). The rate is counted over 8,000 cycles, which is exactly eight
loops at 0.8 ns but 7.3 loops at 0.72727 ns. The far end sends its 12 TLPs per loop in a burst, and the
window holds seven bursts, 84 TLPs in 5,818 ns, which is exactly the 29.57 Gb/s measured. The figure passes
the bench's bound of 85% of the credit limit.

PPM runs
--------

``make ppm-runs`` ran on the RTL and on a synthesized netlist of release 1.4 (copied from the main
build, SHA-256 beginning b681f751a06b), at 0.8 ns with ``design.json`` and at 0.72727 ns with
``PPM_DESIGN=design_fast.json``, both at fe70c0e. All twelve runs passed, and the RTL and the netlist gave
the same figures in every run. At 0.8 ns the counts are exactly those of the same target at 5a81673,
before the change. The skip figures are the net corrections from clock edges, and the counts are those of
the block's skip-word counters.

===========  ==========  ========  ======  ===========  ==========  ==========  =============  ===============
Run          Period ns   Skew ns   Cycles  tl_rx words  rtr frames  Skip net    Lane 0 count   Lane 1 count
                                                                    per lane    drop / repeat  drop / repeat
===========  ==========  ========  ======  ===========  ==========  ==========  =============  ===============
ppm_plus     0.8         +19.201   81,072  39,832       1,910       24 dropped  24 / 0         23 / 0
ppm_minus    0.8         -19.200   81,085  40,208       1,904       25 added    0 / 24         0 / 24
skew_beyond  0.8         +20.000   81,038  39,575       1,934       23 dropped  23 / 0         23 / 0
ppm_plus     0.72727     +17.455   81,084  39,318       1,956       25 dropped  23 / 0         23 / 0
ppm_minus    0.72727     -17.455   81,156  38,856       1,961       24 added    0 / 24         0 / 24
skew_beyond  0.72727     +18.182   81,084  39,200       1,944       25 dropped  23 / 0         23 / 0
===========  ==========  ========  ======  ===========  ==========  ==========  =============  ===============

``make bench-long`` ran skew_beyond on the RTL for 22,000 cycles at both periods at fe70c0e, and both
passed (+20.000 ns and +18.182 ns at the pins, six drops counted on each lane).

DLLPs beside ACK and NAK, and reserved body bits
------------------------------------------------

The framing run has three new parts, after the reserved types and type bit errors:

- Six rounds each hold four TLPs and send one ACK or NAK naming the second. In four rounds it sits first or
  second in a frame beside a reserved type with a good CRC (04, 84, 14 and 44, each naming the newest TLP),
  and in two it is alone with reserved bits 23:12 set. A taken ACK leaves the last two held, and a NAK
  older than every held TLP then replays exactly those two. A taken NAK replays them itself.
- Four UpdateFCs with reserved bits 15:12 set, alone or on either side of a reserved type, each grant one
  more posted header, and exactly one more posted TLP must leave after each.
- A link start on InitFCs with reserved bits 15:12 set must come up with their credits: two non-posted
  headers, which the far end never returns, and infinite credit of the other types.

Counter 9 must read 0 after each part. Each check was seen to fail on a copy of the RTL with a fault made
by hand at 010b3fb:

- an ACK or NAK with reserved bits dropped ("ACK naming seq 247 with reserved bits 253: starts 246 247 248
  249 246 247 248 249"),
- an UpdateFC or InitFC with reserved bits dropped (four errors "1071 posted TLPs sent, 1072 granted" and on,
  then "link does not come up"),
- type 04 taken as an ACK ("ACK naming seq 231 after reserved type 04: starts 230 231 232 233").

Failures
--------

The first run of the bench list at 0.72727 ns, at 67f78cf, failed in reset_ahb:

::

    11935.370 ns ERROR SKIP_DROP0 reads 80 and 21 across reset 2 at step 0, 66 to 100 drops expected

The check bounded the drops counted after a clearing read by the skip words sent after the read had
ended. The interface notes (section "Registers") count a drop up to seven core cycles after the edge that
loads its word, so words sent shortly before the clear may be counted after it. At 0.72727 ns the bus read
spans more core cycles, and up to three such drops showed. The bound now starts eight core cycles before
the read begins, in both places that clear the drop counters before a reset (1f87d4e). The lower bounds are
unchanged. With the old bound the run fails at 0.72727 ns, and at 0.8 ns it passes either way.

Run time of the bench list
--------------------------

Sign-off reports the simulation time of the twelve runs together (``rtl_simulation_s`` in report.json), run
four at a time. The machine carried other jobs at a load of 2 to 18 on 15 cores, and its speed moved the
figure by a quarter or more: the ahb run alone took 8.1 s to 12.8 s at fe70c0e.

================  ==========  ===================================================
Commit            Period ns   Simulation of the twelve runs, in the order run
================  ==========  ===================================================
5a81673           0.8         53.4 s (ahb 23.3 s)
54257c9           0.8         37.0 s
b082bda           0.8         29.1 s, 38.8 s
b082bda           0.72727     38.7 s, 34.4 s
010b3fb           0.8         31.7 s, 40.3 s
010b3fb           0.72727     39.2 s, 35.6 s
fe70c0e           0.8         35.0 s, 34.8 s (ahb 10.5 s, framing 5.5 s)
fe70c0e           0.72727     33.4 s, 36.4 s (ahb 10.2 s, framing 5.3 s)
================  ==========  ===================================================

Three changes gave the time back, and none drops a check:

- A wait on an expression with the caller's ticket added a trigger at every call site of the bus, service
  and reset requests, 229 in all, and the simulator evaluates every trigger at every step. The requests now
  wait on changes of their done counts (54257c9). Every log stayed the same.
- The ahb run changes lane words at the recovered-clock edge itself instead of 60 to 360 ps after it
  (010b3fb), and runs its core_clk step at the falling edge of core_clk instead of a quarter period after
  the rising edge (09c6240). That leaves three simulation steps per core cycle of its 200,000 cycles of
  counter saturation instead of six. Run alone, best of three each, the ahb run went from 15.3 s to 8.6 s.
- The workload runs the same way (fe70c0e).

We kept these two settings to the runs whose logs stayed the same at both periods. In the other runs the
far end's words meet the core_clk step in another order, and the traffic changes.

The ahb run still takes a third of the list. Its counter saturation needs some 66,000 cycles with the lanes
at twice their rate for the symbol errors and drops, 66,000 with the lanes stopped for the repeats, and
65,536 DLLPs at one a cycle, and these can't share link slots.

Mutants and coverage
--------------------

The mutation run at fe70c0e caught 27 of 30 mutants drawn over all modules and 19 of 20 in control logic,
with the same four survivors as release 1.3.1. Coverage reached 99.35% of lines (1,693 of 1,704) and
98.82% of branches (670 of 678), as in release 1.3. Runs at b082bda and 010b3fb, before the last changes
to the bench's timing steps, gave the same counts and survivors.

None of the survivors can be told from the design by a behaviour that the specification states at the
ports:

- 9, ``u_ahb_slave.u_core_rst_sync.stage1_q`` stuck at 1. The register interface's refusal window lies
  inside the handshake reset's while core_clk's period is at most 0.4 of hclk's, which is 0.32 in the
  standard grade and 0.29 in the fast grade.
- 10, ``~lane_reset`` stuck at 1 in the bonding condition. It moves a counted loss of bonding by one core
  cycle at the boundary of a lane reset, and the specification's "Deskew and bonding" leaves that latency
  open.
- 21, a constant bit of the continuation header. Such a header needs a TLP of more than 128 link dwords,
  which the interface notes forbid.
- 93, ``in_valid_q && in_sop_q`` stuck at 0 in ``u_rx_dll.drop_open``. Receive framing always aborts an
  open TLP no later than the next start beat, so the link layer never sees a start while a TLP is open.

Open
----

- The receive rate over the 800 ns loop is counted over 8,000 cycles, a whole number of loops only at
  0.8 ns.
- The bench list measured 29.1 s to 40.3 s across the runs above, over 40 s once. The machine's speed
  moves it by a quarter or more, so the margin under 40 s is not assured.
