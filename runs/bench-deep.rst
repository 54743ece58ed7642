Bench for the deep-buffer derivative
====================================

The deep-buffer derivative covers an acknowledge round trip and a credit loop of 1.6 us, twice release
1.4's, with a 16 KB replay buffer, a 256-entry replay index and an 8 KB receive buffer. The bench takes the
derivative's sizes, ID, credits and ``REPLAY_TIMEOUT`` reset from the reference model, which follows the
define ``SILISTRA_DLL_DEEP_BUFFERS`` as the RTL does. The bench was written from the interface notes and the
specification's section "Deep-buffer derivative", at 860ed6e, 7d6ea7e and b32d4a7.

Changes to the bench
--------------------

- ``+round_trip_ns=N`` (default 800) sets a longer round trip and credit loop for the rates run. At 800 the
  run is release 1.4's. At any other value the run adds, after release 1.4's phases, the receive rate over
  four whole credit loops of N and the spacing of 64-byte and of 256-byte writes with every ACK at the lane
  inputs N after its TLP left. The far end adds to the block's own part of the loop what makes up N, and
  the run fails if the measured loop or the mean round trip is more than 1% off N, or if the rate falls
  below 85% of the credit bound. It prints ``rx_rate_Nns_gbps`` (to 0.01 Gb/s, so that rounding can't lift
  30.0 over the goal), ``tx64_tlp_mean_Nns_cycles``, ``tx_tlp_Nns_cycles`` and ``tx_tlp_mean_Nns_cycles``.
  Sign-off's goals judge them.
- ``+size_checks`` adds four phases, sized from the model (next sections).
- The receive-buffer fills of the rx_link run use every advertised credit of the model. In release 1.4 they
  send exactly the TLPs they sent before. In the derivative they leave the same 4 entries free, so the
  13-dword write that follows still fills the buffer, with four of the eight non-posted TLPs as FetchAdds
  (4-dword header, one payload dword), the only non-posted TLPs with data whose entries equal their credits.
  The duplicate count and the receive credit bound also come from the model.
- The new phases run with the workload's coarse steps, which save simulation time. With them and one drain
  for the three long-loop phases instead of three, the rates run's 1.6 us figures moved by at most 0.01
  cycle (``tx64_tlp_mean_1600ns_cycles`` 11.52 to 11.53).

The derivative's list in ``design_deep.json`` runs rates with ``+round_trip_ns=1600`` and rx_link and
tx_replay with ``+size_checks``. Release 1.4's two lists are unchanged.

Release 1.4's logs
------------------

Every run of ``design.json`` at 0.8 ns and of ``design_fast.json`` at 0.72727 ns was recorded with ``signoff
run ... --only design,bench`` at b84c4ff, before any change (build/signoff/ref-std and ref-fast), and again at
860ed6e and at b32d4a7 (new-std, new-fast, std-final, fast-final). We compared the 24 logs line by line.
Every line is the same, and so are the sign-off figures, except:

==========================================================  =====================  =========================
Line                                                        Logs                   Reason
==========================================================  =====================  =========================
``- .../silistra_dll_tb.sv:236: Verilog $finish``, now 238  all 24                 two declarations added
                                                                                   above ``finish_run``
the simulator's walltime and cpu lines                      all 24                 the simulator's own time,
                                                                                   which moves with the load
==========================================================  =====================  =========================

Both lists passed at each commit. The merge of main between b84c4ff and 860ed6e brought the derivative's RTL
with ``DEEP_BUFFERS`` at 0, so the same comparison also shows that release 1.4's configuration keeps its
results on the new sources.

Figures
-------

From ``signoff run signoff/silistra_dll_deep.toml --only design,bench`` (deep-final) and
``signoff/silistra_dll.toml`` (std-final), both at b32d4a7:

===============================  ==========  ===============  ===========
Figure                           Derivative  Goal             Release 1.4
===============================  ==========  ===============  ===========
ack_cycles                       21          at most 28       21
tx_tlp_cycles                    36          at most 36       36
rx_tlp_cycles                    36          at most 36       36
tx_tlp_mean_cycles               36.75                        36.75
rx_tlp_mean_cycles               36.57                        36.57
rx_credit_loop_ns                800                          800
rx_rate_800ns_gbps               61                           31
tx64_tlp_cycles                  12          at most 12       12
tx_tlp_800ns_cycles              36                           36
tx_tlp_mean_800ns_cycles         36.07                        36.07
tx_tlp_1600ns_cycles             36          at most 36       (not run)
tx_tlp_mean_1600ns_cycles        36.07       at most 36.5     (not run)
tx64_tlp_mean_1600ns_cycles      11.53       at most 12       (not run)
rx_rate_1600ns_gbps              30.72       at least 30      (not run)
===============================  ==========  ===============  ===========

The measured loop was 1,600.5 ns and the mean round trips 1,599.9 ns (largest 1,600.5 and 1,600.8 ns).
Only ``--only design,bench`` ran, so the goals check did not judge these figures.

Release 1.4 at 1.6 us
---------------------

