# Hand-off views of both levels, the hold report and the hand-off folder

VIEWS        := $(abspath $(BUILD))/views
VIEWS_LANE   := $(VIEWS)/enc_lane
VIEWS_TOP    := $(VIEWS)/enc_top
VIEWS_LOGS   := $(VIEWS)/logs
HANDOFF      := $(abspath $(BUILD))/handoff
HANDOFF_THREADS ?= 4

# Where the views come from. By default the flow builds them first. Pointed
# at another build, make takes its files as they are and runs no flow stage.
VIEWS_LANE_RESULTS ?= $(LANE_RESULTS)
VIEWS_LANE_TIMING  ?= $(LANE_VIEWS)
VIEWS_TOP_RESULTS  ?= $(TOP_RESULTS)

# ASAP7 ships one extraction rule set, so the three corners share the one
# extraction that the flow's final stage writes
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift

LANE_VIEW_FILES := $(addprefix $(VIEWS_LANE)/,enc_lane.gds enc_lane.lef enc_lane.v \
	enc_lane_slow.lib enc_lane_typical.lib enc_lane_fast.lib) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LANE)/enc_lane_$(corner).spef)
TOP_VIEW_FILES := $(addprefix $(VIEWS_TOP)/,enc_top.gds enc_top.lef enc_top.v) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/enc_top_$(corner).spef)
VIEW_SDCS := $(foreach level,enc_lane enc_top,$(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(level)/$(level).$(mode).sdc))

HOLD_REPORT = $(PYTHON) $(ROOT)/scripts/hold_report.py --jobs $(HANDOFF_THREADS)

.PHONY: views handoff hold-report hold-report-bad

views: $(LANE_VIEW_FILES) $(TOP_VIEW_FILES) $(VIEW_SDCS) $(VIEWS)/hold_report.txt

# Lane: layout, netlist and parasitics of the final stage
$(VIEWS_LANE)/enc_lane.gds: $(VIEWS_LANE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_LANE)/enc_lane.v: $(VIEWS_LANE_RESULTS)/6_final.odb
	mkdir -p $(@D)
	test -s $(VIEWS_LANE_RESULTS)/6_final.v
	cp $(VIEWS_LANE_RESULTS)/6_final.v $@

$(VIEWS_LANE)/enc_lane_%.spef: $(VIEWS_LANE_RESULTS)/6_final.odb
	mkdir -p $(@D)
	test $(VIEWS_LANE_RESULTS)/6_final.spef -nt $<
	cp $(VIEWS_LANE_RESULTS)/6_final.spef $@

# Lane abstract and timing model, as the lane's flow writes them for the top
# (lane-views): one session for each corner, without set_driving_cell
$(VIEWS_LANE)/enc_lane.lef: $(VIEWS_LANE_TIMING)/enc_lane_clock.tcl
	mkdir -p $(@D)
	cp $(VIEWS_LANE_TIMING)/enc_lane.lef $@

$(VIEWS_LANE)/enc_lane_%.lib: $(VIEWS_LANE_TIMING)/enc_lane_clock.tcl
	mkdir -p $(@D)
	cp $(VIEWS_LANE_TIMING)/enc_lane_$*.lib $@

