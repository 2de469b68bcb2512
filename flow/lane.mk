# Lane partition through OpenROAD-flow-scripts

LANE_FLOW    := $(ROOT)/flow/enc_lane
LANE_WORK    := $(abspath $(BUILD))/lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/enc_lane/base
LANE_REPORTS := $(LANE_WORK)/reports/asap7/enc_lane/base
LANE_STAMPS  := $(LANE_WORK)/stamps

ECHO_TAPS ?= 8
LANE_TIMEOUT ?= 3h

# The lane runs ahead of the top, which waits for its routed views, so it
# takes more threads than a stage that runs beside others
LANE_THREADS ?= 8

# DFFHQx4 has no scan twin, so flops must map to DFFHQNx* (SDFH). The
# platform's list is repeated because only make's command line overrides it.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ABC sees no difference in area between the Vts and takes SLVT wherever it
# is faster, half of all cells in the first run, so synthesis maps to LVT
# and RVT only. Timing repair may still choose SLVT cells later.
LANE_SYNTH_DONT_USE := $(LANE_DONT_USE) *_ASAP7_75t_SL

LANE_SETTINGS := ECHO_TAPS=$(ECHO_TAPS) THREADS=$(LANE_THREADS) DONT_USE_CELLS=$(LANE_DONT_USE) SYNTH=$(LANE_SYNTH_DONT_USE)

# The flow's own make runs one goal at a time: under make -j, goals given
# together (fill cells, then the routed database) ran side by side.
LANE_ORFS = cd $(LANE_WORK) && timeout $(LANE_TIMEOUT) $(MAKE) -j 1 --no-print-directory \
	-f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LANE_FLOW)/config.mk \
	WORK_HOME=$(LANE_WORK) NUM_CORES=$(LANE_THREADS) ECHO_TAPS=$(ECHO_TAPS) \
	DONT_USE_CELLS='$(LANE_DONT_USE)' $(LANE_ORFS_ARGS)