``make bench-sim BENCH_TEST=rates BENCH_ARGS="+round_trip_ns=1600 +period_ns=0.8"
BENCH_DIR=build/bench-14-1600`` ran on release 1.4's configuration at b32d4a7 and passed, since the bench
judges the figures only against its own credit bound:

::

    33690.000 ns receive payload rate 15.36 Gb/s over 4 credit loops of 1600.4 ns
    38890.000 ns 64-byte writes: acknowledge round trip of 98 TLPs: mean 1599.9 ns, largest 1600.1 ns
    44090.000 ns 256-byte writes: acknowledge round trip of 30 TLPs: mean 1599.9 ns, largest 1600.2 ns

===============================  ===========  ============  ===================
Figure                           Release 1.4  Goal          Miss
===============================  ===========  ============  ===================
tx_tlp_1600ns_cycles             36           at most 36    none (median)
tx_tlp_mean_1600ns_cycles        68.08        at most 36.5  31.6 cycles over
tx64_tlp_mean_1600ns_cycles      20.51        at most 12    8.5 cycles over
rx_rate_1600ns_gbps              15.36        at least 30   14.6 Gb/s under
===============================  ===========  ============  ===================

The median alone would pass, while the means show the stall: 30 writes of 256 bytes per round trip, as the
specification expects (about 67), and about 100 of 64 bytes (about 20).

New checks
----------

Each check ran on the derivative's RTL at b32d4a7, and on a copy of it with one fault made by hand in the
build folder. The first five checks are phases of the tx_replay run, the last one of rx_link, each with
``+size_checks``. Each fault failed the run with these lines:

======================================  ====================================  ==========================================
Check                                   Fault in the copy                     Failure
======================================  ====================================  ==========================================
replay timer at its reset value         replay timer 12 bits wide             ``only 1 of 2 TLP starts``,
                                                                              ``error counter 13 is 0, expected 1``
replay buffer with 33 words free        room limit one word larger            ``replay buffer with 33 words free: 62
                                                                              TLPs sent, 60 expected``
replay buffer full, NAK over it         none: the RTL as it is fails          see below
256 TLPs held, one ACK of all of them   gate at 255 held TLPs                 ``replay index full: 306 TLPs sent, 256
                                                                              expected``
\                                       purge count 8 bits wide               ``replay index after one ACK of every TLP
                                                                              held: 0 TLPs sent, 256 expected``
256 TLPs held, one NAK                  NAK dropped where the held count      ``only 955 of 1211 TLP starts at the lane
                                        is 0 in 8 bits                        outputs``
\                                       start address bit 3 of index entry    ``TLP seq 388 at the lane outputs has a
                                        132 stuck at 1 (the mutant below)     bad LCRC``
receive buffer filled from reset        room count one entry short            ``1 of the TLPs unacknowledged, 1 NAKs``,
                                                                              ``error counter 11 is 2``
\                                       room count 9 bits wide                ``40 of the TLPs unacknowledged``,
                                                                              ``error counter 8 is 38``
======================================  ====================================  ==========================================

