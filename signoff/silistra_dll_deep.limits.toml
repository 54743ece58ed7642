kind = "block"
kit = "asap7"
cells = 88000                  # about twice the deep-buffer derivative's estimate of 44,000 instances, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0              # per rail, with 5 mW for each of the twelve SRAMs

[power]
macro_mw = { fakeram_256x64 = 5.0 }

[routing]
top_layer = "M7"               # signal routing on M1 to M7

[timing]
max_delay_ns = 0.64            # Gray pointer buses: datapath delay at most 640 ps; no crossing bound is looser

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1"]
modes = ["func"]
period_ns = 0.79976            # 1.25 GHz at +300 ppm
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["rx0_*", "rx1_*"]      # valid from 60 ps to 360 ps after the recovered clock at the pin
modes = ["func"]
input_ns = [0.06, 0.36]
against = "pin"

[[timing.port]]
name = ["tx0_*", "tx1_*"]      # the PHY's transmit FIFO samples on core_clk
modes = ["func"]
output_ns = [0.0, 0.32]
against = "pin"

[[timing.port]]
name = ["tl_*", "rtr_*"]       # transaction layer and router streams, north edge
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = ["h*"]                  # AHB-Lite, east edge
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# PORTS, TEST
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND ACKNOWLEDGE LATENCY
[[goal]]
figure = "bench_tx_tlp_cycles"   # median core cycles between 256-byte memory-write TLPs at the lane outputs
max = 36

[[goal]]
figure = "bench_rx_tlp_cycles"   # median core cycles between 256-byte memory-write TLPs at the transaction-layer receive port
max = 36

[[goal]]
figure = "bench_ack_cycles"      # last TLP word at the lane inputs to the first word of its ACK at the lane outputs
max = 28

# ROUND TRIP AND CREDIT LOOP OF 1.6 US
[[goal]]
figure = "bench_tx_tlp_1600ns_cycles"   # median core cycles between 256-byte memory-write TLPs at the lane outputs, every ACK 1.6 us after its TLP
max = 36

[[goal]]
figure = "bench_tx_tlp_mean_1600ns_cycles"   # the same, mean: a median hides the stall of a replay buffer that is short for the round trip
max = 36.5

[[goal]]
figure = "bench_tx64_tlp_mean_1600ns_cycles" # mean core cycles between 64-byte memory-write TLPs at the lane outputs, every ACK 1.6 us after its TLP
max = 12

[[goal]]
figure = "bench_rx_rate_1600ns_gbps"    # receive rate of 256-byte memory writes over a 1.6 us credit loop, counted over whole loops
min = 30

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"          # 380.16 x 98.28 um: core 375.84 x 93.96 um from the synthesized area at 52% starting utilization, about 4:1, plus the 2.16 um margin
max = 37363
