# Release 1.2: the window ECO on release 1.1's routed lane

ECO_BUILD   := $(abspath $(BUILD))/eco
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_THREADS ?= 4
ECO_STAMP    = $(PYTHON) $(ROOT)/flow/common/stamp.py

# The ECO's design files name build/eco/src, so the sources stay there when
# BUILD moves (CI builds under BUILD/ci), with their stamp beside them
ECO_HOME := $(ROOT)/build/eco
ECO_SRC  := $(ECO_HOME)/src

# Work folders of the ECO's own stages
ECO_SYNTH_WORK    := $(ECO_BUILD)/synth
ECO_SYNTH_RESULTS := $(ECO_SYNTH_WORK)/results/asap7/enc_lane/base
ECO_LANE_WORK     := $(ECO_BUILD)/lane
ECO_LANE_RESULTS  := $(ECO_LANE_WORK)/results/asap7/enc_lane/base
ECO_LANE_REPORTS  := $(ECO_LANE_WORK)/reports/asap7/enc_lane/base
ECO_LANE_VIEWS    := $(ECO_LANE_WORK)/views
ECO_TOP_WORK      := $(ECO_BUILD)/top
ECO_TOP_RESULTS   := $(ECO_TOP_WORK)/results/asap7/enc_top/base

# Release 1.1's databases are built from a clean checkout, and once they
# exist the ECO takes them as they are and follows their content. A stage of
# release 1.1 never runs again for the ECO, because the top's hold ECO copies
# its input with the date cut to the second, so make finds 5_2_route.odb
# older than 5_2_vt.odb on every call and runs that stage again.
missing = $(filter-out $(wildcard $(1)),$(1))

.PHONY: eco eco-src eco-synth eco-lane eco-views eco-top-views eco-top-gds eco-picture eco-bench-lane eco-bench-top \
	eco-signoff-lane eco-signoff-top eco-checks eco-force

eco-src: $(ECO_SRC)/ready

eco-synth: $(ECO_SYNTH_RESULTS)/1_2_yosys.v

eco-lane: $(ECO_LANE_RESULTS)/6_final.gds $(ECO_LANE_REPORTS)/summary_6_final.txt $(ECO_LANE_REPORTS)/route_compare.txt

eco-views: $(ECO_LANE_VIEWS)/enc_lane_clock.tcl

eco-top-gds: $(ECO_TOP_RESULTS)/6_final.gds

eco-picture: $(ROOT)/runs/enc_lane/layout_eco.png

