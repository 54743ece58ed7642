# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = silistra_dll
export SYNTH_NETLIST_FILES ?= $(DESIGN_DIR)/../build/synth/silistra_dll.v
export SDC_FILE ?= $(DESIGN_DIR)/../constraints/silistra_dll_func.sdc

# LIBRARIES AND CORNERS
# Both corners carry the SRAM's only (typical) view.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's list would bar the scan flops from sizing and the kit's hold cells (HB*xp67) from hold
# repair. Its own settings come after this file, so the list is set with override, and the other xp
# cells are barred family by family.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* \
  MAJ*xp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDFL*

# FLOORPLAN
# Core = (cell area, every plain flop counted as SDFHx1, + 6 x 16.72 x 42.0 um2 of SRAM) / 0.52,
# at 4:1, in whole rows (0.27 um) and sites (0.054 um). From the synthesized netlist:
# (8,612 + 4,213) / 0.52 = 24,663 um2, which gives 314.28 x 78.57 um (51.9%). The 2.16 um margin
# keeps the core edge on both the row grid and the M4 track grid, so that the pins of the SRAMs
# flush with the south edge sit on tracks.
export DIE_AREA = 0 0 318.600 82.890
export CORE_AREA = 2.160 2.160 316.440 80.730
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/revision_ties.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_TAPCELL_TCL = $(DESIGN_DIR)/scan_swap.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# PLACEMENT
# The fences are sized at 50%, and the cells need 46% of the free area, so the placer aims at the
# fence density everywhere and spreads the centre's logic over all the room it has.
export PLACE_DENSITY = 0.50
# The hook before global placement also gives the reset ports their buffers, held from then on
# (flow/port_buffers.tcl); the flow buffers the other ports after it.
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/place_padding.tcl
# Scan chains are stitched, and the spare groups added, once the logic has its place.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place_done.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# The first hook builds the core_clk trunk and has the tree builder build the leaves, so the flow's own
# call must keep that tree. Timing repair follows in the second hook, once the constraints have been
# read again behind the tree.
export PRE_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export LANE_EARLY_PS = 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/cts_repair.tcl
export FLOW_SDC_FILE := $(SDC_FILE)
# Setup repair aims at the 20 ps that the setup goal keeps for a later ECO. Without a margin, release
# 1.3's first layout met setup by 20.9 ps at sign-off (rx_dll's CRC into the frame class), where release
# 1.2's had 42.9 ps.
export SETUP_SLACK_MARGIN = 20
# The constraints carry 8 ps of hold uncertainty. Repair aims 3 ps above it, the hold slack that release
# 1.2 keeps for a later ECO, and buffers only the ends that miss that: padding ends that already meet it
# took about 1,400 buffers in release 1.1.
export HOLD_SLACK_MARGIN = 3
# The hold ECO times each corner on sign-off's own constraints and parasitics, but the nets of its new
# buffers only on estimates until the router wires them, and sign-off picks the stream inputs' reference
# pin again on the changed layout. On release 1.3's layouts an SRAM input repaired to 3.2 ps read 2.3 ps,
# and tl_tx_data inputs repaired to 4.1 ps read 2.1 ps, so it aims 3 ps above the goal's 3 ps.
export HOLD_ECO_MARGIN = 6

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_repair.tcl

# FLOORPLAN AND SCAN CHECK
# Read only by scripts/check_floorplan.py: the SRAMs of the row, and the window of flops on each core_clk
# chain, with room for about 6% more than the 1,173 or 1,174 of each chain today.
SRAM_MACROS = 6
CORE_CHAIN_FLOPS = 1100 1250
