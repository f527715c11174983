FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build
FLOW_CORES ?= 8
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The platform sets DONT_USE_CELLS itself, so only make's command line can
# add DFFHQx4, which has no scan twin. Synthesis also leaves out SLVT,
# which ABC would otherwise pick for two cells in five at equal area, so
# that only timing repair brings SLVT in (at most 32% of cells).
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)) \
	NUM_CORES=$(FLOW_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE) $(2)'
no_slvt = *_ASAP7_75t_SL
lane_results = $(FLOW_BUILD)/eos_lane/results/asap7/eos_lane/base
top_results = $(FLOW_BUILD)/eos_top/results/asap7/eos_top/base
lane_logs = $(FLOW_BUILD)/eos_lane/logs/asap7/eos_lane/base
top_logs = $(FLOW_BUILD)/eos_top/logs/asap7/eos_top/base

# Stages after synthesis take the netlist as it stands, so that an RTL edit
# during a run cannot bring back a netlist that the scan swap has not seen.
lane_netlist = -o $(abspath $(lane_results))/1_1_yosys_canonicalize.rtlil
top_netlist = -o $(abspath $(top_results))/1_1_yosys_canonicalize.rtlil

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-eco lane-final lane-views lane-views-cts
.PHONY: lane-check lane-early
.PHONY: top-synth top-floorplan top-place top-units top-check top-early flow-ci
.PHONY: top-cts top-grt top-route top-eco top-final

# lane
lane-synth:
	$(call orfs,eos_lane,$(no_slvt)) synth

# The scan swap edits the synthesized database in place and leaves a
# database that it has already swapped unchanged.
lane-floorplan: lane-synth
	EOS_ODB=$(lane_results)/1_synth.odb openroad -no_init -exit flow/scripts/scan_swap.tcl
	$(call orfs,eos_lane) $(lane_netlist) floorplan

lane-place: lane-floorplan
	$(call orfs,eos_lane) $(lane_netlist) place

lane-cts: lane-place
	$(call orfs,eos_lane) $(lane_netlist) cts

# Shift-mode hold is repaired on the globally routed database once, after
# each new global route, at the fast corner and then the slow one.
lane-grt: lane-cts
	$(call orfs,eos_lane) $(lane_netlist) grt
	$(MAKE) --no-print-directory -f flow/flow.mk $(lane_results)/5_1_shift_hold.done

$(lane_results)/5_1_shift_hold.done: $(lane_results)/5_1_grt.odb
	for corner in fast slow; do \
	  $(call orfs,eos_lane) $(lane_netlist) run RUN_SCRIPT=$(abspath flow/scripts/lane_shift_hold.tcl) \
	    RUN_LOG_NAME_STEM=5_1_shift_hold_$$corner CORNERS=$$corner || exit 1; \
	done
	touch $@

lane-route: lane-grt
	$(call orfs,eos_lane) $(lane_netlist) route

# The routed lane is repaired on its extracted parasitics in one session
# for each corner and mode, since a session with several corners mixes
# their delays. The slow functional step comes last and also repairs
# setup. The changed nets are then routed again, and the database replaces
# 5_route.odb, which the finish stage reads. Where the router stops on a
# pin without access (DRT-1231), that pin's net is routed again as well,
# up to four tries.
lane-eco: lane-route
	$(MAKE) --no-print-directory -f flow/flow.mk $(lane_results)/5_4_eco.odb

lane_eco = $(call orfs,eos_lane) $(lane_netlist) run RUN_SCRIPT=$(abspath flow/scripts/routed_eco.tcl)
lane_eco_steps = fast.shift fast.func typical.shift typical.func slow.shift slow.func