- The timer phase holds one 64-byte write without an ACK. Its replay must start 4,096 to 4,136 cycles after
  it at the lane outputs. It started after 4,115 cycles (2,067 for release 1.4's 2,048).
- The replay buffer phase sends 59 writes of 256 bytes (34 words each) and one shorter write, so that 33 and
  then exactly 34 words stay free. The block must send 60 and then 61 TLPs and hold the next one back with
  ``tl_tx_ready`` low, and a NAK must replay the full buffer, each TLP compared with the one first sent.
- The index phase fills the index with 256 reads and lets a replay timer of 1,424 cycles replay them. One
  ACK of the newest must purge all 256, so that exactly 256 more are sent, writes of three words each. One
  NAK must then replay those in order, and new TLPs may follow only after an ACK.
- The receive phase starts from reset with ``tl_rx_ready`` low and uses every advertised credit: 24 writes of
  256 bytes, 8 FetchAdds and 8 completions of 40 dwords, 40 + 472 = 512 entries. Every TLP must be
  acknowledged, with no NAK and every counter at 0, and then arrive in order.

Replay buffer exactly full
--------------------------

The replay buffer phase fails in the derivative and, run with ``make bench-sim`` and ``+size_checks``, in
release 1.4 as well (build/bench-14-size):

::

    8699.600 ns ERROR replay buffer with 34 words free: 62 TLPs sent, 61 expected, and the next one held back
    8756.800 ns ERROR replayed seq 62 differs from the TLP first sent
    10472.400 ns NAK with the replay buffer full: 61 of 61 TLPs replayed

The block takes a maximum TLP with exactly 34 words free, as it should, and the buffer is then full. It
then takes one more TLP whole, which overwrites the oldest held TLP, and the NAK replays the overwritten
words under that TLP's sequence number with a new, good LCRC. The far end would take wrong data without any
error. In tx_dll the buffer's fill is ``used = write_addr_q - oldest_start_q``, as wide as the buffer
address, so a full buffer reads 0 and shows room. A copy in the build folder whose room check also refuses
``used == 0`` while TLPs are held passed the whole tx_replay run, in both configurations. The case needs TLPs
of mixed sizes that leave exactly 34 words free, which 256-byte writes alone never do.

The derivative's RTL now has that guard (e6d73e9, ``FULL_GUARD``, which ``DEEP_BUFFERS`` sets). Its list
then passed whole: ``signoff run signoff/silistra_dll_deep.toml --only design,bench`` gave design 14 of 14
and bench 18 of 18 in 38 s, with the figures above. Release 1.4's logic is frozen at its sign-off, so its
netlist keeps the fault (synthesized netlist unchanged, MD5 1683bdc7), and the fault is listed as an
erratum of release 1.4.

Port input queue
----------------

Where the index is full or the buffer has no room, the block takes 5 more beats at ``tl_tx`` into its input
queue before ``tl_tx_ready`` falls, two whole 3-dword reads in the index phase. The interface notes say that
``tl_tx_ready`` is low while the index is full or the buffer lacks room. The bench therefore counts the TLPs
sent at the lane outputs, which must be exact, and requires ``tl_tx_ready`` low with the next TLP waiting
for 200 cycles. It prints the beats taken beyond, and sets no bound on them.

Bench time
----------

Sign-off's ``rtl_simulation_s``, the twelve runs together, four at a time. The machine carried other jobs at
loads of 0.1 to 7:

================  ==================  =========================  ==================================================
Commit            List                Simulation                 Note
================  ==================  =========================  ==================================================
b84c4ff           standard, fast      29.2 s, 29.1 s             before any change, ahb 8.9 s
b32d4a7           standard, fast      23.3 s, 22.9 s             ahb 7.9 s
860ed6e           derivative          39.3 s                     list of 7d6ea7e, ahb 12.1 s, rates 4.8 s
7d6ea7e           derivative          34.4 s                     coarse steps, one drain
b32d4a7           derivative          34.5 s, 35.6 s, 36.2 s     the first alone, the others beside coverage and
                                                                 mutants (the last on the copy's room check)
================  ==================  =========================  ==================================================

With the receive buffer's declarations realigned (88f7ac9) the derivative's logs were
line for line those of b32d4a7, in 35.2 s, and release 1.4's standard list gave the same figures in 26.2 s.

The derivative's additions take about 4.1 s: the rates run 3.4 s against 1.6 s, tx_replay 3.0 s against
1.4 s and rx_link 1.8 s against 1.1 s (deep-final against std-final). The rest of the difference between the
two lists is the load, which moved the ahb run alone from 7.9 s to 11.8 s.

Mutants and coverage
--------------------

``signoff run signoff/silistra_dll_deep.toml --only design,bench,coverage,mutants`` (deep-fn, b32d4a7) failed
in bench on the replay buffer phase, and coverage and mutants could not run, since they need every run to
pass. We ran the same checks on a configuration in the build folder that differs only by the room check of
the copy above (deep-fn-guard):

===================  ============================  ============================  ============================
Check                Derivative, before b32d4a7    Derivative, b32d4a7           Release 1.4, b32d4a7
===================  ============================  ============================  ============================
mutants, all         26 of 30                      27 of 30                      27 of 30
mutants, control     19 of 20                      19 of 20                      19 of 20
lines                99.36% (1,697 of 1,708)       99.36% (1,697 of 1,708)       99.35% (1,694 of 1,705)
branches             98.67% (669 of 678)           98.67% (669 of 678)           98.82% (670 of 678)
===================  ============================  ============================  ============================

The new survivor, ``u_tx_dll.g_index[132].start_q[3]`` stuck at 1, lasted because both replays of that entry
read start addresses whose bit 3 was already 1. The second round of the index phase now takes three words
per TLP, so each entry is replayed from two unrelated addresses (b32d4a7), and the mutant fails as in the
table above. The other four survivors are release 1.4's, explained in the record "Bench grades". The
derivative leaves one branch more uncovered than release 1.4, the else branch at ``tx_frame.sv:185`` (a TLP
open at a frame boundary with no dword ready), which some run of release 1.4's list reaches and the same
runs in the derivative's configuration do not. Release 1.4's standard configuration passed bench, coverage and mutants at b32d4a7
(std-fn), and its fast configuration passed bench.

Open
----

- The derivative's coverage and mutants above were measured with the build folder's room check, before the
  RTL took the same guard. The derivative's full sign-off run measures them again on the RTL.
- Release 1.4's bench list does not run the size phases, so that its logs stay as they were. Release 1.4
  keeps the exactly-full fault as an erratum, and its tx_replay run with ``+size_checks`` fails as above.
- The interface notes give no depth for the ``tl_tx`` input queue, and the bench does not bound it.
- The transmit phases at 1.6 us run on infinite far-end credit, as release 1.4's rates run does, so no
  UpdateFC of the far end limits them.
- The goals check did not run, and the 1.6 us figures were compared with the goals by hand.
- The bench list took 34.5 s to 36.2 s in the derivative at loads up to 7, and its margin under 40 s is
  not assured at higher load.
- The bench does not measure the replay read latency, which the specification gives as three cycles with at
  most four reads in flight in both configurations.
