# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm and 0.145 fF a micron, 2.7 times M5's resistance and 4.3 times
# M6's, and on release 1.4's first layout an estimate with that figure put the lane-end registers 79 ps
# later than the routed layout. Clock wires are estimated at M6's resistance and capacitance across and
# M5's up and down instead (the plan, section "Clock trees and timing budgets"). The router used here
# already prices clock nets by the layers they will be routed on and leaves this setting aside; OpenROAD
# and the speed profile take it.
set_wire_rc -clock -h_resistance 1.18619E-02 -h_capacitance 1.76146E-01 \
  -v_resistance 1.93005E-02 -v_capacitance 1.71593E-01
