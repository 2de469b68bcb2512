# Top level through OpenROAD-flow-scripts, with the lane as a hard macro

TOP_FLOW    := $(ROOT)/flow/enc_top
TOP_WORK    := $(abspath $(BUILD))/top
TOP_RESULTS := $(TOP_WORK)/results/asap7/enc_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/enc_top/base
TOP_STAMPS  := $(TOP_WORK)/stamps

TOP_TIMEOUT ?= 3h

# Detailed routing runs on more threads than the other stages, since the
# lane is routed by then
TOP_ROUTE_THREADS ?= 8

# Margins of the ECO on the routed top (ps): hold as the clock tree's.
# Setup covers the difference between the lanes' timing views and flat
# timing: in top-19 the lanes' scan outputs met functional setup at SS by
# 7.8 ps on the views and missed it by 0.3 ps flat (scan_out[14]), a
# difference of 8.1 ps on a path that ends in the top's shift hold buffers.
TOP_ECO_SETUP_MARGIN ?= 12
TOP_ECO_HOLD_MARGIN ?= 6

# Hold ECO after the Vt swaps (hold_eco.tcl): buffers of this cell, at most
# this many an endpoint, to the Vt ECO's margins
TOP_HOLD_ECO_CELL ?= BUFx2_ASAP7_75t_R
TOP_HOLD_ECO_DEPTH ?= 3

# Every stage takes the routed lane's views: its abstract, with covers
# per layer from the lane's own metal, its timing models, its clock
# insertion (a Tcl array written with the views) and its GDS
LANE_VIEWS     ?= $(abspath $(BUILD))/lane/views
LANE_LEF       ?= $(LANE_VIEWS)/enc_lane.lef
LANE_LIB_SLOW  ?= $(LANE_VIEWS)/enc_lane_slow.lib
LANE_CLOCK_TCL ?= $(LANE_VIEWS)/enc_lane_clock.tcl
LANE_GDS       ?= $(abspath $(BUILD))/lane/results/asap7/enc_lane/base/6_final.gds
LANE_ROUTED_VIEWS = $(LANE_VIEWS)/enc_lane.lef $(LANE_VIEWS)/enc_lane_slow.lib \
	$(LANE_VIEWS)/enc_lane_fast.lib $(LANE_CLOCK_TCL)