$(lane_results)/5_4_eco.odb: $(lane_results)/5_3_fillcell.odb
	$(lane_eco) RUN_LOG_NAME_STEM=5_4_eco_extract EOS_ECO_STEP=extract
	cp $< $(lane_results)/5_4_eco_repair.odb
	for step in $(lane_eco_steps); do \
	  $(lane_eco) RUN_LOG_NAME_STEM=5_4_eco_$${step%.*}_$${step#*.} EOS_ECO_STEP=repair \
	    CORNERS=$${step%.*} EOS_ECO_MODE=$${step#*.} \
	    EOS_ECO_INPUT=$(abspath $(lane_results))/5_4_eco_repair.odb \
	    EOS_ECO_OUTPUT=$(abspath $(lane_results))/5_4_eco_repair.odb || exit 1; \
	done
	rm -f $(lane_results)/5_4_eco_access_pins.txt
	for try in 1 2 3 4; do \
	  $(lane_eco) RUN_LOG_NAME_STEM=5_4_eco_route EOS_ECO_STEP=route \
	    EOS_ECO_INPUT=$(abspath $(lane_results))/5_4_eco_repair.odb && break; \
	  grep -o 'Pin [^ ]* does not have access point' $(lane_logs)/5_4_eco_route.log \
	    | sed 's/^Pin //; s/ does not have access point$$//' >> $(lane_results)/5_4_eco_access_pins.txt || exit 1; \
	done; test -f $@
	cp $@ $(lane_results)/5_route.odb

lane-final: lane-eco
	$(call orfs,eos_lane) $(lane_netlist) finish

# The views come from the routed database and an SDC without
# set_driving_cell, because write_timing_model would count the clock
# port's driver into every arc. One session per corner, so that each view
# keeps its own corner's delays.
# The views are written again only when the final database is newer, since
# new views make every stage of the top out of date.
lane_views = $(call orfs,eos_lane) $(lane_netlist) do-generate_abstract ABSTRACT_SOURCE=6_views
lane-views: lane-final
	$(MAKE) --no-print-directory -f flow/flow.mk $(lane_results)/6_views.done

$(lane_results)/6_views.done: $(lane_results)/6_final.odb $(lane_results)/6_final.spef $(lane_results)/6_final.sdc
	ln -sf 6_final.odb $(lane_results)/6_views.odb
	ln -sf 6_final.spef $(lane_results)/6_views.spef
	sed -e ':join' -e '/\\$$/N; s/\\\n//; t join' $(lane_results)/6_final.sdc | grep -v '^set_driving_cell' > $(lane_results)/6_views.sdc
	$(lane_views) CORNERS=slow
	$(lane_views) CORNERS=fast
	$(lane_views) CORNERS=typical
	touch $@

# Views of the lane after its clock tree let the top be placed before the
# lane is routed. Views of the placed lane are of no use to the top: with no
# tree, the lane's clock net gives its pins about 950 ps of insertion.
lane-views-cts: lane-cts
	sed -e ':join' -e '/\\$$/N; s/\\\n//; t join' $(lane_results)/4_cts.sdc | grep -v '^set_driving_cell' > $(lane_results)/4_views.sdc
	ln -sf 4_cts.odb $(lane_results)/4_views.odb
	$(call orfs,eos_lane) $(lane_netlist) do-generate_abstract ABSTRACT_SOURCE=4_views CORNERS=slow
	$(call orfs,eos_lane) $(lane_netlist) do-generate_abstract ABSTRACT_SOURCE=4_views CORNERS=fast
	$(call orfs,eos_lane) $(lane_netlist) do-generate_abstract ABSTRACT_SOURCE=4_views CORNERS=typical

lane-check: lane-place
	EOS_LEVEL=eos_lane EOS_ODB=$(lane_results)/3_place.odb openroad -no_init -exit flow/check_floorplan.tcl

lane-early: lane-place
	signoff run signoff/eos_lane.toml --early $(lane_results)/3_place.odb

# top
top-synth:
	$(call orfs,eos_top,$(no_slvt)) $(abspath $(top_results))/1_2_yosys.v

# TOP_LANE_VIEWS = lane-views-cts places the top on views of the lane
# after its clock tree.
TOP_LANE_VIEWS ?= lane-views
top-floorplan: top-synth $(TOP_LANE_VIEWS)
	$(call orfs,eos_top,$(no_slvt)) $(top_netlist) synth
	EOS_ODB=$(top_results)/1_synth.odb openroad -no_init -exit flow/scripts/scan_swap.tcl
	$(call orfs,eos_top) $(top_netlist) floorplan

top-place: top-floorplan
	$(call orfs,eos_top) $(top_netlist) place

# failing paths of the placed top, counted by unit
top-units: top-place
	$(call orfs,eos_top) $(top_netlist) run RUN_SCRIPT=$(abspath flow/scripts/top_units.tcl) RUN_LOG_NAME_STEM=3_units

top-cts: top-place
	$(call orfs,eos_top) $(top_netlist) cts

# The top's global route repairs setup only, and the hold step after it
# both modes' hold.
top-grt: top-cts
	$(call orfs,eos_top) $(top_netlist) grt
	$(MAKE) --no-print-directory -f flow/flow.mk $(top_results)/5_1_hold.done

# Hold in both modes is repaired on the global route by chains of buffers
# in front of the failing endpoints (top_hold.tcl), func first, since the
# shift session reads the functional setup slack that it leaves.
$(top_results)/5_1_hold.done: $(top_results)/5_1_grt.odb
	for mode in func shift; do \
	  $(call orfs,eos_top) $(top_netlist) run RUN_SCRIPT=$(abspath flow/scripts/top_hold.tcl) \
	    RUN_LOG_NAME_STEM=5_1_hold_$$mode EOS_HOLD_MODE=$$mode || exit 1; \
	done
	touch $@

top-route: top-grt
	$(call orfs,eos_top) $(top_netlist) route

# The routed top is repaired as the lane is, at its two corners, and its
# port nets that meet a lane pin alone get a buffer each (the "outputs"
# steps) in the same round, so that one route serves all. The repair and
# the route are stages of their own: the route starts again from the
# repaired database.
top-eco: top-route
	$(MAKE) --no-print-directory -f flow/flow.mk $(top_results)/5_4_eco.odb

top_eco = $(call orfs,eos_top) $(top_netlist) run RUN_SCRIPT=$(abspath flow/scripts/routed_eco.tcl)
top_eco_steps = fast.shift fast.func slow.shift slow.func slow.outputs fast.outputs

# The extraction leaves a stamp and each step writes a database of its
# own. A stamp newer than the detailed route, or a step's database newer
# than the one before it, is not made again, so that a stopped repair goes
# on from its last finished step.
$(top_results)/5_4_eco_repair.odb: $(top_results)/5_3_fillcell.odb
	test $(top_results)/5_4_eco_extract.done -nt $< || { \
	  rm -f $(top_results)/5_4_eco_access_pins.txt; \
	  $(top_eco) RUN_LOG_NAME_STEM=5_4_eco_extract EOS_ECO_STEP=extract \
	  && touch $(top_results)/5_4_eco_extract.done; }
	input=$(abspath $<); n=0; \
	for step in $(top_eco_steps); do \
	  n=$$((n + 1)); \
	  output=$(abspath $(top_results))/5_4_eco_repair_$${n}_$${step%.*}_$${step#*.}.odb; \
	  if ! test $$output -nt $$input; then \
	    $(top_eco) RUN_LOG_NAME_STEM=5_4_eco_$${step%.*}_$${step#*.} EOS_ECO_STEP=repair \
	      CORNERS=$${step%.*} EOS_ECO_MODE=$${step#*.} \
	      EOS_ECO_INPUT=$$input EOS_ECO_OUTPUT=$${output%.odb}.tmp.odb && mv $${output%.odb}.tmp.odb $$output || exit 1; \
	  fi; \
	  input=$$output; \
	done; \
	cp $$input $@

# The router ends at pass TOP_ECO_END_ITER; the violations that it leaves
# are routed again with the nets around them (the violations step).
TOP_ECO_END_ITER ?= 14
# The pins that stopped an earlier route of the same detailed route stay
# listed, since the router stops on them again in its second pass.
$(top_results)/5_4_eco.odb: $(top_results)/5_4_eco_repair.odb
	rm -f $(top_results)/5_4_eco_violations.odb
	for try in 1 2 3 4; do \
	  EOS_ECO_END_ITER=$(TOP_ECO_END_ITER) $(top_eco) RUN_LOG_NAME_STEM=5_4_eco_route EOS_ECO_STEP=route \
	    EOS_ECO_INPUT=$(abspath $<) && break; \
	  test -f $(top_results)/5_4_eco_violations.odb && break; \
	  grep -o 'Pin [^ ]* does not have access point' $(top_logs)/5_4_eco_route.log \
	    | sed 's/^Pin //; s/ does not have access point$$//' >> $(top_results)/5_4_eco_access_pins.txt || exit 1; \
	done
	rm -f $(top_results)/5_4_eco_violations_access_pins.txt
	for try in 1 2 3 4; do \
	  test -f $@ && break; \
	  $(top_eco) RUN_LOG_NAME_STEM=5_4_eco_violations EOS_ECO_STEP=violations && break; \
	  grep -o 'Pin [^ ]* does not have access point' $(top_logs)/5_4_eco_violations.log \
	    | sed 's/^Pin //; s/ does not have access point$$//' >> $(top_results)/5_4_eco_violations_access_pins.txt || exit 1; \
	done
	test -f $@
	cp $@ $(top_results)/5_route.odb

# A second round, on the first round's routed database and its own
# extraction, which buffered the port nets when the first round did not
# (flow b3cfc07 to 69e2d42, RTL 39b8aa3). The top's flow no longer runs
# it: the first round buffers those nets before its route.
top_eco_2 = $(top_eco) EOS_ECO_BASE=5_4_eco EOS_ECO_ROUND=5_5_eco

$(top_results)/5_5_eco.odb: $(top_results)/5_4_eco.odb
	$(top_eco_2) RUN_LOG_NAME_STEM=5_5_eco_extract EOS_ECO_STEP=extract
	cp $< $(top_results)/5_5_eco_repair.odb
	for corner in slow fast; do \
	  $(top_eco_2) RUN_LOG_NAME_STEM=5_5_eco_$${corner}_outputs EOS_ECO_STEP=repair \
	    CORNERS=$$corner EOS_ECO_MODE=outputs \
	    EOS_ECO_INPUT=$(abspath $(top_results))/5_5_eco_repair.odb \
	    EOS_ECO_OUTPUT=$(abspath $(top_results))/5_5_eco_repair.odb || exit 1; \
	done
	rm -f $(top_results)/5_5_eco_access_pins.txt
	for try in 1 2 3 4; do \
	  $(top_eco_2) RUN_LOG_NAME_STEM=5_5_eco_route EOS_ECO_STEP=route \
	    EOS_ECO_INPUT=$(abspath $(top_results))/5_5_eco_repair.odb && break; \
	  grep -o 'Pin [^ ]* does not have access point' $(top_logs)/5_5_eco_route.log \
	    | sed 's/^Pin //; s/ does not have access point$$//' >> $(top_results)/5_5_eco_access_pins.txt || exit 1; \
	done; test -f $@
	cp $@ $(top_results)/5_route.odb

top-final: top-eco
	$(call orfs,eos_top) $(top_netlist) finish

top-check: top-place
	EOS_LEVEL=eos_top EOS_ODB=$(top_results)/3_place.odb openroad -no_init -exit flow/check_floorplan.tcl

top-early: top-synth
	signoff run signoff/eos_top.toml --early $(top_results)/1_2_yosys.v

# CI runs the lane through global placement. The early run fails on an
# unconstrained endpoint or a constraint that matches nothing, and the
# floorplan check on an illegal macro or an unconnected supply.
flow-ci: lane-check lane-early
