# prc on ASAP7, OpenROAD-flow-scripts settings by stage

PRC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export PRC_FLOW_DIR := $(PRC_ROOT)/flow

export DESIGN_NAME = prc
export DESIGN_NICKNAME = prc
export PLATFORM = asap7

# Kit
# LVT is the primary flavour (flops, clock buffers, tie and fill cells); SLVT
# is loaded for repair only.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Timing corners for every OpenROAD stage
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints
# The flow keeps scan_en free of case analysis, so that its net is buffered
# and the scan paths get hold repair; sign-off holds it per mode.
export SDC_FILE = $(PRC_FLOW_DIR)/constraints/prc_func.sdc
export PRC_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# Synthesis
PRC_RTL ?= $(filter-out %/prc_clock_gate.sv,$(sort $(wildcard $(PRC_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(PRC_RTL) $(PRC_FLOW_DIR)/cells/prc_clock_gate.v
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PRC_FLOW_DIR)/scripts/synth.tcl

# Floorplan
# Outline, pins and the scan swap are our own scripts; the macros are placed
# by query and the grid is our own.
export PRE_FLOORPLAN_TCL = $(PRC_FLOW_DIR)/scripts/outline.tcl
export FOOTPRINT_TCL = $(PRC_FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(PRC_FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PRC_FLOW_DIR)/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PRC_FLOW_DIR)/scripts/pdn.tcl
# The die was sized at RTL freeze from that netlist at 52% utilization, 1.25
# wide to 1 tall, and stays fixed since.
export PRC_DIE = 242.622 194.940

# Placement
# Scripted registers are placed and fixed before global placement, and the
# chains are stitched by location after it.
export PRE_GLOBAL_PLACE_TCL = $(PRC_FLOW_DIR)/scripts/bitslice.tcl
export POST_GLOBAL_PLACE_TCL = $(PRC_FLOW_DIR)/scripts/post_gp.tcl
# Most cells that global placement may put over the register file, in percent
# of its sites (bitslice.tcl); 0 for none
export PRC_RF_PLACE_DENSITY ?= 65
# Scalar register file flops fixed in a block beside the list control (1) or
# left to global placement (0). The block's 2,520 flops and read multiplexers
# overflowed global routing between it and iter SRAM 0 (runs/route-23.rst).
export PRC_SCALAR_BLOCK ?= 0
export POST_DETAIL_PLACE_TCL = $(PRC_FLOW_DIR)/scripts/post_place.tcl
export PLACE_DENSITY = 0.60
# Setup repair with ideal clocks after detailed placement (post_place.tcl)
export PRC_PLACE_REPAIR ?= 1
export PRC_PLACE_REPAIR_MINUTES ?= 20
export PRC_PLACE_REPAIR_MARGIN ?= 40
export PRC_PLACE_GATE_LEAD ?= 100

# Clock tree
# Port budgets follow the built tree, so the SDC is read again after it and
# timing repair runs in our own hook.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PRC_FLOW_DIR)/scripts/clock_trunk.tcl
# Trunk and upper tree to a grid of region drivers (clock_trunk.tcl)
export PRC_CLOCK_REGION_COLUMNS ?= 4
export PRC_CLOCK_REGION_ROWS ?= 4
export PRC_CLOCK_TRUNK_SPACING ?= 200
export PRC_CLOCK_TREE_BUFFER ?= BUFx16f_ASAP7_75t_SL
export PRC_CLOCK_GATE_CELL ?= ICGx5_ASAP7_75t_SL
export PRC_CLOCK_GATE_SINKS ?= 32
export PRC_CLOCK_LANE_GATE_SINKS ?= 16
# Register file gate copies cut without regions to this span in um (0: as other gates)
export PRC_CLOCK_FILE_GATE_SPAN ?= 75
export PRC_CLOCK_PAD_BUFFER ?= BUFx4_ASAP7_75t_SL
# Gate clock pins go eight to a leaf buffer, against the tree builder's four,
# since a region of the register file holds over 300 gate copies
export PRC_CTS_EXTRA_ARGS ?= -macro_clustering_size 8
# Clock nets that drive no register (trunk, upper tree, the tree builder's
# inner levels and the nets into the gates) route on M6 and M7, and the
# placement estimate charges them M6's RC on horizontal and M7's on vertical
# wire. Global routing and the estimate treat that class as one, so the
# trunk cannot be given the upper layers alone.
export MIN_CLK_ROUTING_LAYER = M6
export PRC_CLOCK_RC_LAYERS = M6 M7
export POST_CTS_TCL = $(PRC_FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export PRC_CTS_REPAIR ?= 1
export PRC_SETUP_REPAIR_MINUTES ?= 20
export PRC_SETUP_REPAIR_TNS ?= 1
export PRC_SETUP_REPAIR_PASSES ?= 5

# Reports
# The stock reports at the end of every stage add minutes at this size; the
# checks and the clock report measure what we need.
export SKIP_REPORT_METRICS = 1

# Routing
# Signals route on M2 to M7 from M1 pins; M8 and M9 carry only the grid.
# Layer capacity is set in our own hook, and repair at global route runs in
# a second hook in place of the stock one, with a time budget.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PRC_FLOW_DIR)/scripts/grt.tcl
# Critical nets go to the low-resistance upper layers. On the tree of
# place-18 the stock layer assignment put long nets on M2 and M3 and read
# -183.6 ps on its parasitics; resistance-aware assignment of the worst 10%
# read -62.2 ps, with no overflow either way (probe-ra).
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose \
  -critical_nets_percentage 10
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PRC_FLOW_DIR)/scripts/grt_repair.tcl
# One reserve on every routing layer in place of grt.tcl's (empty: grt.tcl's own).
# The platform's 0.25 shows the register file's demand that the lower
# reserves hid from the detailed router (runs/route-24.rst).
export PRC_GRT_RESERVE ?= 0.25
export PRC_GRT_REPAIR ?= 1
export PRC_GRT_REPAIR_MINUTES ?= 0
export PRC_GRT_REPAIR_DESIGN ?= 0
export PRC_GRT_REPAIR_TNS ?= 1
export PRC_GRT_REPAIR_PASSES ?= 5
export PRE_DETAIL_ROUTE_TCL = $(PRC_FLOW_DIR)/scripts/route.tcl
# Markers are written after every iteration, the first included, so that a
# run that does not converge can be read while it runs.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1

# Each antenna round after detailed routing reruns the router over the whole
# block, about as long as its first iteration here, so one round is allowed
# and the rest is left to the ECO stage.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# Stage inputs that the stock rules do not track
FLOW_VARIANT ?= base
PRC_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(PRC_RESULTS)/1_2_yosys.v: $(SYNTH_SCRIPT)
$(PRC_RESULTS)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(FOOTPRINT_TCL) $(POST_FLOORPLAN_TCL) $(PRC_FLOW_DIR)/scripts/plan.tcl
$(PRC_RESULTS)/2_2_floorplan_macro.odb: $(PRC_FLOW_DIR)/scripts/plan.tcl
$(PRC_RESULTS)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(PRC_FLOW_DIR)/scripts/regions.tcl $(PRC_FLOW_DIR)/scripts/scan_stitch.tcl
$(PRC_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL) $(PRC_FLOW_DIR)/scripts/setup_repair.tcl
$(PRC_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(PRC_SDC) $(PRC_FLOW_DIR)/scripts/scan_restitch.tcl $(PRC_FLOW_DIR)/scripts/cts_balance.tcl $(PRC_FLOW_DIR)/scripts/setup_repair.tcl

# Finishing
# Decap and fill go in before detailed routing (route.tcl), so the stock fill
# step after it finds no free site. The clock tree's SLVT buffers need fill of
# their own flavour beside them.
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))
export PRE_FINAL_REPORT_TCL = $(PRC_FLOW_DIR)/scripts/finish.tcl
export PRC_ECO_REPAIR_MINUTES ?= 20
$(PRC_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
$(PRC_RESULTS)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL)
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/6_report.log: $(PRE_FINAL_REPORT_TCL)
