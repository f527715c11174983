export DESIGN_NAME = eos_top
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
export EOS_SCRIPTS = $(PROJECT_DIR)/flow/scripts
LANE_RESULTS = $(WORK_HOME)/../eos_lane/results/asap7/eos_lane/base
PLATFORM_VIEWS = $(FLOW_HOME)/platforms/asap7
SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64

# sources
export VERILOG_FILES = $(PROJECT_DIR)/rtl/common/eos_pkg.sv \
                       $(PROJECT_DIR)/rtl/common/eos_sync.sv \
                       $(PROJECT_DIR)/rtl/common/eos_reset_sync.sv \
                       $(PROJECT_DIR)/rtl/common/eos_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/common/eos_clock_mux.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/read/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/gfp/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/eos_top.flow.sdc
export EOS_FUNC_SDC = $(PROJECT_DIR)/flow/eos_top.func.sdc

# macros and the hardened lane
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_VIEWS)/lef/$(sram).lef) $(LANE_RESULTS)/eos_lane.lef
# The lane's layout goes into the top's GDS; the SRAMs have none (GDS_ALLOW_EMPTY).
export ADDITIONAL_GDS = $(LANE_RESULTS)/6_final.gds
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_VIEWS)/lib/NLDM/$(sram).lib)
export SYNTH_BLACKBOXES = eos_lane

# corners
# The SRAMs have one typical view, which serves at every corner.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_RESULTS)/eos_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_RESULTS)/eos_lane_fast.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 941
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(EOS_SCRIPTS)/synth_top.tcl

# floorplan
export EOS_UTILIZATION = 0.52
export EOS_LANE_CHANNEL = 10
export EOS_PAIR_CHANNEL = 20
export EOS_HALO = 2
# Repair at the floorplan stage times 157,000 cells with wire-load models and
# ran for many minutes to no purpose, because timing-driven placement strips
# the buffers and repairs again. Only the synthesis buffers are removed here.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(EOS_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(EOS_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(EOS_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(EOS_SCRIPTS)/top_pins.tcl
export EOS_LANE_CHAINS = 32
export EOS_SCAN_FIRST = 128
export EOS_SCAN_CHAINS = 48
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(EOS_SCRIPTS)/scan_stitch.tcl
# The global placement hook also keeps cells out of the ends of the north
# bank row, whose banks otherwise carry the writers' own wires on M6.
export PRE_GLOBAL_PLACE_TCL = $(EOS_SCRIPTS)/top_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(EOS_SCRIPTS)/supplies.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# clock tree
export EOS_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(EOS_SCRIPTS)/top_cts.tcl
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(EOS_SCRIPTS)/top_post_cts.tcl

# routing
# The kit has no antenna rules, so the repair passes only cost time.
export PRE_GLOBAL_ROUTE_TCL = $(EOS_SCRIPTS)/top_grt.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(EOS_SCRIPTS)/top_grt_repair.tcl
export EOS_SHIFT_SDC := $(PROJECT_DIR)/flow/eos_top.shift.sdc
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_DETAIL_ROUTE_TCL = $(EOS_SCRIPTS)/top_detail_route.tcl
# The routed repair puts a chain of hold buffers in front of each of the
# lanes' line pins (routed_eco.tcl).
export EOS_LINE_CHAINS = 1
# Its route takes the wires off every scan-enable net too (routed_eco.tcl).
export EOS_ECO_REROUTE_SCAN_ENABLE = 1
# Its input port buffers stand past the line chains at the channels' west
# ends (routed_eco.tcl, scan ports of the lanes), in um from the port.
export EOS_PORT_BUFFER_INSET = 30

# final report
# The stage's own static IR analysis is left out at the top, where it costs
# the most time; sign-off's ir check measures the drop on the final layout.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(EOS_SCRIPTS)/final_report.tcl