# Top: the flow's GDS already holds the lane's layout at its four places,
# because the GDS stage merges LANE_GDS (flow/enc_top/route.mk)
$(VIEWS_TOP)/enc_top.gds: $(VIEWS_TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/enc_top.v: $(VIEWS_TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	test -s $(VIEWS_TOP_RESULTS)/6_final.v
	cp $(VIEWS_TOP_RESULTS)/6_final.v $@

$(VIEWS_TOP)/enc_top_%.spef: $(VIEWS_TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	test $(VIEWS_TOP_RESULTS)/6_final.spef -nt $<
	cp $(VIEWS_TOP_RESULTS)/6_final.spef $@

$(VIEWS_TOP)/enc_top.lef: $(VIEWS_TOP_RESULTS)/6_final.odb
	mkdir -p $(@D) $(VIEWS_LOGS)
	printf '%s\n' 'read_db $<' 'write_abstract_lef -bloat_occupied_layers $@.new' > $(VIEWS_LOGS)/top_lef.tcl
	openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(VIEWS_LOGS)/top_lef.tcl > $(VIEWS_LOGS)/top_lef.log 2>&1
	mv $@.new $@

# Constraints of each mode as read on the final database with the tree
# built, written in the hold report's sessions at TT. The report's verdict
# is kept for make handoff, so that the views stand even where a figure
# misses.
$(VIEWS)/hold_report.txt $(VIEW_SDCS) &: $(VIEWS_LANE_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/6_final.odb \
		$(VIEWS_LANE)/enc_lane_TT.spef $(VIEWS_TOP)/enc_top_TT.spef $(VIEWS_LANE)/enc_lane_typical.lib \
		$(ROOT)/scripts/hold_report.py $(ROOT)/scripts/hold_report.tcl \
		$(foreach level,enc_lane enc_top,$(foreach mode,$(VIEWS_MODES),$(ROOT)/constraints/$(level).$(mode).sdc))
	rm -f $(VIEW_SDCS) $(VIEWS)/hold_report.txt $(VIEWS)/hold_report.status
	status=0; $(HOLD_REPORT) --lane-odb $(VIEWS_LANE_RESULTS)/6_final.odb --lane-spef $(VIEWS_LANE)/enc_lane_TT.spef \
		--top-odb $(VIEWS_TOP_RESULTS)/6_final.odb --top-spef $(VIEWS_TOP)/enc_top_TT.spef \
		--lane-views $(VIEWS_LANE) --write-sdc $(VIEWS) --out $(VIEWS_LOGS)/hold_report || status=$$?; \
	echo $$status > $(VIEWS)/hold_report.status
	for sdc in $(VIEW_SDCS); do test -s $$sdc || { echo "views: $$sdc was not written"; exit 1; }; done
	cp $(VIEWS_LOGS)/hold_report/hold_report.txt $(VIEWS)/hold_report.txt

# Hand-off folder
# Every file is listed with what it is; the manifest names the commit and
# whether the checkout had changes, since the views carry no record of it.
define HANDOFF_FILES
enc_lane/enc_lane.gds|GDS of the lane, final stage
enc_lane/enc_lane.lef|LEF abstract of the lane, pins and covers on M1 to M6
enc_lane/enc_lane_slow.lib|Liberty timing model of the lane at SS, 0.63 V, 100 C
enc_lane/enc_lane_typical.lib|Liberty timing model of the lane at TT
enc_lane/enc_lane_fast.lib|Liberty timing model of the lane at FF
enc_lane/enc_lane.v|netlist of the lane, final stage
enc_lane/enc_lane_SS.spef|parasitics of the lane for SS (the kit's one rule set, the same extraction at every corner)
enc_lane/enc_lane_TT.spef|parasitics of the lane for TT (the kit's one rule set, the same extraction at every corner)
enc_lane/enc_lane_FF.spef|parasitics of the lane for FF (the kit's one rule set, the same extraction at every corner)
enc_lane/enc_lane.func.sdc|functional constraints of the lane as read on its final database, mean arrivals resolved
enc_lane/enc_lane.shift.sdc|scan shift constraints of the lane as read on its final database, mean arrivals resolved
enc_top/enc_top.gds|GDS of the block, with the lane's layout at u_lane0 to u_lane3
enc_top/enc_top.lef|LEF abstract of the block
enc_top/enc_top.v|netlist of the top level, final stage, lanes and register files as cells
enc_top/enc_top_SS.spef|parasitics of the top level for SS (the kit's one rule set, the same extraction at every corner)
enc_top/enc_top_TT.spef|parasitics of the top level for TT (the kit's one rule set, the same extraction at every corner)
enc_top/enc_top_FF.spef|parasitics of the top level for FF (the kit's one rule set, the same extraction at every corner)
enc_top/enc_top.func.sdc|functional constraints of the block as read on its final database, mean arrivals resolved
enc_top/enc_top.shift.sdc|scan shift constraints of the block as read on its final database, mean arrivals resolved
constraints/enc_lane.func.sdc|committed functional constraints of the lane
constraints/enc_lane.shift.sdc|committed scan shift constraints of the lane
constraints/enc_lane.views.sdc|committed constraints that the lane's Liberty models were written with
constraints/enc_top.func.sdc|committed functional constraints of the block
constraints/enc_top.shift.sdc|committed scan shift constraints of the block
hold_report.txt|hold-buffer area and worst hold at TT in both modes, each level
endef
export HANDOFF_FILES

HANDOFF_CONSTRAINTS := $(addprefix $(ROOT)/constraints/,enc_lane.func.sdc enc_lane.shift.sdc enc_lane.views.sdc \
	enc_top.func.sdc enc_top.shift.sdc)

# The folder is complete even when the hold report missed a figure, and
# make handoff then fails with the report's status. The manifest's rows and
# its heading line must come to the folder's file count, the manifest
# included, so that nothing lies there unlisted.
handoff: views
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/enc_lane $(HANDOFF)/enc_top $(HANDOFF)/constraints
	cp $(LANE_VIEW_FILES) $(filter $(VIEWS_LANE)/%,$(VIEW_SDCS)) $(HANDOFF)/enc_lane/
	cp $(TOP_VIEW_FILES) $(filter $(VIEWS_TOP)/%,$(VIEW_SDCS)) $(HANDOFF)/enc_top/
	cp $(HANDOFF_CONSTRAINTS) $(HANDOFF)/constraints/
	cp $(VIEWS)/hold_report.txt $(HANDOFF)/
	cd $(HANDOFF) && { \
		changes=$$(git -C $(ROOT) status --porcelain | wc -l); \
		echo "# Conilurus-ENC hand-off"; \
		echo "# commit $$(git -C $(ROOT) rev-parse HEAD)"; \
		if [ $$changes -eq 0 ]; then echo "# tree clean"; else echo "# tree not clean: $$changes changed or new paths"; fi; \
		echo "# lane from $(VIEWS_LANE_RESULTS) and $(VIEWS_LANE_TIMING)"; \
		echo "# top from $(VIEWS_TOP_RESULTS)"; \
		echo "# $$(grep '^hold_report:' hold_report.txt)"; \
		printf '%s\t%s\t%s\t%s\n' file bytes sha256 content; \
		printf '%s\n' "$$HANDOFF_FILES" | while IFS='|' read -r file what; do \
			test -s "$$file" || { echo "handoff: $$file is missing" >&2; exit 1; }; \
			printf '%s\t%s\t%s\t%s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d ' ' -f 1)" "$$what"; \
		done; \
	} > manifest.tsv.new && mv manifest.tsv.new manifest.tsv
	test $$(find $(HANDOFF) -type f | wc -l) -eq $$(grep -vc '^#' $(HANDOFF)/manifest.tsv)
	@cat $(VIEWS)/hold_report.txt
	@exit $$(cat $(VIEWS)/hold_report.status)

# Hold report on the build's final databases, alone
hold-report:
	$(HOLD_REPORT) --out $(abspath $(BUILD))/hold_report $(HOLD_REPORT_ARGS)

# Must fail on a lane whose every buffer carries a hold repair name (10.4 %
# of the cell area in lane-10), on a missing SPEF, and on a lane shift SDC
# that leaves the port budgets' reference under another name or drops
# pin_budget after use, since the shift session sets those budgets again
HOLD_BAD := $(abspath $(BUILD))/checks/hold_bad
HOLD_BAD_RESULTS ?= $(VIEWS_LANE_RESULTS)
HOLD_BAD_LANE = $(HOLD_REPORT) --levels enc_lane --lane-odb $(HOLD_BAD_RESULTS)/6_final.odb \
	--lane-spef $(HOLD_BAD_RESULTS)/6_final.spef

hold-report-bad: $(HOLD_BAD)/renamed.odb
	! $(HOLD_REPORT) --levels enc_lane --lane-odb $(HOLD_BAD)/renamed.odb --lane-spef $(HOLD_BAD_RESULTS)/6_final.spef \
		--out $(HOLD_BAD)/renamed > $(HOLD_BAD)/renamed.log 2>&1
	grep -q '^enc_lane  *hold_buffer_area .* MISSED' $(HOLD_BAD)/renamed.log
	! $(HOLD_REPORT) --levels enc_lane --lane-odb $(HOLD_BAD_RESULTS)/6_final.odb --lane-spef $(HOLD_BAD)/no_such.spef \
		--out $(HOLD_BAD)/no_spef > $(HOLD_BAD)/no_spef.log 2>&1
	grep -q '^enc_lane  *hold_buffer_area .*not computed .*no_such.spef is missing' $(HOLD_BAD)/no_spef.log
	mkdir -p $(HOLD_BAD)/no_launch_sdc $(HOLD_BAD)/no_budget_sdc
	cp $(ROOT)/constraints/enc_lane.func.sdc $(HOLD_BAD)/no_launch_sdc/
	cp $(ROOT)/constraints/enc_lane.func.sdc $(HOLD_BAD)/no_budget_sdc/
	sed 's/shift_launch/launch_words/g' $(ROOT)/constraints/enc_lane.shift.sdc > $(HOLD_BAD)/no_launch_sdc/enc_lane.shift.sdc
	{ cat $(ROOT)/constraints/enc_lane.shift.sdc; echo 'unset pin_budget'; } > $(HOLD_BAD)/no_budget_sdc/enc_lane.shift.sdc
	! $(HOLD_BAD_LANE) --constraints $(HOLD_BAD)/no_launch_sdc --out $(HOLD_BAD)/no_launch > $(HOLD_BAD)/no_launch.log 2>&1
	grep -q '^enc_lane  *hold_tt_shift .*not computed .*leaves no global shift_launch for the port budgets' \
		$(HOLD_BAD)/no_launch.log
	! $(HOLD_BAD_LANE) --constraints $(HOLD_BAD)/no_budget_sdc --out $(HOLD_BAD)/no_budget > $(HOLD_BAD)/no_budget.log 2>&1
	grep -q '^enc_lane  *hold_tt_shift .*not computed .*needs pin_budget, which the SDC leaves undefined' \
		$(HOLD_BAD)/no_budget.log
	@echo "the hold report failed on all four bad inputs, as it must"

$(HOLD_BAD)/renamed.odb: $(HOLD_BAD_RESULTS)/6_final.odb
	mkdir -p $(HOLD_BAD)
	printf '%s\n' \
		'read_db $<' \
		'set count 900000' \
		'foreach inst [[ord::get_db_block] getInsts] {' \
		'  if {[string match BUF* [[$$inst getMaster] getName]] && ![regexp {^hold[0-9]+$$} [$$inst getName]]} {' \
		'    $$inst rename hold[incr count]' \
		'  }' \
		'}' \
		'write_db $@' > $(HOLD_BAD)/rename.tcl
	openroad -no_init -no_splash -exit -threads 1 $(HOLD_BAD)/rename.tcl > $(HOLD_BAD)/rename.log 2>&1
