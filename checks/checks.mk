CHECKS_BUILD ?= $(FLOW_BUILD)/checks
CHECK_LANE_STAGE ?= 3_place
CHECK_TOP_STAGE ?= 6_final
check_lane_results = $(FLOW_BUILD)/eos_lane/results/asap7/eos_lane/base
check_top_results = $(FLOW_BUILD)/eos_top/results/asap7/eos_top/base
check_lane_odb = $(check_lane_results)/$(CHECK_LANE_STAGE).odb
check_top_odb = $(check_top_results)/$(CHECK_TOP_STAGE).odb
check_openroad = env FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit

# Routed parasitics replace the placement estimate once a stage has them,
# for example CHECK_LANE_SPEF=$(check_lane_results)/6_final.spef.
CHECK_LANE_SPEF ?=
check_lane_spef = $(if $(CHECK_LANE_SPEF),EOS_SPEF=$(CHECK_LANE_SPEF))

# The flat clock check reads both levels' routed netlists and parasitics.
CHECK_LANES ?= g_lane[0].u_lane g_lane[1].u_lane g_lane[2].u_lane g_lane[3].u_lane
check_flat_spef = $(check_top_results)/6_final.spef $(foreach lane,$(CHECK_LANES),$(lane)=$(check_lane_results)/6_final.spef)

# Flat timing takes both levels' routed databases, the lane's final one
# unless CHECK_LANE_STAGE is given.
CHECK_THREADS ?= 4
check_flat_lane_stage = $(if $(filter command line environment,$(origin CHECK_LANE_STAGE)),$(CHECK_LANE_STAGE),6_final)
check_flat_lane_odb = $(check_lane_results)/$(check_flat_lane_stage).odb
check_flat_dir = $(CHECKS_BUILD)/flat.eos_top
check_flat_netlists = $(check_flat_dir)/eos_top.v $(check_flat_dir)/eos_lane.v
check_flat_parasitics = $(check_top_results)/$(CHECK_TOP_STAGE).spef \
	$(foreach lane,$(CHECK_LANES),$(lane)=$(check_lane_results)/$(check_flat_lane_stage).spef)

# Idle power takes the same databases. CHECK_POWER_LEVEL=lane measures the
# lane's netlist under the top's RTL, before the top is routed.
CHECK_POWER_LEVEL ?= top
check_power_top = --level top --top-odb $(check_top_odb) --lane-odb $(check_flat_lane_odb) \
	--spef $(check_top_results)/$(CHECK_TOP_STAGE).spef \
	$(foreach lane,$(CHECK_LANES),--spef '$(lane)=$(check_lane_results)/$(check_flat_lane_stage).spef')
check_power_lane = --level lane --lane-odb $(check_flat_lane_odb) --spef $(check_lane_results)/$(check_flat_lane_stage).spef
check_power_seconds_lane = 3600
check_power_seconds_top = 14400

kit_models = $(FLOW_HOME)/platforms/asap7/verilog
top_models = $(kit_models)/fakeram_256x128.v $(kit_models)/fakeram_256x64.v $(kit_models)/fakeram7_256x32.v rtl/models/fakeram7_128x64.sv

.PHONY: checks-lane checks-top check-fourstate check-cut-through
.PHONY: check-scan-lane check-slvt-lane check-utilization-lane check-gray-lane check-clock-lane
.PHONY: check-scan-top check-slvt-top check-utilization-top check-clock-top check-flat-timing check-idle-power

checks-lane: check-scan-lane check-slvt-lane check-utilization-lane check-gray-lane check-clock-lane

checks-top: check-scan-top check-slvt-top check-utilization-top check-clock-top check-flat-timing check-idle-power check-fourstate

# lane
check-scan-lane:
	checks/run.sh scan_shift 3600 python3 checks/scan_shift.py --top eos_lane \
		--odb $(check_lane_odb) --out $(CHECKS_BUILD)/scan.eos_lane

check-slvt-lane:
	EOS_ODB=$(check_lane_odb) checks/run.sh slvt_share 600 $(check_openroad) checks/slvt_share.tcl

check-utilization-lane:
	EOS_ODB=$(check_lane_odb) checks/run.sh utilization 600 $(check_openroad) checks/utilization.tcl