TOP_RTL ?= $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(ROOT)/rtl/top/*.sv))
TOP_SDC ?= $(ROOT)/constraints/enc_top.func.sdc
TOP_SHIFT_SDC ?= $(ROOT)/constraints/enc_top.shift.sdc

# Hold margin of the shift-mode repair after the tree (ps), which does not
# run again after routing. At 15 ps the outputs and scan_in[19] ended 5.7
# and 6.1 ps short at sign-off (run top-14), 21 ps lost to routing.
TOP_SHIFT_HOLD_MARGIN ?= 30

# Hold margin of the shift-mode repair of the scan ports after the first
# global route (ps), on the routes' parasitics. With the tree's repair
# alone, top-15 ended 16.7 ps short at FF on scan_out[18] and 6.8 ps on
# scan inputs into the lanes at sign-off: the routes' parasitics read
# +0.2 ps on the output, the placement estimates over 30 ps. Sign-off gave
# the scan outputs 106 to 160 ps of functional setup slack at SS in top-15.
TOP_ROUTE_SHIFT_HOLD_MARGIN ?= 20
TOP_ROUTE_SHIFT_HOLD_PORTS := scan_in[*] scan_out[*]

# Hold margin of the repair after the second global route (ps). At the
# tree's 6 ps, one scan input path with no cell for the ECO to swap ended
# 3.5 ps short at FF (run top-14).
TOP_ROUTE_HOLD_MARGIN ?= 12

# Slew margin of the design repair after the second global route (%). At
# none, 64 pins of top-15 ended over the 320 ps limit at SS (worst 362 ps)
# on the extracted routes, against the routes' estimates it repaired on.
TOP_ROUTE_SLEW_MARGIN ?= 20

# The platform's list is repeated because only make's command line
# overrides it. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis maps to LVT and RVT alone, so that SLVT comes only from timing
# repair on critical paths. With all three, ABC made 35% of the cells SLVT.
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_SL
TOP_DONT_USE_NOW = $(TOP_DONT_USE)

TOP_SETTINGS := DONT_USE_CELLS=$(TOP_DONT_USE) SYNTH_DONT_USE=$(TOP_SYNTH_DONT_USE) THREADS=$(FLOW_THREADS)

# The flow's own make runs one goal at a time: under make -j, goals given
# together (fill cells, then the routed database) ran side by side.
TOP_ORFS = cd $(TOP_WORK) && timeout $(TOP_TIMEOUT) $(MAKE) -j 1 --no-print-directory \
	-f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
	WORK_HOME=$(TOP_WORK) NUM_CORES=$(FLOW_THREADS) \
	VERILOG_FILES='$(TOP_RTL)' SDC_FILE=$(TOP_SDC) \
	LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_LIB_SLOW) \
	DONT_USE_CELLS='$(TOP_DONT_USE_NOW)' $(TOP_ORFS_ARGS)

TOP_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/$(1).tcl RUN_LOG_NAME_STEM=$(1)

# From the clock tree on: both corners
TOP_BACKEND = $(TOP_ORFS) CORNERS='slow fast' SKIP_REPORT_METRICS=1 \
	LANE_LIB_FAST=$(LANE_VIEWS)/enc_lane_fast.lib LANE_CLOCK_TCL=$(LANE_CLOCK_TCL) \
	LANE_GDS=$(LANE_GDS) TOP_FLOW_SDC=$(TOP_SDC)
TOP_STAMP    = $(PYTHON) $(ROOT)/flow/common/stamp.py

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-picture top-clock-typical \
	top-place-picture top-clean top-force

top-synth: $(TOP_REPORTS)/cells_1_synth.rpt

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

top-place: $(TOP_REPORTS)/cells_3_place.rpt $(TOP_REPORTS)/timing_3_place.rpt

top-cts: $(TOP_REPORTS)/clock_4_cts_slow.rpt $(TOP_REPORTS)/clock_4_cts_fast.rpt

top-route: $(TOP_REPORTS)/clock_5_1_grt_slow.rpt $(TOP_REPORTS)/clock_5_1_grt_fast.rpt \
	$(TOP_RESULTS)/5_2_route.odb

top-final: $(TOP_RESULTS)/6_final.gds $(TOP_REPORTS)/cells_6_final.rpt \
	$(TOP_REPORTS)/clock_6_final_slow.rpt $(TOP_REPORTS)/clock_6_final_fast.rpt

# The final clock figures at TT, for the integration notes (not a stage)
top-clock-typical: $(TOP_REPORTS)/clock_6_final_typical.rpt

top-picture: $(ROOT)/runs/enc_top/layout.png

top-place-picture: $(ROOT)/runs/enc_top_place.png

# Content stamps: each is rewritten only when its inputs change
# The stamps that read the lane's views and GDS wait for them: under make
# -j, a stamp read before the lane's views were written again kept their
# old content, and the top's global route ran while the views were being
# rewritten and found no Liberty.
# A run that gives the top another lane abstract (CI's, from the lane's
# floorplan) builds it first and does not wait for the routed views.
TOP_SYNTH_WAITS = $(if $(filter $(LANE_VIEWS)/enc_lane.lef,$(LANE_LEF)),$(LANE_VIEWS)/enc_lane_clock.tcl)
$(TOP_STAMPS)/synth: | $(TOP_SYNTH_WAITS)
$(TOP_STAMPS)/cts: | $(LANE_VIEWS)/enc_lane_clock.tcl
$(TOP_STAMPS)/gds: | $(LANE_GDS)
$(TOP_STAMPS)/synth: top-force
	@$(TOP_STAMP) $@ --text '$(TOP_SETTINGS)' \
		$(TOP_RTL) $(LANE_LIB_SLOW) $(LANE_LEF) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth.mk \
		$(TOP_FLOW)/scan_swap.tcl $(ROOT)/flow/common/scan.tcl

$(TOP_STAMPS)/floorplan: top-force
	@$(TOP_STAMP) $@ --text '$(TOP_SETTINGS)' $(TOP_SDC) $(TOP_FLOW)/floorplan.mk \
		$(TOP_FLOW)/util.tcl $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/floorplan.tcl \
		$(TOP_FLOW)/tapcell.tcl $(TOP_FLOW)/preplace.tcl $(TOP_FLOW)/clocks.tcl \
		$(TOP_FLOW)/channel.tcl $(TOP_FLOW)/pdn.tcl

$(TOP_STAMPS)/place: top-force
	@$(TOP_STAMP) $@ --text '$(TOP_SETTINGS)' $(TOP_FLOW)/place.mk \
		$(TOP_FLOW)/pins.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/lift.tcl $(TOP_FLOW)/pin_clear.tcl \
		$(ROOT)/flow/common/scan.tcl

$(TOP_STAMPS)/cts: top-force
	@$(TOP_STAMP) $@ --text '$(TOP_SETTINGS) $(TOP_SHIFT_HOLD_MARGIN)' $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_FLOW)/cts.mk \
		$(TOP_FLOW)/cts_prepare.tcl $(TOP_FLOW)/cts_balance.tcl $(TOP_FLOW)/cts_measure.tcl \
		$(TOP_FLOW)/shift_hold.tcl $(TOP_FLOW)/port_nets.tcl $(ROOT)/flow/common/shift_gates.tcl \
		$(ROOT)/flow/common/clock_rc.tcl \
		$(LANE_ROUTED_VIEWS)

$(TOP_STAMPS)/route: top-force
	@$(TOP_STAMP) $@ --text '$(TOP_SETTINGS) $(TOP_ROUTE_HOLD_MARGIN) $(TOP_ROUTE_SLEW_MARGIN) $(TOP_ROUTE_SHIFT_HOLD_MARGIN) $(TOP_ROUTE_SHIFT_HOLD_PORTS) $(TOP_ROUTE_M7_ADJUSTMENTS)' \
		$(TOP_FLOW)/route.mk $(TOP_FLOW)/route_lanes.tcl $(TOP_FLOW)/lane_guides.tcl \
		$(TOP_FLOW)/route_repair.tcl $(TOP_FLOW)/route_again.tcl $(TOP_FLOW)/route_final.tcl $(TOP_FLOW)/shift_hold.tcl \
		$(TOP_FLOW)/port_nets.tcl \
		$(ROOT)/flow/common/shift_gates.tcl $(TOP_SHIFT_SDC)

$(TOP_STAMPS)/edge: top-force
	@$(TOP_STAMP) $@ --text '$(TOP_SETTINGS) $(TOP_ROUTE_THREADS)' $(TOP_FLOW)/edge_eco.tcl $(TOP_FLOW)/pin_clear.tcl

$(TOP_STAMPS)/pins: top-force
	@$(TOP_STAMP) $@ --text '$(TOP_SETTINGS)' $(TOP_FLOW)/edge_pins.tcl

$(TOP_STAMPS)/eco: top-force
	@$(TOP_STAMP) $@ --text '$(TOP_SETTINGS) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN)' \
		$(ROOT)/flow/common/eco.tcl $(ROOT)/flow/common/slew_pins.tcl $(ROOT)/flow/common/extract.tcl $(TOP_SDC)

$(TOP_STAMPS)/hold: top-force
	@$(TOP_STAMP) $@ --text '$(TOP_SETTINGS) $(TOP_ROUTE_THREADS) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_HOLD_ECO_CELL) $(TOP_HOLD_ECO_DEPTH)' \
		$(TOP_FLOW)/hold_eco.tcl $(ROOT)/flow/common/slew_pins.tcl

$(TOP_STAMPS)/final: top-force
	@$(TOP_STAMP) $@ --text '$(TOP_SETTINGS)' $(TOP_FLOW)/final_layer_rc.tcl

$(TOP_STAMPS)/gds: top-force
	@$(TOP_STAMP) $@ $(LANE_GDS)

# Synthesis, then scan flops
$(TOP_RESULTS)/1_synth.odb: TOP_DONT_USE_NOW = $(TOP_SYNTH_DONT_USE)
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	mkdir -p $(TOP_WORK)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	$(call TOP_RUN,scan_swap) || { rm -f $@; exit 1; }

# Floorplan, from the netlist and the current SDC; the outline comes from
# the synthesized areas
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan
	cp $(TOP_SDC) $(TOP_RESULTS)/1_synth.sdc
	$(call TOP_RUN,outline)
	$(TOP_ORFS) do-floorplan

# Placement
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place
	$(TOP_ORFS) do-place

# Clock tree, with the macros' clock pins taken off before it and balanced
# branches after it, then setup and hold repair (cts_balance.tcl)
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts
	$(TOP_BACKEND) do-cts
	$(TOP_BACKEND) run RUN_SCRIPT=$(TOP_FLOW)/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
		TOP_STAGE=4_cts TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) SHIFT_HOLD_MARGIN=$(TOP_SHIFT_HOLD_MARGIN) \
		|| { rm -f $@; exit 1; }

# Global routing, setup and hold repair on its parasitics, shift-mode hold
# repair on them too, global routing again with hold repair on its routes
# (route_repair.tcl, shift_hold.tcl, route_again.tcl), a last global
# route of every net (route_final.tcl), then detailed routing. A net that
# the last global route leaves across a lane below M7 (lane_guides.tcl)
# stops it, and it runs again with the next M7 adjustment of the list; on
# top-25's routed database, CUGR gave 218 overflows with none and 199 with
# an explicit 0, neither with such a net.
TOP_ROUTE_M7_ADJUSTMENTS ?= 0 0.1 0.2
FINAL_ROUTE_LOG = $(TOP_WORK)/logs/asap7/enc_top/base/5_1_grt_final.log
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route
	rm -f $(TOP_RESULTS)/5_1_grt_again.odb $(TOP_RESULTS)/5_1_grt_final.odb
	$(TOP_BACKEND) do-5_1_grt
	$(TOP_BACKEND) run RUN_SCRIPT=$(TOP_FLOW)/shift_hold.tcl RUN_LOG_NAME_STEM=5_1_shift_hold \
		TOP_STAGE=5_1_grt TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) SHIFT_HOLD_MARGIN=$(TOP_ROUTE_SHIFT_HOLD_MARGIN) \
		SHIFT_HOLD_SPEF=$(TOP_RESULTS)/5_1_grt_repair.spef SHIFT_HOLD_PORTS='$(TOP_ROUTE_SHIFT_HOLD_PORTS)' \
		|| { rm -f $@; exit 1; }
	$(TOP_BACKEND) run RUN_SCRIPT=$(TOP_FLOW)/route_again.tcl RUN_LOG_NAME_STEM=5_1_grt_again \
		HOLD_SLACK_MARGIN=$(TOP_ROUTE_HOLD_MARGIN) SLEW_MARGIN=$(TOP_ROUTE_SLEW_MARGIN)
	test -s $(TOP_RESULTS)/5_1_grt_again.odb
	for adjustment in $(TOP_ROUTE_M7_ADJUSTMENTS); do \
		$(TOP_BACKEND) run RUN_SCRIPT=$(TOP_FLOW)/route_final.tcl RUN_LOG_NAME_STEM=5_1_grt_final \
			ROUTE_M7_ADJUSTMENT=$$adjustment && break; \
		grep -q 'FLW-1062' $(FINAL_ROUTE_LOG) || exit 1; \
		cp $(FINAL_ROUTE_LOG) $(FINAL_ROUTE_LOG:.log=_$$adjustment.log); \
	done
	test -s $(TOP_RESULTS)/5_1_grt_final.odb
	mv $(TOP_RESULTS)/5_1_grt_final.odb $@
	rm $(TOP_RESULTS)/5_1_grt_again.odb

# Detailed routing, with threads of its own (TOP_ROUTE_THREADS), since it
# takes most of the top's time; the router repeats itself at a fixed count
$(TOP_RESULTS)/5_2_drt.odb: $(TOP_RESULTS)/5_1_grt.odb
	rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_edge_pins.txt
	$(TOP_BACKEND) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $@

# The M6 straps along the die's edges go, and the nets that the router
# left dirty there are routed again (edge_eco.tcl)
# A pin that the router finds no access point on stops the run
# (DRT-1231); its net joins the rerouted ones and the stage runs again.
EDGE_LOG = $(TOP_WORK)/logs/asap7/enc_top/base/5_2_edge.log
# The pins found belong to that routed database, which clears them. A
# database that passes through is a copy with its input's date, so the
# result is touched: make ran the stage again at each later call otherwise.
$(TOP_RESULTS)/5_2_edge.odb: $(TOP_RESULTS)/5_2_drt.odb $(TOP_STAMPS)/edge
	rm -f $@
	for attempt in 1 2 3 4 5 6; do \
		$(TOP_BACKEND) NUM_CORES=$(TOP_ROUTE_THREADS) run RUN_SCRIPT=$(TOP_FLOW)/edge_eco.tcl \
			RUN_LOG_NAME_STEM=5_2_edge EDGE_INPUT=5_2_drt.odb EDGE_INPUT_SDC=5_1_grt.sdc \
			EDGE_DRC=$(TOP_REPORTS)/5_route_drc.rpt EDGE_PINS=$(TOP_RESULTS)/5_2_edge_pins.txt \
			EDGE_OUTPUT=$@ && break; \
		sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(EDGE_LOG) \
			>> $(TOP_RESULTS)/5_2_edge_pins.txt; \
		grep -q 'DRT-1231' $(EDGE_LOG) || exit 1; \
		cp $(EDGE_LOG) $(EDGE_LOG:.log=_$$attempt.log); \
	done
	test -s $@
	touch $@

# The supply pins of the straps that the edge ECO removed (edge_pins.tcl)
$(TOP_RESULTS)/5_2_clean.odb: $(TOP_RESULTS)/5_2_edge.odb $(TOP_STAMPS)/pins
	rm -f $@
	$(TOP_BACKEND) run RUN_SCRIPT=$(TOP_FLOW)/edge_pins.tcl RUN_LOG_NAME_STEM=5_2_pins \
		PINS_INPUT=5_2_edge.odb PINS_INPUT_SDC=5_1_grt.sdc PINS_OUTPUT=$@
	test -s $@

# Setup and hold repair on the extracted routes by Vt swaps, which change
# no pin and no route (flow/common/eco.tcl)
# The extraction follows the ECO's stamp, which holds extract.tcl
$(TOP_RESULTS)/5_2_drt.spef: $(TOP_RESULTS)/5_2_clean.odb $(TOP_STAMPS)/eco
	$(TOP_BACKEND) run RUN_SCRIPT=$(ROOT)/flow/common/extract.tcl RUN_LOG_NAME_STEM=5_2_extract \
		EXTRACT_INPUT=5_2_clean.odb EXTRACT_INPUT_SDC=5_1_grt.sdc EXTRACT_SPEF=$@
	test -s $@

$(TOP_RESULTS)/5_2_vt.odb: $(TOP_RESULTS)/5_2_clean.odb $(TOP_RESULTS)/5_2_drt.spef $(TOP_STAMPS)/eco
	rm -f $@
	$(TOP_BACKEND) run RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl \
		RUN_LOG_NAME_STEM=5_2_eco ECO_INPUT=5_2_clean.odb ECO_INPUT_SDC=5_1_grt.sdc \
		ECO_SPEF=$(TOP_RESULTS)/5_2_drt.spef ECO_SDC=$(TOP_SDC) \
		ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
		ECO_REPORT=$(TOP_REPORTS)/eco.rpt ECO_OUTPUT=$@
	test -s $@

# Delay buffers where the Vt swaps left a hold miss, routed incrementally
# (hold_eco.tcl), kept only where the routing ends no worse than the
# detailed router's own; a pin without an access point (DRT-1231) adds its
# net to the rerouted ones and the stage runs again, as the edge ECO does;
# the result is touched, as the edge ECO's is
HOLD_LOG = $(TOP_WORK)/logs/asap7/enc_top/base/5_2_hold.log
$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_2_vt.odb $(TOP_RESULTS)/5_2_drt.spef $(TOP_STAMPS)/hold
	rm -f $@ $(TOP_RESULTS)/5_2_hold_pins.txt
	touch $(TOP_RESULTS)/5_2_hold_pins.txt
	for attempt in 1 2 3 4 5 6; do \
		$(TOP_BACKEND) NUM_CORES=$(TOP_ROUTE_THREADS) run RUN_SCRIPT=$(TOP_FLOW)/hold_eco.tcl \
			RUN_LOG_NAME_STEM=5_2_hold HOLD_ECO_INPUT=5_2_vt.odb HOLD_ECO_INPUT_SDC=5_1_grt.sdc \
			HOLD_ECO_SPEF=$(TOP_RESULTS)/5_2_drt.spef HOLD_ECO_SDC=$(TOP_SDC) \
			HOLD_ECO_MARGIN=$(TOP_ECO_HOLD_MARGIN) HOLD_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
			HOLD_ECO_DEPTH=$(TOP_HOLD_ECO_DEPTH) HOLD_ECO_CELL=$(TOP_HOLD_ECO_CELL) \
			HOLD_ECO_PINS=$(TOP_RESULTS)/5_2_hold_pins.txt HOLD_ECO_REPORT=$(TOP_REPORTS)/hold_eco.rpt \
			HOLD_ECO_DRC=$(TOP_REPORTS)/5_route_drc.rpt \
			HOLD_ECO_OUTPUT=$@ && break; \
		sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(HOLD_LOG) \
			>> $(TOP_RESULTS)/5_2_hold_pins.txt; \
		grep -q 'DRT-1231' $(HOLD_LOG) || exit 1; \
		cp $(HOLD_LOG) $(HOLD_LOG:.log=_$$attempt.log); \
	done
	test -s $@
	touch $@

# Filler cells, the final database, SPEF and GDS with the lane's layout
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_2_route.odb $(TOP_STAMPS)/final
	$(TOP_BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/gds
	$(TOP_BACKEND) do-gds

# Clock trees and slack, one corner per session
$(TOP_REPORTS)/clock_%_slow.rpt: $(TOP_RESULTS)/%.odb $(TOP_FLOW)/cts_report.tcl $(TOP_FLOW)/cts_measure.tcl
	rm -f $@
	$(TOP_BACKEND) run RUN_SCRIPT=$(TOP_FLOW)/cts_report.tcl RUN_LOG_NAME_STEM=clock_$*_slow \
		TOP_STAGE=$* CORNERS=slow
	test -s $@

$(TOP_REPORTS)/clock_%_fast.rpt: $(TOP_RESULTS)/%.odb $(TOP_FLOW)/cts_report.tcl $(TOP_FLOW)/cts_measure.tcl
	rm -f $@
	$(TOP_BACKEND) run RUN_SCRIPT=$(TOP_FLOW)/cts_report.tcl RUN_LOG_NAME_STEM=clock_$*_fast \
		TOP_STAGE=$* CORNERS=fast
	test -s $@

# TT reads the kit's TT cells, the register files' typical view and the
# lane's TT view; the kit's list is known only inside the flow's own make,
# so it is passed there unexpanded
$(TOP_REPORTS)/clock_%_typical.rpt: $(TOP_RESULTS)/%.odb $(TOP_FLOW)/cts_report.tcl $(TOP_FLOW)/cts_measure.tcl
	rm -f $@
	$(TOP_BACKEND) run RUN_SCRIPT=$(TOP_FLOW)/cts_report.tcl RUN_LOG_NAME_STEM=clock_$*_typical \
		TOP_STAGE=$* CORNERS=typical \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/$$(RAM_NAME).lib $(LANE_VIEWS)/enc_lane_typical.lib'
	test -s $@

# The top's own cells by Vt, and setup timing at the slow corner
$(TOP_REPORTS)/cells_%.rpt: $(TOP_RESULTS)/%.odb $(TOP_FLOW)/cells.tcl
	$(call TOP_RUN,cells) TOP_STAGE=$*

$(TOP_REPORTS)/timing_%.rpt: $(TOP_RESULTS)/%.odb $(TOP_FLOW)/timing.tcl
	$(call TOP_RUN,timing) TOP_STAGE=$*

# Placement and final pictures for runs/
TOP_CELL_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
TOP_LEFS = $(TOP_CELL_LEFS) $(LANE_LEF)

$(ROOT)/runs/enc_top_place.png: $(TOP_RESULTS)/3_place.odb $(ROOT)/flow/common/picture.py
	rm -f $(TOP_RESULTS)/3_place.odb.def
	$(TOP_ORFS) 3_place.odb.def
	klayout -zz -r $(ROOT)/flow/common/picture.py -rd def_file=$(TOP_RESULTS)/3_place.odb.def \
		-rd lefs='$(TOP_LEFS)' -rd out=$@

# The layout picture comes from the newest of the routed and the globally
# routed database, so that it follows the top as far as it has got
TOP_PICTURE_STAGE = $(if $(wildcard $(TOP_RESULTS)/6_final.odb),6_final,5_1_grt)

$(ROOT)/runs/enc_top/layout.png: $(TOP_RESULTS)/$(TOP_PICTURE_STAGE).odb $(ROOT)/flow/common/picture.py
	mkdir -p $(dir $@)
	rm -f $(TOP_RESULTS)/$(TOP_PICTURE_STAGE).odb.def
	$(TOP_ORFS) $(TOP_PICTURE_STAGE).odb.def
	klayout -zz -r $(ROOT)/flow/common/picture.py -rd def_file=$(TOP_RESULTS)/$(TOP_PICTURE_STAGE).odb.def \
		-rd lefs='$(TOP_LEFS)' -rd out=$@

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports \
		$(TOP_WORK)/objects $(TOP_STAMPS) $(TOP_WORK)/outline.mk
