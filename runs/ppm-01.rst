PPM 01: both lanes at +300 and -300 ppm with the largest tolerated skew
=======================================================================

Both lanes ran at +300 ppm (ppm_plus, recovered clocks of 0.79976 ns) and then at -300 ppm (ppm_minus,
0.80024 ns) against the 0.8 ns core clock, with the lagging lane 24 words or 19.2 ns behind at the pins.
That is the tolerated skew at a deskew depth of 32. The run skew_beyond repeats ppm_plus one word further
apart, at 20.0 ns. Each run carries random TLP and router traffic with extra skip words on each lane for
22,888 core cycles after the link is up, and the testbench checks that every TLP at tl_rx and every router
frame arrives exactly once, intact and in order.

We ran `make ppm-runs` on commit f2129a2, whose RTL is unchanged since 4f7b975, with the testbench change
that adds the PPM SUMMARY line and the skew_beyond run (not yet committed when the runs were made). The
netlist is 6_final.v of the route-02 layout (runs/route-02.rst, RTL of 4f7b975 and flow of 24bbe9f),
simulated from X with the kit's cell models and the specify blocks off, so without delays. This record will
be renewed on the release layout.

All six runs passed, and the RTL and the netlist gave the same figures in every run:

===========  ========  ===========  ==========  =========  ==========  =============  =============  ======  =======
Run          Skew ns   tl_rx words  tl_rx TLPs  rtr words  rtr frames  Lane 0 skip    Lane 1 skip    RTL     Netlist
                                                                       ins. / drop.   ins. / drop.
===========  ========  ===========  ==========  =========  ==========  =============  =============  ======  =======
ppm_plus     +19.20    10,673       827         9,278      527         0 / 6          0 / 6          pass    pass
ppm_minus    -19.20    11,235       863         8,631      524         8 / 0          8 / 0          pass    pass
skew_beyond  +20.00    11,198       885         8,654      523         0 / 6          0 / 6          pass    pass
===========  ========  ===========  ==========  =========  ==========  =============  =============  ======  =======

The skew is lane 1 against lane 0 at the pins, measured on every marker set, so it is positive where lane 1
lags (ppm_plus and skew_beyond) and negative where lane 0 lags (ppm_minus). Words are beats taken at each
port. The skip figures are the net corrections that each elastic buffer must make over the run, which the
testbench derives from recovered-clock edges against core cycles (22,894 and 22,880 edges against 22,888
cycles). The block's own count differs from them by the change in fill, which the ports do not show. The far
end also sent 194 to 198 skip words on each lane. From the netlist's ppm_plus log:

::

    PPM SUMMARY test=ppm_plus skew_ns=+19.20 tl_rx_words=10673 tl_rx_tlps=827 rtr_words=9278 rtr_frames=527 lane0_skip_inserted=0 lane0_skip_dropped=6 lane1_skip_inserted=0 lane1_skip_dropped=6
    18747.870 ns ppm_plus: 0 errors, 827 TLPs to tl_rx, 1471 TLPs from tl_tx, 527 router frames
    BENCH PASS

Each RTL run took about 1 s and each netlist run about 3 s, build included, on four threads. The whole
target took 16 s.

What the runs do not show
-------------------------

ppm_plus alone does not show that skip words are dropped. In a copy of the route-02 netlist with lane 1's
above-target register tied to 0, so that lane 1 never drops a skip word, ppm_plus and ppm_minus still passed
and only skew_beyond failed:

::

    17328.600 ns ERROR block sent NAK 799 on a clean link

Over the run, +300 ppm adds only about 6 words to a lane's fill (22,894 edges against 22,888 cycles), and a
16-entry buffer that rests at 4 words holds them without any drop. The kept words delay lane 1 further, which
most likely took the skew at the deskew buffers past their depth at 20.0 ns but not at 19.2 ns. This was not
traced in waveforms. A buffer without drops would first overflow after about 40,000 core cycles at +300 ppm. A longer run, or a check of the block's own skip corrections, would close this gap.
Neither is in the testbench yet. Another copy, with the output buffer of tl_rx_data[5] disconnected, failed
all three netlist runs on the first TLP.
PPM 02 makes the runs long enough to force skip-word drops, and there the copy whose lane 1 never drops fails ppm_plus.
