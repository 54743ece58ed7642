include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# Core = (cell area, every plain flop counted as SDFHx1, + 12 x 16.72 x 42.0 um2 of SRAM) / 0.52, at 4:1,
# in whole rows (0.27 um) and sites (0.054 um). From the derivative's synthesized netlist:
# (9,871 + 8,427) / 0.52 = 35,188 um2, which gives 348 rows of 93.96 um and 375.84 um (51.8%). Release
# 1.4's 2.16 um margin keeps the core edge on the row and M4 track grids.
export DIE_AREA = 0 0 380.160 98.280
export CORE_AREA = 2.160 2.160 378.000 96.120

# FLOORPLAN AND SCAN CHECK
# Twelve SRAMs, and 3,159 more core_clk scan flops from the index and the six new SRAM wrappers, 1,416 or
# 1,417 a core chain.
SRAM_MACROS = 12
CORE_CHAIN_FLOPS = 1350 1500