# Sources: release 1.1's RTL with the ECO's patch, the bench with its own
# patch where there is one, the tests with the vectors of the new window,
# and release 1.1's sign-off settings from the modes on, which the ECO's
# configurations include
ECO_SOURCES = $(sort $(shell find rtl tb tests -type f)) $(wildcard eco/*.patch) $(wildcard model/*.py) \
	signoff/enc_lane.toml signoff/enc_top.toml

$(ECO_HOME)/stamps/src: eco-force
	@$(ECO_STAMP) $@ $(ECO_SOURCES)

$(ECO_SRC)/ready: $(ECO_HOME)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/signoff
	cp -r rtl tb tests $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --batch --fuzz=0 -i $(ROOT)/eco/rtl.patch
	$(if $(wildcard eco/tb.patch),cd $(ECO_SRC) && patch -p1 --batch --fuzz=0 -i $(ROOT)/eco/tb.patch)
	$(PYTHON) model/gen_cases.py --eco $(ECO_SRC)/tests/cases
	for level in enc_lane enc_top; do \
		sed -n '/^\[\[mode\]\]/,$$p' signoff/$$level.toml > $(ECO_SRC)/signoff/$$level.release.toml; \
		grep -q '^\[power\]' $(ECO_SRC)/signoff/$$level.release.toml || exit 1; \
		! grep -Eq '^\[(vars|files|frozen)\]' $(ECO_SRC)/signoff/$$level.release.toml || exit 1; \
	done
	touch $@

# Synthesis of the patched lane, the netlist that equiv compares the ECO'd
# lane with, by the lane's own commands in a work folder of its own
ECO_LANE_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/lane/*.sv))

$(ECO_STAMPS)/synth: eco-force | $(ECO_SRC)/ready
	@$(ECO_STAMP) $@ --text '$(LANE_SETTINGS)' \
		$(ECO_LANE_RTL) $(LANE_FLOW)/config.mk $(LANE_FLOW)/synth.mk

$(ECO_SYNTH_RESULTS)/1_2_yosys.v: private LANE_WORK := $(ECO_SYNTH_WORK)
$(ECO_SYNTH_RESULTS)/1_2_yosys.v: private LANE_THREADS := $(ECO_THREADS)
$(ECO_SYNTH_RESULTS)/1_2_yosys.v: $(ECO_STAMPS)/synth
	mkdir -p $(ECO_SYNTH_WORK)
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth DONT_USE_CELLS='$(LANE_SYNTH_DONT_USE)' VERILOG_FILES='$(ECO_LANE_RTL)'
	test -s $@

# Margins of the ECO's repair (ps). The start cells cannot be touched, so
# a margin above the released lane's own slack (+5.2 ps setup, +3.7 ps hold
# in this session) makes repair try to rewire a start cell, which stops
# the run (ODB-0370, seen at a setup margin of 8 ps). Sign-off judges hold.
# The detailed router converged in 7 passes (lane-eco-1), and runs at 8
# threads, pinned, since its result depends on the thread count.
LANE_ECO_SETUP_MARGIN     ?= 5
LANE_ECO_HOLD_MARGIN      ?= 0
LANE_ECO_ROUTE_ITERATIONS ?= 20
LANE_ECO_THREADS          ?= 8

# Routing of the ECO. full (release 1.2): every net routed again from the
# ECO's placement. incremental: the nets whose pins changed get new guides
# and routes, every other net keeps its wire and guides, and a second round
# also frees the nets in the first round's markers (eco_window_incremental.py,
# eco_route_again.tcl); both rounds run at four threads, pinned, as the
# trials that converged (route-trial-1 and -2). Its build, lane-eco-6, routes
# clean with 1,453 nets on new tracks but misses hold in shift at FF by
# 2.6 ps in sign-off on afe_data[17], where every cell on the path is
# already the slowest flavour (runs/eco_window.rst), so full stays the
# default.
ECO_ROUTE ?= full
ECO_ROUTE_THREADS ?= 4
ECO_ROUTE_FIRST_PASSES ?= 3
ifeq ($(filter $(ECO_ROUTE),incremental full),)
$(error ECO_ROUTE is incremental or full, not '$(ECO_ROUTE)')
endif
# Only the incremental mode's stamp reads its settings and scripts, so that
# a change to them leaves a full build, release 1.2's, as it is
ifeq ($(ECO_ROUTE),incremental)
ECO_ROUTE_STAMP_TEXT  = incremental $(ECO_ROUTE_THREADS) $(ECO_ROUTE_FIRST_PASSES)
ECO_ROUTE_STAMP_FILES = $(LANE_FLOW)/eco_window_incremental.py $(LANE_FLOW)/eco_route_again.tcl
endif

# The ECO starts from release 1.1's final lane
$(ECO_STAMPS)/lane: eco-force | $(call missing,$(LANE_RESULTS)/6_final.odb)
	@$(ECO_STAMP) $@ --text '$(LANE_SETTINGS) $(LANE_SETUP_ITERATIONS) $(LANE_ECO_SETUP_MARGIN) $(LANE_ECO_HOLD_MARGIN) $(LANE_ECO_ROUTE_ITERATIONS) $(LANE_ECO_THREADS)$(if $(ECO_ROUTE_STAMP_TEXT), $(ECO_ROUTE_STAMP_TEXT))' \
		$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.sdc $(LANE_RESULTS)/6_final.spef $(LANE_SDC) \
		$(LANE_FLOW)/eco_window.tcl $(ECO_ROUTE_STAMP_FILES) \
		$(LANE_FLOW)/config.mk $(LANE_FLOW)/backend.mk $(LANE_FLOW)/cts.mk \
		$(LANE_FLOW)/route.mk

# The extraction and the Vt swaps follow their own inputs, so that a change
# of their margins does not route the ECO again
$(ECO_STAMPS)/vt: eco-force
	@$(ECO_STAMP) $@ --text '$(LANE_SETTINGS) $(LANE_ECO_VT_SETUP_MARGIN) $(LANE_ECO_VT_HOLD_MARGIN)' \
		$(ROOT)/flow/common/extract.tcl $(ROOT)/flow/common/eco.tcl $(LANE_SDC) \
		$(ROOT)/constraints/enc_lane.shift.sdc

$(ECO_STAMPS)/views: eco-force
	@$(ECO_STAMP) $@ --text '$(LANE_SETTINGS)' \
		$(ROOT)/flow/common/write_abstract.tcl $(ROOT)/flow/common/clock_figures.tcl \
		$(ROOT)/flow/common/covers.py $(LANE_SDC) $(LANE_VIEWS_SDC)

# Every stage of the ECO'd lane runs the lane's own flow commands in the
# ECO's work folder
ECO_LANE_TARGETS = $(addprefix $(ECO_LANE_RESULTS)/,5_4_eco.odb 5_4_eco.spef 5_5_vt.odb 5_5_vt_again.odb 5_route.odb \
	6_final.odb 6_final.gds) \
	$(ECO_LANE_REPORTS)/summary_6_final.txt $(ECO_LANE_VIEWS)/enc_lane_clock.tcl
$(ECO_LANE_TARGETS): private LANE_WORK := $(ECO_LANE_WORK)
$(ECO_LANE_TARGETS): private LANE_THREADS := $(ECO_THREADS)

# Window ECO (flow/enc_lane/eco_window.tcl), its extraction, the Vt swaps
# of flow/common/eco.tcl on the routed result, then the stock finish and
# GDS. The routed ECO missed setup by 4.5 ps at SS on a path from a new
# history flop through the window's select into the flip count
# (lane-eco-1), which swaps fix without touching a route.
LANE_ECO_VT_SETUP_MARGIN ?= 5
LANE_ECO_VT_HOLD_MARGIN  ?= 0

ECO_WINDOW_SETTINGS = ECO_INPUT=$(LANE_RESULTS)/6_final.odb ECO_INPUT_SDC=$(LANE_RESULTS)/6_final.sdc \
	ECO_SDC=$(LANE_SDC) ECO_SPEF=$(LANE_RESULTS)/6_final.spef \
	ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) \
	ECO_REPORT=$(ECO_LANE_REPORTS)/eco_window.rpt
# The first round's detailed router runs passes 0 to ECO_ROUTE_FIRST_PASSES
# (its -droute_end_iter) and numbers their reports from 0. The second round
# reads the markers of the pass before the last, pass 2, as the trials did;
# the last pass of the first round is not used (lane-eco-6: 1,572 markers
# in pass 2, 331 in pass 3).
ECO_ROUTE_MARKERS = $(ECO_LANE_REPORTS)/5_4_eco_drc.rpt-$(shell expr $(ECO_ROUTE_FIRST_PASSES) - 1).rpt

ifeq ($(ECO_ROUTE),incremental)
$(ECO_LANE_RESULTS)/5_4_eco.odb: $(ECO_STAMPS)/lane
	rm -rf $(ECO_LANE_WORK) && mkdir -p $(ECO_LANE_WORK)
	$(PYTHON) $(LANE_FLOW)/eco_window_incremental.py $(LANE_FLOW)/eco_window.tcl $(ECO_LANE_WORK)/eco_window_incremental.tcl
	$(LANE_BACKEND) NUM_CORES=$(ECO_ROUTE_THREADS) run RUN_SCRIPT=$(ECO_LANE_WORK)/eco_window_incremental.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_first $(ECO_WINDOW_SETTINGS) \
		ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_FIRST_PASSES) ROUTE_GUIDED=$(ECO_LANE_RESULTS)/5_4_eco_guided_in.odb \
		ECO_OUTPUT=$(ECO_LANE_RESULTS)/5_4_eco_first.odb
	test -s $(ECO_ROUTE_MARKERS)
	$(LANE_BACKEND) NUM_CORES=$(ECO_ROUTE_THREADS) run RUN_SCRIPT=$(LANE_FLOW)/eco_route_again.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_again \
		ROUTE_GUIDED=$(ECO_LANE_RESULTS)/5_4_eco_guided_in.odb ROUTE_SDC=$(LANE_RESULTS)/6_final.sdc \
		ROUTE_MARKERS=$(ECO_ROUTE_MARKERS) ECO_ROUTE_ITERATIONS=$(LANE_ECO_ROUTE_ITERATIONS) \
		ECO_REPORT=$(ECO_LANE_REPORTS)/eco_window.rpt ECO_OUTPUT=$@
	test -s $@
	cp $(LANE_RESULTS)/6_final.sdc $(ECO_LANE_RESULTS)/5_4_eco.sdc
else
$(ECO_LANE_RESULTS)/5_4_eco.odb: $(ECO_STAMPS)/lane
	mkdir -p $(ECO_LANE_WORK)
	rm -f $@
	$(LANE_BACKEND) NUM_CORES=$(LANE_ECO_THREADS) run RUN_SCRIPT=$(LANE_FLOW)/eco_window.tcl RUN_LOG_NAME_STEM=5_4_eco \
		$(ECO_WINDOW_SETTINGS) ECO_ROUTE_ITERATIONS=$(LANE_ECO_ROUTE_ITERATIONS) ECO_OUTPUT=$@
	test -s $@
	cp $(LANE_RESULTS)/6_final.sdc $(ECO_LANE_RESULTS)/5_4_eco.sdc
endif

# Nets on new tracks and wire length against release 1.1's lane
$(ECO_LANE_REPORTS)/route_compare.txt: $(ECO_LANE_RESULTS)/5_4_eco.odb $(ROOT)/flow/common/route_compare.py
	openroad -python -no_init $(ROOT)/flow/common/route_compare.py $(LANE_RESULTS)/6_final.odb \
		$(ECO_LANE_RESULTS)/5_4_eco.odb $@.tmp
	mv $@.tmp $@

$(ECO_LANE_RESULTS)/5_4_eco.spef: $(ECO_LANE_RESULTS)/5_4_eco.odb $(ECO_STAMPS)/vt
	$(LANE_BACKEND) run RUN_SCRIPT=$(ROOT)/flow/common/extract.tcl RUN_LOG_NAME_STEM=5_4_extract \
		EXTRACT_INPUT=5_4_eco.odb EXTRACT_INPUT_SDC=5_4_eco.sdc EXTRACT_SPEF=$@

$(ECO_LANE_RESULTS)/5_5_vt.odb: $(ECO_LANE_RESULTS)/5_4_eco.odb $(ECO_LANE_RESULTS)/5_4_eco.spef $(ECO_STAMPS)/vt
	rm -f $@
	$(LANE_BACKEND) run RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_vt \
		ECO_INPUT=5_4_eco.odb ECO_INPUT_SDC=5_4_eco.sdc ECO_SPEF=$(ECO_LANE_RESULTS)/5_4_eco.spef \
		ECO_SDC=$(LANE_SDC) ECO_SETUP_MARGIN=$(LANE_ECO_VT_SETUP_MARGIN) \
		ECO_HOLD_MARGIN=$(LANE_ECO_VT_HOLD_MARGIN) ECO_REPORT=$(ECO_LANE_REPORTS)/eco_vt.rpt ECO_OUTPUT=$@
	test -s $@
	cp $(ECO_LANE_RESULTS)/5_4_eco.sdc $(ECO_LANE_RESULTS)/5_5_vt.sdc

# A second functional pass: a pass tries each cell once, for the first
# failing path that it lies on, and lane-eco-3's first pass left -0.4 ps on
# a path whose AO32 it had tried for another; the second pass ends at
# +5.1 ps
$(ECO_LANE_RESULTS)/5_5_vt_again.odb: $(ECO_LANE_RESULTS)/5_5_vt.odb $(ECO_LANE_RESULTS)/5_4_eco.spef
	rm -f $@
	$(LANE_BACKEND) run RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_vt_again \
		ECO_INPUT=5_5_vt.odb ECO_INPUT_SDC=5_5_vt.sdc ECO_SPEF=$(ECO_LANE_RESULTS)/5_4_eco.spef \
		ECO_SDC=$(LANE_SDC) ECO_SETUP_MARGIN=$(LANE_ECO_VT_SETUP_MARGIN) \
		ECO_HOLD_MARGIN=$(LANE_ECO_VT_HOLD_MARGIN) ECO_REPORT=$(ECO_LANE_REPORTS)/eco_vt_again.rpt ECO_OUTPUT=$@
	test -s $@
	cp $(ECO_LANE_RESULTS)/5_4_eco.sdc $(ECO_LANE_RESULTS)/5_5_vt_again.sdc

# The routed database of the ECO. A pass against the shift SDC, for the
# hold miss of 0.9 ps in shift at FF on afe_data[17] in lane-eco-2, stopped
# with signal 11 at one and at four threads in lane-eco-3 (the timer's
# input delays after a second read_sdc), so sign-off judges shift as it is.
$(ECO_LANE_RESULTS)/5_route.odb: $(ECO_LANE_RESULTS)/5_5_vt_again.odb
	cp $(ECO_LANE_RESULTS)/5_5_vt_again.odb $@
	cp $(ECO_LANE_RESULTS)/5_4_eco.sdc $(ECO_LANE_RESULTS)/5_route.sdc

$(ECO_LANE_RESULTS)/6_final.odb: $(ECO_LANE_RESULTS)/5_route.odb
	$(LANE_BACKEND) do-finish

$(ECO_LANE_RESULTS)/6_final.gds: $(ECO_LANE_RESULTS)/6_final.odb
	$(LANE_BACKEND) do-gds

$(ECO_LANE_REPORTS)/summary_6_final.txt: $(ECO_LANE_RESULTS)/6_final.odb $(ROOT)/flow/common/report.tcl
	$(LANE_BACKEND) run RUN_SCRIPT=$(ROOT)/flow/common/report.tcl \
		REPORT_STAGE=6_final RUN_LOG_NAME_STEM=report_6_final

# Routed views for the top, one session for each corner, as the lane's
ECO_FINAL_VIEWS = $(LANE_BACKEND) run RUN_SCRIPT=$(ROOT)/flow/common/write_abstract.tcl \
	ABSTRACT_STAGE=6_final ABSTRACT_SDC=$(LANE_VIEWS_SDC) ABSTRACT_DIR=$(ECO_LANE_VIEWS)

$(ECO_LANE_VIEWS)/enc_lane_clock.tcl: $(ECO_LANE_RESULTS)/6_final.odb $(ECO_LANE_RESULTS)/6_final.gds $(ECO_STAMPS)/views
	rm -rf $(ECO_LANE_VIEWS) && mkdir -p $(ECO_LANE_VIEWS)
	$(ECO_FINAL_VIEWS) CORNERS=slow ABSTRACT_LEF=1 RUN_LOG_NAME_STEM=views_slow
	mv $(ECO_LANE_VIEWS)/enc_lane.lef $(ECO_LANE_VIEWS)/enc_lane_full_covers.lef
	klayout -zz -r $(ROOT)/flow/common/covers.py -rd gds=$(ECO_LANE_RESULTS)/6_final.gds \
		-rd lef_in=$(ECO_LANE_VIEWS)/enc_lane_full_covers.lef -rd lef_out=$(ECO_LANE_VIEWS)/enc_lane.lef
	$(ECO_FINAL_VIEWS) CORNERS=typical RUN_LOG_NAME_STEM=views_typical
	$(ECO_FINAL_VIEWS) CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(foreach corner,slow typical fast,$(LANE_CLOCK_FIGURES) CORNERS=$(corner) \
		FIGURES_OUT=$(ECO_LANE_VIEWS)/clock_$(corner).tcl RUN_LOG_NAME_STEM=clock_$(corner) &&) true
	cat $(foreach corner,slow typical fast,$(ECO_LANE_VIEWS)/clock_$(corner).tcl) > $@.tmp
	mv $@.tmp $@

# Views for the top's sign-off. The top keeps its released database, which
# was laid out against release 1.1's abstract, so that LEF stays (pins and
# outline are the same) and the ECO'd lane's own covers, which the new
# routing changed on M4 and M5, are judged in the merged GDS by DRC and LVS.
# The timing views and clock figures are the ECO'd lane's.
ECO_TOP_VIEWS := $(ECO_LANE_WORK)/top_views

eco-top-views: $(ECO_TOP_VIEWS)/enc_lane.lef

$(ECO_TOP_VIEWS)/enc_lane.lef: $(ECO_LANE_VIEWS)/enc_lane_clock.tcl | $(call missing,$(LANE_VIEWS)/enc_lane_clock.tcl)
	rm -rf $(ECO_TOP_VIEWS) && mkdir -p $(ECO_TOP_VIEWS)
	cp $(ECO_LANE_VIEWS)/enc_lane_slow.lib $(ECO_LANE_VIEWS)/enc_lane_typical.lib \
		$(ECO_LANE_VIEWS)/enc_lane_fast.lib $(ECO_LANE_VIEWS)/enc_lane_clock.tcl $(ECO_TOP_VIEWS)/
	cp $(LANE_VIEWS)/enc_lane.lef $@

# Layout picture for runs/, with the cells that release 1.1's lane lacks
# marked. Only the ECO's gates are named eco_*, its flops keep the RTL's
# names and repair names its buffers, so the released DEF tells them apart.
$(ROOT)/runs/enc_lane/layout_eco.png: $(ECO_LANE_RESULTS)/6_final.odb $(ROOT)/flow/common/picture.py
	mkdir -p $(dir $@)
	klayout -zz -r $(ROOT)/flow/common/picture.py -rd def_file=$(ECO_LANE_RESULTS)/6_final.def \
		-rd since=$(LANE_RESULTS)/6_final.def -rd lefs='$(LANE_LEFS)' -rd out=$@

# The top's database stays as released, but its GDS holds the lane's
# layout, so it is streamed again from the top's DEF with the ECO'd lane
$(ECO_STAMPS)/top: eco-force | $(call missing,$(TOP_RESULTS)/6_final.odb)
	@$(ECO_STAMP) $@ $(TOP_RESULTS)/6_final.def

$(ECO_TOP_RESULTS)/6_final.gds: private TOP_WORK := $(ECO_TOP_WORK)
$(ECO_TOP_RESULTS)/6_final.gds: private LANE_VIEWS := $(ECO_LANE_VIEWS)
$(ECO_TOP_RESULTS)/6_final.gds: private LANE_GDS := $(ECO_LANE_RESULTS)/6_final.gds
$(ECO_TOP_RESULTS)/6_final.gds: private FLOW_THREADS := $(ECO_THREADS)
$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_STAMPS)/top $(ECO_LANE_RESULTS)/6_final.gds $(ECO_LANE_VIEWS)/enc_lane_clock.tcl
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_WORK)/logs/asap7/enc_top/base
	cp $(TOP_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/6_final.def
	$(TOP_BACKEND) do-gds

# Function of both levels on the patched RTL and bench, as CI runs it
eco-bench-lane: $(ECO_SRC)/ready
	$(SIGNOFF) run signoff/enc_lane_eco.toml --only lock,design,bench -j $(SIGNOFF_THREADS) \
		--out $(ECO_BUILD)/bench/enc_lane-eco

eco-bench-top: $(ECO_SRC)/ready
	$(SIGNOFF) run signoff/enc_top_eco.toml --only lock,design,bench -j $(SIGNOFF_THREADS) \
		--out $(ECO_BUILD)/bench/enc_top-eco

# Sign-off of both levels, each verdict kept as the Makefile's are. The
# top's levels check reads the lane's verdict on its GDS, so the top waits
# for the lane.
eco-signoff-lane: eco-src eco-synth eco-lane eco-views
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/enc_lane_eco.toml -j 4 --record --out $(SIGNOFF_OUT)/enc_lane-eco; \
		echo $$? > $(SIGNOFF_OUT)/enc_lane-eco.status

eco-signoff-top: eco-signoff-lane eco-top-gds eco-top-views
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/enc_top_eco.toml -j 8 --record --out $(SIGNOFF_OUT)/enc_top-eco; \
		echo $$? > $(SIGNOFF_OUT)/enc_top-eco.status

# Chain lengths of the ECO'd lane, which stitches each new flop into a
# chain: release 1.1's lengths, and on each chain the flops that a walk
# from its scan_in finds and release 1.1's lane lacks
ECO_CHAIN_WORK := $(ECO_BUILD)/chains

$(ECO_LANE_REPORTS)/scan_chains.txt: $(ECO_LANE_RESULTS)/6_final.odb
	mkdir -p $(ECO_CHAIN_WORK) $(@D)
	printf '%s\n' \
		'read_db $(LANE_RESULTS)/6_final.odb' \
		'set stream [open $(ECO_CHAIN_WORK)/released.txt w]' \
		'foreach inst [[ord::get_db_block] getInsts] { puts $$stream [$$inst getName] }' \
		'close $$stream' > $(ECO_CHAIN_WORK)/released.tcl
	$(OPENROAD_ONE) $(ECO_CHAIN_WORK)/released.tcl > $(ECO_CHAIN_WORK)/released.log 2>&1
	printf '%s\n' \
		'read_db $(ECO_LANE_RESULTS)/6_final.odb' \
		'set block [ord::get_db_block]' \
		'set released [dict create]' \
		'set stream [open $(ECO_CHAIN_WORK)/released.txt]' \
		'foreach name [split [read $$stream] \n] { dict set released $$name 1 }' \
		'close $$stream' \
		'proc next_element {net} {' \
		'  set found {}' \
		'  set waiting [list $$net]' \
		'  while {[llength $$waiting]} {' \
		'    set waiting [lassign $$waiting net]' \
		'    foreach bterm [$$net getBTerms] {' \
		'      if {[string match scan_out* [$$bterm getName]]} { lappend found [list port ""] }' \
		'    }' \
		'    foreach term [$$net getITerms] {' \
		'      if {![$$term isInputSignal]} { continue }' \
		'      set inst [$$term getInst]' \
		'      set master [[$$inst getMaster] getName]' \
		'      set pin [[$$term getMTerm] getName]' \
		'      if {[string match SDFH* $$master] && $$pin eq "SI"} { lappend found [list $$inst QN] }' \
		'      if {[string match scan_lockup_* [$$inst getName]] && $$pin eq "D"} { lappend found [list $$inst Q] }' \
		'      if {[regexp {^(BUF|HB|INV)} $$master]} { lappend waiting [[$$inst findITerm Y] getNet] }' \
		'    }' \
		'  }' \
		'  if {[llength $$found] != 1} { error "chains: [llength $$found] scan successors of [$$net getName]" }' \
		'  return [lindex $$found 0]' \
		'}' \
		'set stream [open $(ECO_CHAIN_WORK)/added.txt w]' \
		'for {set chain 0} {$$chain < 4} {incr chain} {' \
		'  set net [[$$block findBTerm "scan_in\[$$chain\]"] getNet]' \
		'  set added 0' \
		'  while 1 {' \
		'    lassign [next_element $$net] inst pin' \
		'    if {$$inst eq "port"} { break }' \
		'    if {$$pin eq "QN" && ![dict exists $$released [$$inst getName]]} { incr added }' \
		'    set net [[$$inst findITerm $$pin] getNet]' \
		'  }' \
		'  puts $$stream "$$chain $$added"' \
		'}' \
		'close $$stream' > $(ECO_CHAIN_WORK)/added.tcl
	$(OPENROAD_ONE) $(ECO_CHAIN_WORK)/added.tcl > $(ECO_CHAIN_WORK)/added.log 2>&1
	awk 'NR == FNR { added[$$1] = $$2; next } \
		FNR == 1 { print; next } \
		$$1 in added { printf "%5d  %6d  %6d  %6d  %6d\n", $$1, $$2, $$3 + added[$$1], $$4, $$5 + added[$$1] }' \
		$(ECO_CHAIN_WORK)/added.txt $(LANE_REPORTS)/scan_chains.txt > $@.tmp
	test $$(grep -c . $@.tmp) -eq 5
	mv $@.tmp $@

# Own checks on the ECO'd lane, with release 1.1's top around it. The
# shift-mode hold exceptions are proved again on the routed ECO, whose new
# flops sit in the lane's chains.
ECO_CHECKS := check-scan check-fourstate check-flat check-targets hold-report check-shift-paths
ECO_CHECK_OUT := $(ECO_BUILD)/checks
ECO_CHECK_SETTINGS = CHECK_OUT=$(ECO_CHECK_OUT) \
	LANE_SYNTH_NETLIST=$(ECO_SYNTH_RESULTS)/1_2_yosys.v \
	LANE_STITCHED=$(ECO_LANE_RESULTS)/6_final.odb LANE_CHAINS=$(ECO_LANE_REPORTS)/scan_chains.txt \
	SHIFT_LANE_ODB=$(ECO_LANE_RESULTS)/6_final.odb \
	FLAT_LANE_DIR=$(ECO_LANE_RESULTS) \
	TARGETS_LANE_RESULTS=$(ECO_LANE_RESULTS) TARGETS_LANE_VIEWS=$(ECO_LANE_VIEWS) \
	HOLD_REPORT_ARGS='--out $(ECO_CHECK_OUT)/hold_report --lane-odb $(ECO_LANE_RESULTS)/6_final.odb \
		--lane-spef $(ECO_LANE_RESULTS)/6_final.spef --lane-views $(ECO_LANE_VIEWS)'

eco-checks: eco-synth eco-lane eco-views $(ECO_LANE_REPORTS)/scan_chains.txt
	@passed=0; failed=0; \
	for step in $(ECO_CHECKS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
		else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "eco-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release 1.2 from a clean checkout: release 1.1's databases, the ECO'd
# lane and its views, both sign-offs and the own checks. Every part runs,
# and any that fails fails the whole.
eco: $(call missing,$(LANE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds) eco-signoff-lane eco-signoff-top
	status=0; \
	$(MAKE) eco-checks || status=1; \
	for level in enc_lane-eco enc_top-eco; do \
		test "$$(cat $(SIGNOFF_OUT)/$$level.status)" = 0 || status=1; \
	done; \
	exit $$status
