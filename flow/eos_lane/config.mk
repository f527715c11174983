export DESIGN_NAME = eos_lane
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
export EOS_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# sources
export VERILOG_FILES = $(PROJECT_DIR)/rtl/common/eos_pkg.sv \
                       $(PROJECT_DIR)/rtl/common/eos_sync.sv \
                       $(PROJECT_DIR)/rtl/common/eos_reset_sync.sv \
                       $(PROJECT_DIR)/rtl/common/eos_clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/eos_lane.flow.sdc
export EOS_FUNC_SDC = $(PROJECT_DIR)/flow/eos_lane.func.sdc

# corners
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 941
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
export EOS_UTILIZATION = 0.58
# From synthesis to the routed database the lane's cells grew by 9.5%
# (outline at 58.0%, routed at 63.5%, lane detailed route 3), which put
# it above the band of 4 points. The outline allows for 7% of growth, so
# that the placed lane (about 56%) and the routed lane (about 59%) both
# fall inside the band.
export EOS_CELL_GROWTH = 1.07
# Four lanes stacked with three 10 um channels must span the two bank rows
# and the read channel at the top, which sets the lane's height to about a
# third of its width.
export EOS_ASPECT = 0.37
export PRE_FLOORPLAN_TCL = $(EOS_SCRIPTS)/lane_floorplan.tcl
export PDN_TCL = $(EOS_SCRIPTS)/lane_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.64
export PRE_IO_PLACEMENT_TCL = $(EOS_SCRIPTS)/lane_pins.tcl
export EOS_SCAN_FIRST = 0
export EOS_SCAN_CHAINS = 32
export EOS_SCAN_LOCKUP = rx_clk
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(EOS_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(EOS_SCRIPTS)/lane_scan_enable.tcl
export POST_DETAIL_PLACE_TCL = $(EOS_SCRIPTS)/supplies.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
export EOS_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(EOS_SCRIPTS)/lane_cts.tcl
# SLVT clock buffers take about 37 ps off the core tree's insertion at the
# slow corner, for some 500 cells.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export POST_CTS_TCL = $(EOS_SCRIPTS)/lane_post_cts.tcl

# routing
# The kit has no antenna rules, so the repair passes only cost time.
export EOS_SHIFT_SDC := $(PROJECT_DIR)/flow/eos_lane.shift.sdc
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_GLOBAL_ROUTE_TCL = $(EOS_SCRIPTS)/lane_grt_layers.tcl

# final report
export POST_FINAL_REPORT_TCL = $(EOS_SCRIPTS)/final_report.tcl
