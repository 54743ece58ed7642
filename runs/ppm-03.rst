PPM 03: ppm runs of the deep-buffer derivative
==============================================

The deep-buffer derivative is release 1.4's RTL with the define SILISTRA_DLL_DEEP_BUFFERS=1, which
design_deep.json sets. The ppm runs target did not read a design file's defines, so `make deep-ppm-runs`
simulated release 1.4's configuration on the RTL and gave the testbench and the model package their defaults
on the netlist. The target now hands every define of the design file to the simulator in both runs, so the
RTL, the testbench and the model package read the same value. A design file without defines gives the same
simulator command as before.

The runs are those of PPM 02. Both lanes run at +300 ppm (ppm_plus) and then at -300 ppm (ppm_minus) with
the lagging lane 19.2 ns behind at the pins. skew_beyond repeats ppm_plus at 20.0 ns. Each run carries
traffic for 80,000 core cycles. The derivative keeps release 1.4's deskew depth and core period, so the
tolerated skew is the same.

We ran `make deep-ppm-runs PPM_NETLIST=build/deep-netlist/6_final.v PPM_OUT=build/ppm-deep` on commit
2500af2, whose RTL, testbench and model package are unchanged since 392e9de. The netlist is a copy of the
derivative's 6_final.v from the working build, MD5 e89eb4aeba43394f8494980078134be8, with 6_final.def
beside it at MD5 4d8b9cb077521d523a1287d4642757f8. These are the checksums of the layout that Deep 01
signed off (section "Fresh-clone make signoff"). The netlist is simulated from X with the kit's cell models
and the specify blocks off, so without delays.

Results
-------

All six runs passed, and the RTL and the netlist gave the same figures in every run:

===========  ========  ======  ===========  ==========  =========  ==========  =============  =============
Run          Skew ns   Cycles  tl_rx words  tl_rx TLPs  rtr words  rtr frames  Lane 0 skip    Lane 1 skip
                                                                               ins. / drop.   ins. / drop.
===========  ========  ======  ===========  ==========  =========  ==========  =============  =============
ppm_plus     +19.201   81,038  42,889       3,315       29,305     1,757       0 / 23         0 / 23
ppm_minus    -19.200   81,038  41,599       3,277       30,628     1,802       25 / 0         25 / 0
skew_beyond  +20.000   81,038  41,635       3,267       30,614     1,828       0 / 23         0 / 23
===========  ========  ======  ===========  ==========  =========  ==========  =============  =============

The skip figures above are the net corrections that each buffer must make, from recovered-clock edges
against core cycles. The block's own counters, read from link-up on, are in the next table. With the buffer
resting at 4 of its 16 words, the target accepts the net figure less 12 to the net figure plus 4 in the
direction of the offset (less 4 to plus 12 at -300 ppm), and nothing in the other direction.

===========  ===============  ===============  ===============  ======  =====  =======  =========
Run          Lane 0 counted   Lane 1 counted   Accepted         RTL     RTL s  Netlist  Netlist s
             drop. / rep.     drop. / rep.
===========  ===============  ===============  ===============  ======  =====  =======  =========
ppm_plus     24 / 0           23 / 0           11 to 27 drops   pass    1.2    pass     46.4
ppm_minus    0 / 24           0 / 24           21 to 37 rep.    pass    1.1    pass     46.4
skew_beyond  23 / 0           23 / 0           11 to 27 drops   pass    1.2    pass     46.8
===========  ===============  ===============  ===============  ======  =====  =======  =========

Times include the build, on four threads of a shared machine whose load stood at about 18 on 15 cores. The
whole target took 2 min 27 s. An earlier run of the same script before its commit gave the same figures in
2 min 39 s. The far end sent 673 to 693 skip words on each lane, and the block sent 5,413 to 5,529 TLPs with
no NAK and no replay. From the netlist's ppm_minus log:

::

    65237.870 ns lane 0: 0 skip words dropped and 24 repeated from link-up, net -25 edges, at least 21 repeats expected
    PPM SUMMARY test=ppm_minus skew_ns=-19.200 cycles=81038 tl_rx_words=41599 tl_rx_tlps=3277 rtr_words=30628 rtr_frames=1802 lane0_skip_inserted=25 lane0_skip_dropped=0 lane1_skip_inserted=25 lane1_skip_dropped=0 lane0_drop_count=0 lane0_repeat_count=24 lane1_drop_count=0 lane1_repeat_count=24
    65267.870 ns ppm_minus: 0 errors, 3277 TLPs to tl_rx, 5529 TLPs from tl_tx, 1802 router frames
    BENCH PASS

Which configuration ran
-----------------------

The ppm runs print neither the ID register nor a buffer size, so we checked the configuration in three ways:

- The define is on the simulator's command line of every run, and the target's progress lines and summary
  name it (``defines SILISTRA_DLL_DEEP_BUFFERS=1``).
- The model package checks every InitFC against the credits it expects. Before the change the derivative's
  netlist failed all three runs on that check from its first InitFC, which advertises 24 posted headers and
  384 posted data credits, the derivative's doubled figures. With the define the same netlist passes.
- The RTL runs give exactly the netlist's figures, and differ from release 1.4's configuration. The target
  on design.json and the standard grade's final netlist of the working build (MD5
  2d64f16138138644a8957ee6395699ad) passed all six runs with no define on the command line, in 2 min 2 s,
  and its RTL figures are those that the old target gave for design_deep.json.

====================================  =====================================  ==================
Run on design_deep.json               Before the change (script of 392e9de)  After (2500af2)
====================================  =====================================  ==================
RTL, three runs                       pass, release 1.4's configuration      pass
                                      (ppm_plus 39,832 tl_rx words)          (42,889)
Derivative's netlist, three runs      FAIL, 41 error lines each, on the      pass
                                      InitFC and UpdateFC credit checks
Whole target                          3 min 36 s                             2 min 27 s
====================================  =====================================  ==================

The first error line of each failed run:

::

    67.800 ns ERROR InitFC 40180180 advertises other credits than 12 and 192

A lane that never repeats
-------------------------

We tied the fill-low register to 0 in a copy of lane_rx.sv with tests/faults/tie_fill_low.py, the fault
that sign-off's fill_low_tied applies, and ran the target on a copy of design_deep.json that names that copy.
Both copies were under build/ and were removed afterwards, and rtl/lane_rx.sv was not touched. The RTL's
ppm_minus failed, and the other five runs passed, the netlist runs being of the unchanged netlist:

::

    rtl      ppm_minus    FAIL       1.3
        4 error lines, the first: 65277.870 ns ERROR lane 0 repeated only 0 skip words, at least 21 expected

Lane 1 failed in the same way (at least 20 expected), and the summary line read 0 repeats on both lanes
against 25 net edges, which the target's own range of 21 to 37 would also have refused. The target took
2 min 24 s with the define on every run.

What was not run
----------------

- The fault was applied to the RTL only. No faulted netlist was made.
- The netlist is the working build's. The derivative has no hand-off netlist, and `make handoff` was not run.
- Each run used seed 1 and one clock offset of +300 or -300 ppm, without delays.
- The derivative's sign-off bench list, which holds the shorter ppm_plus and ppm_minus, was not rerun.
