Placement 01: first placement on the designed floorplan
========================================================

The synthesized netlist of commit b3d9a0c went through the floorplan, the scan swap, global placement with
chain stitching, resizing and detailed placement, with four threads. Each stage took under half a minute;
global placement peaked at 1.1 GB.

The outline came from the first estimate, a core of 313.2 x 78.3 um. Detailed placement reported:

::

    [INFO DPL-0006] Core area: 24523.56 um^2
    [INFO DPL-0009] Utilization: 53.6%
    tns max -989.54
    wns max -57.14

Timing at the slow corner with ideal clocks and placement parasitics, per clock:

==========  ============  ===============================================================
Clock       Worst (ps)    Worst endpoint
==========  ============  ===============================================================
core_clk    -57           u_fc_credit.avail_data_q, then u_rx_dll.crc_q (-56)
rx_clk0     +203          u_lane_rx0.write_index_q
rx_clk1     +129          scan_out[14]
hclk        +667          u_ahb_slave.req_toggle
==========  ============  ===============================================================

The 640 ps bound from each elastic buffer's storage to its read-side register missed by 4 ps, because the
control-word classification sat behind the read mux in the same cycle.

The core_clk misses fall into four groups, each about ten levels of logic behind a scan flop whose
clock-to-output is 170 ps at its load: the 64-bit LCRC update in rx_dll behind the frame parser's output
register, the DLLP check and decode in rx_dll, the credit counter update (12-bit add, subtract and
compare) in fc_credit, and the frame buffer in tx_frame. The miss is 7% of the period against the aim of
5%, so these paths were taken back to the RTL (see the next placement record).

The scan chains came out at 1,163 or 1,164 flops on each core_clk chain, 619 on each lane chain and 64 on
hclk's, because the netlist has 16,506 flops against the plan's 11,400. The plan's 600 to 700 flops a chain
assumed the smaller count; the chains are balanced instead.

The placed density by region was 14.8% in the west lane end, 19.2% in the east one and 59.7% in the
centre, against 46.8% for the core. The lane ends are wider than their logic needs; narrowing them to
about 20 and 32 um would bring the centre to about 53% (an estimate, not run).

A later run with a new outline failed at global placement, because timing-driven placement had put a
clock inverter (CKINVDC) on scan_en, which the stitching script did not recognise as a repeater. The script
now follows clock inverters as well.