check-gray-lane:
	EOS_ODB=$(check_lane_odb) $(check_lane_spef) checks/run.sh gray_bus 1200 $(check_openroad) checks/gray_bus.tcl

# both corners run before the verdict
check-clock-lane:
	status=0; \
	for corner in slow fast; do \
	  EOS_ODB=$(check_lane_odb) $(check_lane_spef) EOS_CORNER=$$corner \
	    checks/run.sh clock_tree 1200 $(check_openroad) checks/clock_tree.tcl || status=1; \
	done; \
	exit $$status

# top, each lane counted in as its own database, the lane's final one
# unless CHECK_LANE_STAGE is given
check-scan-top:
	checks/run.sh scan_shift 7200 python3 checks/scan_shift.py --top eos_top \
		--odb $(check_top_odb) --odb $(check_flat_lane_odb) $(foreach model,$(top_models),--model $(model)) \
		--out $(CHECKS_BUILD)/scan.eos_top

check-slvt-top:
	EOS_ODB=$(check_top_odb) EOS_BLOCK_ODBS=$(check_flat_lane_odb) checks/run.sh slvt_share 600 $(check_openroad) checks/slvt_share.tcl

check-utilization-top:
	EOS_ODB=$(check_top_odb) checks/run.sh utilization 600 $(check_openroad) checks/utilization.tcl

check-clock-top:
	mkdir -p $(CHECKS_BUILD)/clock.eos_top
	EOS_ODB=$(check_top_odb) EOS_NETLIST=$(CHECKS_BUILD)/clock.eos_top/eos_top.v $(check_openroad) checks/write_netlist.tcl
	EOS_ODB=$(check_flat_lane_odb) EOS_NETLIST=$(CHECKS_BUILD)/clock.eos_top/eos_lane.v $(check_openroad) checks/write_netlist.tcl
	status=0; \
	for corner in slow fast; do \
	  EOS_TOP=eos_top EOS_VERILOG="$(CHECKS_BUILD)/clock.eos_top/eos_top.v $(CHECKS_BUILD)/clock.eos_top/eos_lane.v" \
	    EOS_SPEF="$(check_flat_spef)" EOS_CORNER=$$corner \
	    checks/run.sh clock_tree 3600 $(check_openroad) checks/clock_tree.tcl || status=1; \
	done; \
	exit $$status

# Every mode at both corners runs before the verdict, each in its own
# session.
check-flat-timing:
	mkdir -p $(check_flat_dir)
	EOS_ODB=$(check_top_odb) EOS_NETLIST=$(check_flat_dir)/eos_top.v $(check_openroad) checks/write_netlist.tcl \
	  || { echo "CHECK flat_timing FAIL no netlist from $(check_top_odb)"; exit 1; }
	EOS_ODB=$(check_flat_lane_odb) EOS_NETLIST=$(check_flat_dir)/eos_lane.v $(check_openroad) checks/write_netlist.tcl \
	  || { echo "CHECK flat_timing FAIL no netlist from $(check_flat_lane_odb)"; exit 1; }
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    EOS_TOP=eos_top EOS_VERILOG="$(check_flat_netlists)" EOS_SPEF="$(check_flat_parasitics)" \
	      EOS_SDC=flow/eos_top.$$mode.sdc EOS_CORNER=$$corner EOS_THREADS=$(CHECK_THREADS) EOS_REPORT_DIR=$(check_flat_dir) \
	      checks/run.sh flat_timing 3600 $(check_openroad) checks/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

check-idle-power:
	checks/run.sh idle_power $(check_power_seconds_$(CHECK_POWER_LEVEL)) python3 checks/idle_power.py $(check_power_$(CHECK_POWER_LEVEL)) \
		--jobs $(CHECK_THREADS) --timeout $(check_power_seconds_$(CHECK_POWER_LEVEL)) --out $(CHECKS_BUILD)/power.$(CHECK_POWER_LEVEL)

# RTL
# every bench run with the cut-through monitor tied into the RTL
check-cut-through:
	checks/run.sh cut_through 3600 bash checks/cut_through.sh -o $(CHECKS_BUILD)/cut_through -j $(CHECK_THREADS)

check-fourstate:
	checks/run.sh fourstate 1800 bash checks/fourstate.sh -o $(CHECKS_BUILD)/fourstate