LANE_STAMP = $(PYTHON) $(ROOT)/flow/common/stamp.py
LANE_RTL   = $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(ROOT)/rtl/lane/*.sv))
LANE_SDC  ?= $(ROOT)/constraints/enc_lane.func.sdc
LANE_VIEWS_SDC ?= $(ROOT)/constraints/enc_lane.views.sdc
LANE_SCAN  = $(ROOT)/flow/common/scan.tcl

# Views of the placed lane let the top start early. The top's clock tree
# and everything after it take the views of the routed lane.
LANE_ABSTRACT_STAGE ?= 3_place
LANE_PLACE_VIEWS := $(LANE_WORK)/views_place
LANE_VIEWS := $(LANE_WORK)/views
LANE_LEFS   = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-views \
	lane-abstract lane-picture lane-clean lane-force

lane-synth: $(LANE_REPORTS)/summary_1_synth.txt

lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb

lane-place: $(LANE_REPORTS)/summary_3_place.txt

lane-cts: $(LANE_REPORTS)/summary_4_cts.txt

lane-grt: $(LANE_REPORTS)/summary_5_1_grt.txt

lane-route: $(LANE_RESULTS)/5_route.odb

lane-final: $(LANE_RESULTS)/6_final.gds $(LANE_REPORTS)/summary_6_final.txt

lane-views: $(LANE_VIEWS)/enc_lane_clock.tcl

lane-abstract: $(LANE_PLACE_VIEWS)/enc_lane.lef

lane-picture: $(ROOT)/runs/enc_lane_place.png $(ROOT)/runs/enc_lane/layout.png

# Content stamps: each is rewritten only when its inputs change
$(LANE_STAMPS)/synth: lane-force
	@$(LANE_STAMP) $@ --text '$(LANE_SETTINGS)' \
		$(LANE_RTL) $(LANE_FLOW)/config.mk $(LANE_FLOW)/synth.mk \
		$(LANE_FLOW)/scan_swap.tcl $(LANE_SCAN)

$(LANE_STAMPS)/floorplan: lane-force
	@$(LANE_STAMP) $@ --text '$(LANE_SETTINGS)' \
		$(LANE_SDC) $(LANE_FLOW)/config.mk $(LANE_FLOW)/floorplan.mk \
		$(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/pins.tcl $(LANE_FLOW)/pdn.tcl

$(LANE_STAMPS)/place: lane-force
	@$(LANE_STAMP) $@ --text '$(LANE_SETTINGS)' \
		$(LANE_FLOW)/config.mk $(LANE_FLOW)/place.mk $(LANE_FLOW)/scan_stitch.tcl \
		$(LANE_FLOW)/place_repair.tcl $(LANE_SCAN)

$(LANE_STAMPS)/cts: lane-force
	@$(LANE_STAMP) $@ --text '$(LANE_SETTINGS) $(LANE_SETUP_ITERATIONS)' \
		$(LANE_SDC) $(LANE_FLOW)/backend.mk $(LANE_FLOW)/cts.mk $(LANE_FLOW)/cts_repair.tcl $(LANE_FLOW)/clock_inputs.tcl \
		$(LANE_FLOW)/clock_gate_vt.tcl \
		$(ROOT)/flow/common/clock_rc.tcl

$(LANE_STAMPS)/route: lane-force
	@$(LANE_STAMP) $@ --text '$(LANE_SETTINGS) $(LANE_ROUTE_SETTINGS)' $(LANE_FLOW)/route.mk \
		$(LANE_FLOW)/scan_outputs.tcl

$(LANE_STAMPS)/views: lane-force
	@$(LANE_STAMP) $@ --text '$(LANE_SETTINGS)' \
		$(ROOT)/flow/common/write_abstract.tcl $(ROOT)/flow/common/clock_figures.tcl \
		$(ROOT)/flow/common/covers.py $(LANE_SDC) $(LANE_VIEWS_SDC)

$(LANE_STAMPS)/abstract: lane-force
	@$(LANE_STAMP) $@ --text '$(LANE_SETTINGS) $(LANE_ABSTRACT_STAGE)' \
		$(LANE_RESULTS)/$(LANE_ABSTRACT_STAGE).odb $(ROOT)/flow/common/write_abstract.tcl \
		$(LANE_SDC) $(LANE_VIEWS_SDC)

# Synthesis, then scan flops
$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/synth
	mkdir -p $(LANE_WORK)
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth DONT_USE_CELLS='$(LANE_SYNTH_DONT_USE)'
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_FLOW)/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap

# Floorplan, from the netlist and the current SDC
$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb $(LANE_STAMPS)/floorplan
	cp $(LANE_SDC) $(LANE_RESULTS)/1_synth.sdc
	$(LANE_ORFS) do-floorplan

# Placement
$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb $(LANE_STAMPS)/place
	$(LANE_ORFS) do-place

# Stages from the clock tree on take their settings from backend.mk
LANE_SETUP_ITERATIONS ?= 600
LANE_BACKEND = $(LANE_ORFS) DESIGN_CONFIG=$(LANE_FLOW)/backend.mk \
	LANE_FLOW_SDC=$(LANE_SDC) LANE_SETUP_ITERATIONS=$(LANE_SETUP_ITERATIONS)

# Clock tree, then setup and hold repair against it
$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(LANE_STAMPS)/cts
	$(LANE_BACKEND) do-cts

# Global route with repair. The setup margin is given to this stage alone,
# so that the tree stage's repair stays as it was. The slew margin (%) is
# the top's: with none, lane-16 ended with 19 to 23 pins over the 320 ps
# limit at SS on the extracted routes (worst 341 ps, a placement buffer
# with 50 loads), which the routes' estimates had left under it.
LANE_ROUTE_SETTINGS := SETUP_SLACK_MARGIN=8 SLEW_MARGIN=20

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(LANE_STAMPS)/route
	$(LANE_BACKEND) $(LANE_ROUTE_SETTINGS) do-5_1_grt

# Detailed route
$(LANE_RESULTS)/5_2_drt.odb: $(LANE_RESULTS)/5_1_grt.odb
	rm -f $(LANE_RESULTS)/5_2_route.odb
	$(LANE_BACKEND) do-5_2_route
	mv $(LANE_RESULTS)/5_2_route.odb $@

# ECO on the routed lane: setup and hold repair by Vt swaps on the
# extracted routes, which change no pin and no route (flow/common/eco.tcl),
# in shift mode and then in functional mode, so that the functional pass
# sees and guards what the shift pass changed. The lane's flow repairs hold
# on the routes' estimates alone; run lane-17 then ended 1.6 ps short of
# hold at FF in shift mode on the extracted routes (rx_por_n into
# rx_por_run), which sign-off failed.
#
# The shift pass loads the fast corner alone and the shift SDC alone: with
# the functional SDC loaded first, the timer crashed on the shift SDC's
# input delays (signal 11 in enqueueRefPinInputDelays), and with both
# corners the pin budgets' reference arrival mixes them. Even so its view
# of that path differs from sign-off's (hold WNS +3.4 ps against -1.6 ps),
# so it repairs shift hold to 12 ps; at 12 ps it made the path's input
# buffer RVT (input39 in lane-17), at 6 ps it did not.
LANE_SHIFT_SDC ?= $(ROOT)/constraints/enc_lane.shift.sdc
LANE_ECO_SETUP_MARGIN ?= 8
LANE_ECO_HOLD_MARGIN ?= 6
LANE_ECO_SHIFT_HOLD_MARGIN ?= 12

$(LANE_STAMPS)/eco: lane-force
	@$(LANE_STAMP) $@ --text '$(LANE_SETTINGS) $(LANE_ECO_SETUP_MARGIN) $(LANE_ECO_HOLD_MARGIN) $(LANE_ECO_SHIFT_HOLD_MARGIN)' \
		$(ROOT)/flow/common/eco.tcl $(ROOT)/flow/common/slew_pins.tcl $(ROOT)/flow/common/extract.tcl $(LANE_SDC) $(LANE_SHIFT_SDC)

$(LANE_RESULTS)/5_2_drt.spef: $(LANE_RESULTS)/5_2_drt.odb $(LANE_STAMPS)/eco
	$(LANE_BACKEND) run RUN_SCRIPT=$(ROOT)/flow/common/extract.tcl RUN_LOG_NAME_STEM=5_2_extract \
		EXTRACT_INPUT=5_2_drt.odb EXTRACT_INPUT_SDC=5_1_grt.sdc EXTRACT_SPEF=$@
	test -s $@

LANE_ECO = $(LANE_BACKEND) run RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl \
	ECO_SPEF=$(LANE_RESULTS)/5_2_drt.spef ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN)

$(LANE_RESULTS)/5_2_vt.odb: $(LANE_RESULTS)/5_2_drt.odb $(LANE_RESULTS)/5_2_drt.spef $(LANE_STAMPS)/eco
	rm -f $@ $(LANE_RESULTS)/5_2_vt_shift.odb
	cp $(LANE_SHIFT_SDC) $(LANE_RESULTS)/5_2_shift.sdc
	$(LANE_ECO) CORNERS=fast RUN_LOG_NAME_STEM=5_2_eco_shift ECO_INPUT=5_2_drt.odb \
		ECO_INPUT_SDC=5_2_shift.sdc ECO_SDC=$(LANE_SHIFT_SDC) ECO_HOLD_MARGIN=$(LANE_ECO_SHIFT_HOLD_MARGIN) \
		ECO_REPORT=$(LANE_REPORTS)/eco_shift.rpt ECO_OUTPUT=$(LANE_RESULTS)/5_2_vt_shift.odb
	test -s $(LANE_RESULTS)/5_2_vt_shift.odb
	$(LANE_ECO) RUN_LOG_NAME_STEM=5_2_eco_func ECO_INPUT=5_2_vt_shift.odb \
		ECO_INPUT_SDC=5_1_grt.sdc ECO_SDC=$(LANE_SDC) ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) \
		ECO_REPORT=$(LANE_REPORTS)/eco_func.rpt ECO_OUTPUT=$@
	test -s $@

# Fill cells on the repaired database, which the flow reads as 5_2_route.odb
$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_2_vt.odb
	cp $(LANE_RESULTS)/5_2_vt.odb $(LANE_RESULTS)/5_2_route.odb
	$(LANE_BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, extraction, final report and GDS
$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb
	$(LANE_BACKEND) do-finish

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(LANE_BACKEND) do-gds

# Summaries: cells, Vt share, utilization, slack and worst paths
$(LANE_REPORTS)/summary_%.txt: $(LANE_RESULTS)/%.odb $(ROOT)/flow/common/report.tcl
	$(LANE_BACKEND) run RUN_SCRIPT=$(ROOT)/flow/common/report.tcl \
		REPORT_STAGE=$* RUN_LOG_NAME_STEM=report_$*

# Abstract: one session for each corner
LANE_ABSTRACT = $(LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_abstract.tcl \
	ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE) ABSTRACT_SDC=$(LANE_VIEWS_SDC) ABSTRACT_DIR=$(LANE_PLACE_VIEWS)

$(LANE_PLACE_VIEWS)/enc_lane.lef: $(LANE_STAMPS)/abstract
	$(LANE_ABSTRACT) CORNERS=slow ABSTRACT_LEF=1 RUN_LOG_NAME_STEM=abstract_slow
	$(LANE_ABSTRACT) CORNERS=typical RUN_LOG_NAME_STEM=abstract_typical
	$(LANE_ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast

# Views of the routed lane for the top, one session for each corner, and
# the lane's own clock insertion that the top's tree allows for
LANE_FINAL_VIEWS = $(LANE_BACKEND) run RUN_SCRIPT=$(ROOT)/flow/common/write_abstract.tcl \
	ABSTRACT_STAGE=6_final ABSTRACT_SDC=$(LANE_VIEWS_SDC) ABSTRACT_DIR=$(LANE_VIEWS)
LANE_CLOCK_FIGURES = $(LANE_BACKEND) run RUN_SCRIPT=$(ROOT)/flow/common/clock_figures.tcl \
	FIGURES_STAGE=6_final FIGURES_SDC=$(LANE_SDC)

# The abstract's covers come from the lane's own metal in its GDS, with
# the signal pins cut out (flow/common/covers.py)
$(LANE_VIEWS)/enc_lane_clock.tcl: $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds $(LANE_STAMPS)/views
	rm -rf $(LANE_VIEWS) && mkdir -p $(LANE_VIEWS)
	$(LANE_FINAL_VIEWS) CORNERS=slow ABSTRACT_LEF=1 RUN_LOG_NAME_STEM=views_slow
	mv $(LANE_VIEWS)/enc_lane.lef $(LANE_VIEWS)/enc_lane_full_covers.lef
	klayout -zz -r $(ROOT)/flow/common/covers.py -rd gds=$(LANE_RESULTS)/6_final.gds \
		-rd lef_in=$(LANE_VIEWS)/enc_lane_full_covers.lef -rd lef_out=$(LANE_VIEWS)/enc_lane.lef
	$(LANE_FINAL_VIEWS) CORNERS=typical RUN_LOG_NAME_STEM=views_typical
	$(LANE_FINAL_VIEWS) CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(foreach corner,slow typical fast,$(LANE_CLOCK_FIGURES) CORNERS=$(corner) \
		FIGURES_OUT=$(LANE_VIEWS)/clock_$(corner).tcl RUN_LOG_NAME_STEM=clock_$(corner) &&) true
	cat $(foreach corner,slow typical fast,$(LANE_VIEWS)/clock_$(corner).tcl) > $@.tmp
	mv $@.tmp $@

# Placement picture for runs/
$(ROOT)/runs/enc_lane_place.png: $(LANE_RESULTS)/3_place.odb $(ROOT)/flow/common/picture.py
	rm -f $(LANE_RESULTS)/3_place.odb.def
	$(LANE_ORFS) 3_place.odb.def
	klayout -zz -r $(ROOT)/flow/common/picture.py -rd def_file=$(LANE_RESULTS)/3_place.odb.def \
		-rd lefs='$(LANE_LEFS)' -rd out=$@

# Final layout picture for runs/
$(ROOT)/runs/enc_lane/layout.png: $(LANE_RESULTS)/6_final.odb $(ROOT)/flow/common/picture.py
	mkdir -p $(dir $@)
	klayout -zz -r $(ROOT)/flow/common/picture.py -rd def_file=$(LANE_RESULTS)/6_final.def \
		-rd lefs='$(LANE_LEFS)' -rd out=$@

lane-clean:
	rm -rf $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/reports \
		$(LANE_WORK)/objects $(LANE_STAMPS)
