PPM 02: ppm runs long enough to force skip-word corrections
============================================================

The runs ppm_plus, ppm_minus and skew_beyond are those of PPM 01, with both lanes at +300 ppm or -300 ppm and
the lagging lane 19.2 ns (or 20.0 ns in skew_beyond) behind at the pins. They now carry traffic for 80,000
core cycles instead of 22,000. The testbench takes the length from the plusarg ``+ppm_cycles`` and keeps
22,000 as its default, so the regular bench list is as short as before, and the ppm runs target passes
80,000. The testbench still checks that every TLP at tl_rx and every router frame arrives exactly once,
intact and in order, and that every error counter reads 0 at the end.

At 300 ppm a lane gains or loses one word every 3,333 core cycles, so over the 80,888 cycles from link-up to
the end of the drain each lane moves by about 24 words. A 16-entry elastic buffer that rests at 4 words can
hold 12 more, so at +300 ppm it must drop at least 11 of the 23 words gained, whatever its thresholds. With
the block's thresholds, which keep the fill at 5 to 6 words, we estimate about 21 drops on each lane. The ppm
runs target fails a run that is shorter than 80,000 cycles, whose lanes need fewer than 16 corrections, or
that shows any correction in the wrong direction.

We ran `make ppm-runs PPM_OUT=build/ppm-03` on commit 4494648790add14e114d51a722e624c2627ef130, whose RTL is
unchanged since 4f7b975, with uncommitted bench changes (the plusarg, the cycles field of the PPM SUMMARY
line and the run length and checks of the target). The netlist is 6_final.v of a trial layout of route 03,
whose SHA-256 begins ee6b12dc1ddc, simulated from X with the kit's cell models and the specify blocks off,
so without delays.

The release's `make handoff`, from a fresh clone at commit e817555, ran the same six runs on the RTL and on
the shipped netlist of the recorded route-03 layout (SHA-256 beginning 334cddd749bc), and all six passed with
exactly the figures in the table below; their logs are build/handoff/ppm of that build.
All six runs passed, and the RTL and the netlist gave the same figures in every run:

===========  ========  ======  ===========  ==========  =========  ==========  =============  =============  ======  =======
Run          Skew ns   Cycles  tl_rx words  tl_rx TLPs  rtr words  rtr frames  Lane 0 skip    Lane 1 skip    RTL     Netlist
                                                                               ins. / drop.   ins. / drop.
===========  ========  ======  ===========  ==========  =========  ==========  =============  =============  ======  =======
ppm_plus     +19.20    80,888  38,839       3,045       33,626     1,965       0 / 23         0 / 23         pass    pass
ppm_minus    -19.20    80,888  39,126       3,135       33,077     1,993       25 / 0         25 / 0         pass    pass
skew_beyond  +20.00    80,888  40,082       3,133       32,213     1,921       0 / 23         0 / 23         pass    pass
===========  ========  ======  ===========  ==========  =========  ==========  =============  =============  ======  =======

The skew is lane 1 against lane 0 at the pins, positive where lane 1 lags. The skip figures are still the net
corrections that each buffer must make, from 80,911 recovered-clock edges at +300 ppm and 80,863 at -300 ppm
against 80,888 core cycles. The block's own corrections can't be seen from outside. The deskew buffers
discard every skip word, so none reaches tl_rx or rtr, and neither STATUS nor any error counter in the
interface description (section "Registers") counts them. The far end sent 661 to 690 skip words on each
lane. The block sent between 5,404 and 5,562 TLPs in each run, so its sequence number wrapped once. From the
netlist's ppm_plus log:

::

    PPM SUMMARY test=ppm_plus skew_ns=+19.20 cycles=80888 tl_rx_words=38839 tl_rx_tlps=3045 rtr_words=33626 rtr_frames=1965 lane0_skip_inserted=0 lane0_skip_dropped=23 lane1_skip_inserted=0 lane1_skip_dropped=23
    65147.870 ns ppm_plus: 0 errors, 3045 TLPs to tl_rx, 5506 TLPs from tl_tx, 1965 router frames
    BENCH PASS

Each RTL run took 1.1 to 1.3 s and each netlist run 8.8 to 9.9 s, build included, on four threads of a
shared machine. The whole target took 37 s. The sign-off bench group (run bench-long-dev) still runs
ppm_plus and ppm_minus for 22,888 cycles with the figures of PPM 01, and passed with 33.6 s of simulation
in all, within its 40 s.

A buffer that never drops
-------------------------

We repeated the fault of PPM 01 in a copy of the route-03 netlist, with the D input of lane 1's above-target
register tied to 0, so that lane 1 never drops a skip word. ppm_minus passed, and ppm_plus and skew_beyond
failed. ppm_plus failed about 26,400 cycles after link-up, past the end of the old runs:

::

    21561.400 ns ERROR block replayed seq 1667 on a clean link

At the end of that run error counter 2 (lane bonding lost) read 2 and only 945 TLPs had reached tl_rx. By
the first error lane 1 had kept about 8 words more than lane 0, by the clock offset. Whether they took the skew past the deskew
depth or brought the elastic buffer to its pessimistic full flag was not traced in waveforms.

The new checks of the target were seen to fail on copies of the script. With the runs cut to 22,000 cycles
each RTL run failed with "22888 core cycles, at least 80000 expected", with the cycle bound also lowered it
failed with "lane 0 needs 6 skip words dropped, at least 16 expected", and with the directions swapped it
failed with "lane 0 shows skip words dropped in a run at -300 ppm".

What the runs do not show
-------------------------

ppm_minus does not show that skip words are repeated. A lane whose buffer never repeats one loses nothing,
because its read side delivers no word in a cycle where it finds the buffer empty, and bonding reads both
lanes only when both hold a word. Copies of the route-03 netlist with the D input of lane 0's or lane 1's
fill-low register tied to 0, so that the lane never repeats a skip word, passed all three runs. With lane 0's
register tied, ppm_minus delivered 39,326 words at tl_rx instead of 39,126, so the fault changed the traffic
but broke nothing that the testbench checks. The runs therefore show that the lanes stay bonded and lose no
data at -300 ppm, and nothing about how the buffer makes up the missing words.
