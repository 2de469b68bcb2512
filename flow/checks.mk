# Project checks: sign-off's quick groups, early constraint runs, the floorplan
# check and the project's own scripts

SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 4
CHECKS := $(abspath $(BUILD))/constraints

LANE_PLACED ?= $(LANE_RESULTS)/3_place.odb
TOP_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v

# CI builds under BUILD/ci, so that it never overwrites the flow's own lane
# and top. The lane stops after global placement, where its chains are
# stitched. CI has no routed lane, so the top is synthesized against the
# views of the lane's floorplan, which have its ports, and its early run
# reads the views of the placed lane.
CI_BUILD ?= $(abspath $(BUILD))/ci
CI_STEPS_OUT := $(CI_BUILD)/steps
CI_PLACED := $(CI_BUILD)/lane/results/asap7/enc_lane/base/3_3_place_gp.odb
CI_PLACE_VIEWS := $(CI_BUILD)/lane/views_place
CI_FLOORPLAN_VIEWS := $(CI_BUILD)/lane/views_floorplan

# Eight threads at most: 3 + 2 for the function runs and 2 for the lane's
# flow, then 1 for the top's synthesis, 1 for the placed lane's abstract and
# 2 for each early run
CI_JOBS := 4
CI_SETTINGS := CI_BUILD=$(CI_BUILD) BUILD=$(CI_BUILD) LANE_THREADS=2 FLOW_THREADS=1 EARLY_THREADS=2 \
	LANE_PLACED=$(CI_PLACED) LANE_STITCHED=$(CI_PLACED) \
	LANE_ABSTRACT_STAGE=3_3_place_gp LANE_PLACE_VIEWS=$(CI_PLACE_VIEWS) EARLY_LANE_VIEWS=$(CI_PLACE_VIEWS) \
	LANE_LEF=$(CI_FLOORPLAN_VIEWS)/enc_lane.lef LANE_LIB_SLOW=$(CI_FLOORPLAN_VIEWS)/enc_lane_slow.lib

# Steps in the order they start, the longest first
CI_STEPS := check-function-top check-function-lane ci-lane-floorplan \
	ci-lane-place ci-top-synth lane-abstract \
	check-early-top check-early-lane check-floorplan check-floorplan-bad check-floorplan-top-settings \
	check-floorplan-top-settings-bad check-shift-paths check-shift-paths-bad

ci-step-check-function-top: private CI_ARGS = SIGNOFF_THREADS=3
ci-step-check-function-lane: private CI_ARGS = SIGNOFF_THREADS=2
ci-step-ci-top-synth ci-step-lane-abstract: private CI_ARGS = LANE_THREADS=1

# Inputs of each step. Both abstracts share a stamp, so they run one after
# the other.
ci-step-ci-lane-place ci-step-ci-top-synth: ci-step-ci-lane-floorplan
ci-step-lane-abstract: ci-step-ci-lane-place ci-step-ci-top-synth
ci-step-check-early-top: ci-step-lane-abstract
ci-step-check-early-lane ci-step-check-floorplan ci-step-check-floorplan-bad: ci-step-ci-lane-place
ci-step-check-shift-paths ci-step-check-shift-paths-bad: ci-step-ci-lane-place

.PHONY: ci ci-steps ci-lane-floorplan ci-lane-place ci-top-synth check-function check-function-lane \
	check-function-top check-early-lane check-early-top check-floorplan check-floorplan-bad \
	check-floorplan-top-settings check-floorplan-top-settings-bad check-floorplan-final \
	check-floorplan-top check-floorplan-top-bad

# Every step runs, and the summary shows all that fails
ci:
	@mkdir -p $(CI_BUILD) && rm -rf $(CI_STEPS_OUT) && mkdir -p $(CI_STEPS_OUT)
	@echo "ci: started $$(date -u '+%F %T') UTC, load $$(cut -d ' ' -f 1-3 /proc/loadavg)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(CI_SETTINGS) ci-steps; \
	echo "ci: finished after $$(( $$(date +%s) - start )) s, load $$(cut -d ' ' -f 1-3 /proc/loadavg)"
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		read verdict seconds < $(CI_STEPS_OUT)/$$step.result || verdict=missing; \
		if [ "$$verdict" = passed ]; then \
			passed=$$((passed + 1)); echo "=== $$step passed in $$seconds s"; tail -n 3 $(CI_STEPS_OUT)/$$step.log; \
		else \
			failed=$$((failed + 1)); echo "=== $$step FAILED"; cat $(CI_STEPS_OUT)/$$step.log; \
		fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed; logs in $(CI_STEPS_OUT)"; \
	test $$failed -eq 0

ci-steps: $(CI_STEPS:%=ci-step-%)

# One step, serial inside, with its log, verdict and wall time. A step
# whose inputs failed is not run, and counts as failed.
ci-step-%:
	@start=$$(date +%s); ready=yes; \
	for before in $(patsubst ci-step-%,%,$^); do \
		grep -qs '^passed' $(CI_STEPS_OUT)/$$before.result || ready=no; \
	done; \
	if [ $$ready = no ]; then \
		echo "not run: it needs $(patsubst ci-step-%,%,$^), and one of them failed" > $(CI_STEPS_OUT)/$*.log; verdict=failed; \
	elif $(MAKE) --no-print-directory -j1 $(CI_ARGS) $* > $(CI_STEPS_OUT)/$*.log 2>&1; then \
		verdict=passed; \
	else \
		verdict=failed; \
	fi; \
	echo "$$verdict $$(( $$(date +%s) - start ))" > $(CI_STEPS_OUT)/$*.result; \
	echo "ci: $* $$verdict after $$(( $$(date +%s) - start )) s, load $$(cut -d ' ' -f 1-3 /proc/loadavg)"

# Lane through its floorplan, then global placement and scan stitching
ci-lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb

ci-lane-place: $(LANE_RESULTS)/3_3_place_gp.odb

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_RESULTS)/2_floorplan.odb $(LANE_STAMPS)/place
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The top's synthesis, beside the lane's placement
ci-top-synth:
	$(MAKE) --no-print-directory LANE_ABSTRACT_STAGE=2_floorplan LANE_PLACE_VIEWS=$(CI_FLOORPLAN_VIEWS) lane-abstract
	$(MAKE) --no-print-directory $(TOP_RESULTS)/1_synth.odb

# RTL and bench at both levels
check-function: check-function-lane check-function-top

check-function-lane:
	$(SIGNOFF) run signoff/enc_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
		--out $(CHECKS)/lane_function

check-function-top:
	$(SIGNOFF) run signoff/enc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
		--out $(CHECKS)/top_function

# Constraints and taps before routing. The top's early run reads the routed
# lane's views, or in CI the placed lane's abstract.
EARLY_THREADS ?= 2
EARLY_LANE_VIEWS ?= $(LANE_VIEWS)

check-early-lane: $(LANE_PLACED)
	$(SIGNOFF) run signoff/enc_lane.toml --early $(LANE_PLACED) -D build=$(BUILD) -j $(EARLY_THREADS) \
		--out $(CHECKS)/lane_early

check-early-top: $(TOP_RESULTS)/1_synth.odb
	$(SIGNOFF) run signoff/enc_top.toml --early $(TOP_NETLIST) -D build=$(BUILD) -D lane_views=$(EARLY_LANE_VIEWS) \
		-j $(EARLY_THREADS) --out $(CHECKS)/top_early

# Floorplan and scan plan on the placed lane. Utilization is judged on the
# routed lane (check-floorplan-final), since repair and the tree still add
# cells after global placement.
check-floorplan: $(LANE_PLACED)
	$(PYTHON) scripts/check_floorplan.py --level enc_lane --stage placed --odb $(LANE_PLACED) \
		--config flow/enc_lane/config.mk

# The floorplan check must fail on a wrong routing layer, a utilization
# setting off the plan and a pin moved off its edge; each run below passes
# only if the check fails for that cause.
check-floorplan-bad: $(CHECKS)/moved_pin.odb
	! $(PYTHON) scripts/check_floorplan.py --level enc_lane --stage placed --odb $(LANE_PLACED) \
		--config flow/enc_lane/config.mk --set MAX_ROUTING_LAYER=M7 > $(CHECKS)/bad_layer.log 2>&1
	grep -q '^FAIL  check_floorplan/enc_lane/settings/top_layer' $(CHECKS)/bad_layer.log
	! $(PYTHON) scripts/check_floorplan.py --level enc_lane --stage placed --odb $(LANE_PLACED) \
		--config flow/enc_lane/config.mk --set LANE_UTILIZATION=59 > $(CHECKS)/bad_utilization.log 2>&1
	grep -q '^FAIL  check_floorplan/enc_lane/settings/utilization' $(CHECKS)/bad_utilization.log
	! $(PYTHON) scripts/check_floorplan.py --level enc_lane --stage placed --odb $(CHECKS)/moved_pin.odb \
		--config flow/enc_lane/config.mk > $(CHECKS)/moved_pin.log 2>&1
	grep -q '^FAIL  check_floorplan/enc_lane/pins/edges .*rx_clk' $(CHECKS)/moved_pin.log
	@echo "the floorplan check failed on all three bad inputs, as it must"

# The top's flow settings. CI builds no top floorplan, so its database is
# checked in make checks (check-floorplan-top).
check-floorplan-top-settings:
	$(PYTHON) scripts/check_floorplan.py --level enc_top --config flow/enc_top/config.mk

check-floorplan-top-settings-bad:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/check_floorplan.py --level enc_top --config flow/enc_top/config.mk \
		--set TOP_UTILIZATION=53 > $(CHECKS)/top_bad_utilization.log 2>&1
	grep -q '^FAIL  check_floorplan/enc_top/settings/utilization' $(CHECKS)/top_bad_utilization.log
	@echo "the top's settings check failed on a utilization off the plan, as it must"

# Both routed levels, utilization included
LANE_FINAL_ODB ?= $(LANE_RESULTS)/6_final.odb
TOP_FINAL_ODB ?= $(TOP_RESULTS)/6_final.odb

check-floorplan-final:
	$(PYTHON) scripts/check_floorplan.py --level enc_lane --stage final --odb $(LANE_FINAL_ODB) \
		--config flow/enc_lane/config.mk

check-floorplan-top:
	$(PYTHON) scripts/check_floorplan.py --level enc_top --stage final --odb $(TOP_FINAL_ODB) \
		--config flow/enc_top/config.mk

# Must fail on a copy of the routed top with one register file turned away
# from the column, and on one with a signal wire in the keep-out
check-floorplan-top-bad: $(CHECKS)/turned_ram.odb $(CHECKS)/keep_out_wire.odb
	! $(PYTHON) scripts/check_floorplan.py --level enc_top --stage final --odb $(CHECKS)/turned_ram.odb \
		--config flow/enc_top/config.mk > $(CHECKS)/turned_ram.log 2>&1
	grep -q '^FAIL  check_floorplan/enc_top/macros/orientation' $(CHECKS)/turned_ram.log
	! $(PYTHON) scripts/check_floorplan.py --level enc_top --stage final --odb $(CHECKS)/keep_out_wire.odb \
		--config flow/enc_top/config.mk > $(CHECKS)/keep_out_wire.log 2>&1
	grep -q '^FAIL  check_floorplan/enc_top/keep_out/wires  1 signal wire shapes in the keep-out (keep_out_probe)' \
		$(CHECKS)/keep_out_wire.log
	@echo "the top's floorplan check failed on a turned register file and on a wire in the keep-out, as it must"

$(CHECKS)/turned_ram.odb: $(TOP_FINAL_ODB)
	mkdir -p $(CHECKS)
	printf '%s\n' \
		'read_db $(TOP_FINAL_ODB)' \
		'foreach inst [[ord::get_db_block] getInsts] {' \
		'  if {[[$$inst getMaster] getName] eq "fakeregfile_32x46"} {' \
		'    set turned [dict get {R0 MY MY R0 MX R180 R180 MX} [$$inst getOrient]]' \
		'    $$inst setPlacementStatus PLACED' \
		'    $$inst setOrient $$turned' \
		'    puts "[$$inst getName] turned to $$turned"' \
		'    break' \
		'  }' \
		'}' \
		'write_db $@' > $(CHECKS)/turned_ram.tcl
	openroad -no_init -exit $(CHECKS)/turned_ram.tcl > $(CHECKS)/turned_ram_write.log 2>&1

# A 4 um M2 wire of a new net, 10 um above the middle of the die's south edge
$(CHECKS)/keep_out_wire.odb: $(TOP_FINAL_ODB)
	mkdir -p $(CHECKS)
	printf '%s\n' \
		'read_db $(TOP_FINAL_ODB)' \
		'set block [ord::get_db_block]' \
		'set dbu [$$block getDbUnitsPerMicron]' \
		'set die [$$block getDieArea]' \
		'set x [expr {([$$die xMin] + [$$die xMax]) / 2}]' \
		'set y [expr {[$$die yMin] + 10 * $$dbu}]' \
		'set wire [odb::dbWire_create [odb::dbNet_create $$block keep_out_probe]]' \
		'set encoder [odb::dbWireEncoder]' \
		'$$encoder begin $$wire' \
		'$$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED' \
		'$$encoder addPoint [expr {$$x - 2 * $$dbu}] $$y' \
		'$$encoder addPoint [expr {$$x + 2 * $$dbu}] $$y' \
		'$$encoder end' \
		'write_db $@' > $(CHECKS)/keep_out_wire.tcl
	openroad -no_init -exit $(CHECKS)/keep_out_wire.tcl > $(CHECKS)/keep_out_wire_write.log 2>&1

# A copy of the placed lane with rx_clk moved from the channel edge to the inner edge
$(CHECKS)/moved_pin.odb: $(LANE_PLACED)
	mkdir -p $(CHECKS)
	printf '%s\n' \
		'read_db $(LANE_PLACED)' \
		'set die [[ord::get_db_block] getDieArea]' \
		'set x [ord::dbu_to_microns [expr {[$$die xMax] - 100}]]' \
		'set y [ord::dbu_to_microns [expr {([$$die yMin] + [$$die yMax]) / 2}]]' \
		'place_pin -pin_name rx_clk -layer M4 -location [list $$x $$y] -pin_size {0.3 0.024} -force_to_die_boundary' \
		'write_db $@' > $(CHECKS)/moved_pin.tcl
	openroad -no_init -exit $(CHECKS)/moved_pin.tcl > $(CHECKS)/moved_pin_write.log 2>&1

# Own scripts: four-state run, scan shift, targets and flat timing. Inputs
# default to the flow's results and outputs to CHECK_OUT, and both can be
# given on the command line.
OWN_CHECKS := check-floorplan-final check-floorplan-top check-floorplan-top-bad \
	check-fourstate check-fourstate-bad check-scan check-scan-bad \
	check-flat check-flat-bad check-targets check-targets-bad \
	check-shift-paths check-shift-paths-bad check-shift-paths-top check-shift-paths-top-bad \
	check-power-sources check-power-sources-bad hold-report hold-report-bad
CHECK_OUT := $(abspath $(BUILD))/checks

LANE_SYNTH_NETLIST ?= $(LANE_RESULTS)/1_2_yosys.v
TOP_SYNTH_NETLIST  ?= $(TOP_RESULTS)/1_2_yosys.v
LANE_STITCHED      ?= $(LANE_RESULTS)/3_place.odb
LANE_CHAINS        ?= $(LANE_REPORTS)/scan_chains.txt
TOP_STITCHED       ?= $(TOP_RESULTS)/3_place.odb
TOP_CHAINS         ?= $(TOP_REPORTS)/scan_chains.txt
SCAN_OUT           ?= $(CHECK_OUT)/scan
FOURSTATE_OUT      ?= $(CHECK_OUT)/fourstate

.PHONY: checks $(OWN_CHECKS)

checks:
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
		else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Four-state run on both synthesized netlists, then on the top's RTL with the
# lane's netlist, because Icarus 13 cannot elaborate the lane's RTL
check-fourstate:
	$(PYTHON) scripts/fourstate.py --name synth --top $(TOP_SYNTH_NETLIST) --lane $(LANE_SYNTH_NETLIST) \
		--out $(FOURSTATE_OUT)
	$(PYTHON) scripts/fourstate.py --name rtl --top rtl --lane $(LANE_SYNTH_NETLIST) --out $(FOURSTATE_OUT)

# Must fail twice: a tail column that trusts the register files in the first
# block, and a response queue whose count has no reset
FOURSTATE_BAD := $(CHECK_OUT)/fourstate_bad

check-fourstate-bad:
	mkdir -p $(FOURSTATE_BAD)
	sed -e "s/if (read_first) begin/if (1'b0) begin/" rtl/top/enc_tail_column.sv > $(FOURSTATE_BAD)/enc_tail_column.sv
	! cmp -s rtl/top/enc_tail_column.sv $(FOURSTATE_BAD)/enc_tail_column.sv
	! $(PYTHON) scripts/fourstate.py --name no_first_block --top rtl --lane $(LANE_SYNTH_NETLIST) --out $(FOURSTATE_OUT) \
		--replace enc_tail_column.sv=$(FOURSTATE_BAD)/enc_tail_column.sv > $(FOURSTATE_BAD)/no_first_block.log 2>&1
	grep -q '^  unknown: cancel[0-3]_data' $(FOURSTATE_BAD)/no_first_block.log
	sed -e "/^      count <= '0;$$/d" rtl/top/enc_response_queue.sv > $(FOURSTATE_BAD)/enc_response_queue.sv
	! cmp -s rtl/top/enc_response_queue.sv $(FOURSTATE_BAD)/enc_response_queue.sv
	! $(PYTHON) scripts/fourstate.py --name no_count_reset --top rtl --lane $(LANE_SYNTH_NETLIST) --out $(FOURSTATE_OUT) \
		--replace enc_response_queue.sv=$(FOURSTATE_BAD)/enc_response_queue.sv > $(FOURSTATE_BAD)/no_count_reset.log 2>&1
	grep -q '^  unknown: mgmt_in_ready' $(FOURSTATE_BAD)/no_count_reset.log
	@echo "the four-state run failed on both bad inputs, as it must"

# Scan shift through the lane's four chains, then all twenty of the die
check-scan:
	$(PYTHON) scripts/scan_shift.py --name lane --level lane --lane-odb $(LANE_STITCHED) --lane-chains $(LANE_CHAINS) \
		--out $(SCAN_OUT)
	$(PYTHON) scripts/scan_shift.py --name top --level top --lane-odb $(LANE_STITCHED) --lane-chains $(LANE_CHAINS) \
		--top-odb $(TOP_STITCHED) --top-chains $(TOP_CHAINS) --out $(SCAN_OUT)

# Must fail on lane chain 2 with its 100th flop bypassed, and with its SI open
check-scan-bad:
	mkdir -p $(CHECK_OUT)
	! $(PYTHON) scripts/scan_shift.py --name lane_bypass --level lane --damage bypass --out $(SCAN_OUT) \
		--lane-odb $(LANE_STITCHED) --lane-chains $(LANE_CHAINS) > $(CHECK_OUT)/scan_bypass.log 2>&1
	grep -q '^scan_shift: chain 2: .*came out after' $(CHECK_OUT)/scan_bypass.log
	! $(PYTHON) scripts/scan_shift.py --name lane_open --level lane --damage open --out $(SCAN_OUT) \
		--lane-odb $(LANE_STITCHED) --lane-chains $(LANE_CHAINS) > $(CHECK_OUT)/scan_open.log 2>&1
	grep -q '^scan_shift: chain 2: .*no shifted pattern' $(CHECK_OUT)/scan_open.log
	@echo "the scan shift failed on both broken chains, as it must"

# Targets of both levels, after check-flat for the top's clock figures. Rows
# that are not met go to targets_pending.txt in the form of signoff/pending.
TARGETS_LANE_RESULTS ?= $(LANE_RESULTS)
TARGETS_TOP_RESULTS  ?= $(TOP_RESULTS)
TARGETS_LANE_VIEWS   ?= $(LANE_VIEWS)
TARGETS_OUT          ?= $(CHECK_OUT)/targets

check-targets:
	mkdir -p $(CHECK_OUT)
	status=0; \
	$(PYTHON) scripts/targets.py --level enc_lane --results $(TARGETS_LANE_RESULTS) --out $(TARGETS_OUT) \
		--pending $(CHECK_OUT)/targets_lane.txt || status=1; \
	$(PYTHON) scripts/targets.py --level enc_top --results $(TARGETS_TOP_RESULTS) --lane-views $(TARGETS_LANE_VIEWS) \
		--flat $(FLAT_OUT)/figures.txt --out $(TARGETS_OUT) --pending $(CHECK_OUT)/targets_top.txt || status=1; \
	cat $(CHECK_OUT)/targets_lane.txt $(CHECK_OUT)/targets_top.txt > $(CHECK_OUT)/targets_pending.txt; \
	exit $$status

# Must report a lane whose cells were all swapped to SLVT as missing the share
TARGETS_BAD := $(CHECK_OUT)/targets_bad

check-targets-bad:
	mkdir -p $(TARGETS_BAD)
	printf '%s\n' \
		'read_db $(LANE_STITCHED)' \
		'foreach inst [[ord::get_db_block] getInsts] {' \
		'  if {[regexp {^(.*)_ASAP7_75t_(L|R)$$} [[$$inst getMaster] getName] -> base]} {' \
		'    set master [[ord::get_db] findMaster $${base}_ASAP7_75t_SL]' \
		'    if {$$master ne "NULL"} { $$inst swapMaster $$master }' \
		'  }' \
		'}' \
		'write_db $(TARGETS_BAD)/3_place.odb' > $(TARGETS_BAD)/swap.tcl
	openroad -no_init -exit $(TARGETS_BAD)/swap.tcl > $(TARGETS_BAD)/swap.log 2>&1
	! $(PYTHON) scripts/targets.py --level enc_lane --results $(TARGETS_BAD) --stage 3_place \
		--out $(TARGETS_BAD)/run > $(TARGETS_BAD)/targets.log 2>&1
	grep -q '^slvt_share .* MISSED' $(TARGETS_BAD)/targets.log
	@echo "the targets check failed on an all-SLVT lane, as it must"

# Flat timing on the newest database of each level, with SPEF once both are
# final. A sign-off run's netlists and SPEF can be given instead, where
# {corner} in a SPEF path stands for SS, TT or FF.
newest_stage = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_3_fillcell.odb 5_2_route.odb 4_cts.odb 3_place.odb)))
FLAT_TOP_DIR   ?= $(TOP_RESULTS)
FLAT_LANE_DIR  ?= $(LANE_RESULTS)
FLAT_TOP       ?= $(or $(call newest_stage,$(FLAT_TOP_DIR)),$(FLAT_TOP_DIR)/3_place.odb)
FLAT_LANE      ?= $(or $(call newest_stage,$(FLAT_LANE_DIR)),$(FLAT_LANE_DIR)/3_place.odb)
flat_final      = $(and $(findstring 6_final,$(FLAT_LANE)),$(findstring 6_final,$(FLAT_TOP)))
FLAT_TOP_SPEF  ?= $(if $(flat_final),$(FLAT_TOP_DIR)/6_final.spef)
FLAT_LANE_SPEF ?= $(if $(flat_final),$(FLAT_LANE_DIR)/6_final.spef)
FLAT_SDC_DIR   ?= constraints
FLAT_OUT       ?= $(CHECK_OUT)/flat
FLAT_BAD       ?= $(CHECK_OUT)/flat_bad
FLAT_JOBS      ?= $(FLOW_THREADS)

# The top's port budgets are resolved on its own database with the lane's
# Liberty views, by default those of the lane's work folder
FLAT_LANE_VIEWS ?= $(abspath $(FLAT_LANE_DIR)/../../../../views)
FLAT_INPUTS = --top $(FLAT_TOP) --lane-views $(FLAT_LANE_VIEWS)

check-flat:
	$(PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --lane $(FLAT_LANE) \
		$(if $(FLAT_TOP_SPEF),--top-spef '$(FLAT_TOP_SPEF)') $(if $(FLAT_LANE_SPEF),--lane-spef '$(FLAT_LANE_SPEF)') \
		--constraints $(FLAT_SDC_DIR) --jobs $(FLAT_JOBS) --out $(FLAT_OUT)

# Must fail on a missing netlist, in the runner and in a session alone, on a
# lane exception whose pins are not in the netlist, on the lane's shift
# constraints read in functional mode, whose scan_en the top holds at 0, on
# the top's clock gate held shut in shift, on a lane clock gate whose SE is
# tied high, and on a top constraint that names a cell of the lane's Liberty
# view, which the flat netlist does not have
FLAT_TIED_LANE = $(FLAT_BAD)/tied_gate/$(basename $(notdir $(FLAT_LANE))).v

check-flat-bad:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/no_pin $(FLAT_BAD)/wrong_mode $(FLAT_BAD)/held_gate $(FLAT_BAD)/tied_gate $(FLAT_BAD)/view_cell
	! $(PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --lane $(FLAT_BAD)/no_such_lane.v \
		--out $(FLAT_BAD)/missing > $(FLAT_BAD)/missing.log 2>&1
	grep -q 'no_such_lane.v is missing' $(FLAT_BAD)/missing.log
	! env FLAT_CORNER=slow FLAT_MODE=func FLAT_TOP_NETLIST=$(FLAT_BAD)/no_such_top.v \
		FLAT_LANE_NETLIST=$(FLAT_BAD)/no_such_lane.v sta -no_splash -exit scripts/flat_timing.tcl \
		> $(FLAT_BAD)/missing_session.log 2>&1
	grep -q '^FLAT FAIL: .*no_such_top.v is missing' $(FLAT_BAD)/missing_session.log
	cp $(FLAT_SDC_DIR)/enc_top.*.sdc $(FLAT_SDC_DIR)/enc_lane.*.sdc $(FLAT_BAD)/no_pin
	sed -i 's/u_return_aligned_sync\*sync_stage1/u_return_aligned_sync*sync_stage9/' $(FLAT_BAD)/no_pin/enc_lane.shift.sdc
	! cmp -s $(FLAT_SDC_DIR)/enc_lane.shift.sdc $(FLAT_BAD)/no_pin/enc_lane.shift.sdc
	! $(PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --lane $(FLAT_LANE) --constraints $(FLAT_BAD)/no_pin \
		--only slow_shift --out $(FLAT_BAD)/no_pin_run > $(FLAT_BAD)/no_pin.log 2>&1
	grep -q '^slow_shift .* FAIL enc_lane.shift.sdc line [0-9]*: get_pins .*sync_stage9.* matches nothing in u_lane0$$' \
		$(FLAT_BAD)/no_pin.log
	cp $(FLAT_SDC_DIR)/enc_top.func.sdc $(FLAT_BAD)/wrong_mode
	cp $(FLAT_SDC_DIR)/enc_lane.shift.sdc $(FLAT_BAD)/wrong_mode/enc_lane.func.sdc
	! $(PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --lane $(FLAT_LANE) --constraints $(FLAT_BAD)/wrong_mode \
		--only slow_func --out $(FLAT_BAD)/wrong_mode_run > $(FLAT_BAD)/wrong_mode.log 2>&1
	grep -q "^slow_func .* FAIL enc_lane.func.sdc line [0-9]*: the lane's mode sets u_lane0/scan_en to 1, but .* is at 0$$" \
		$(FLAT_BAD)/wrong_mode.log
	cp $(FLAT_SDC_DIR)/enc_top.*.sdc $(FLAT_SDC_DIR)/enc_lane.*.sdc $(FLAT_BAD)/held_gate
	echo 'set_case_analysis 1 [get_pins u_tail_engine/u_history/u_shift_gate/u_icg/SE]' \
		>> $(FLAT_BAD)/held_gate/enc_top.shift.sdc
	! $(PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --lane $(FLAT_LANE) --constraints $(FLAT_BAD)/held_gate \
		--only slow_shift --out $(FLAT_BAD)/held_gate_run > $(FLAT_BAD)/held_gate.log 2>&1
	grep -q '^slow_shift .* FAIL port budgets: [1-9][0-9]* flops of the top get no rising clock edge, u_tail_engine/u_history/' \
		$(FLAT_BAD)/held_gate.log
	$(if $(filter %.v,$(FLAT_LANE)),cp $(FLAT_LANE) $(FLAT_TIED_LANE).full, \
		printf '%s\n' 'read_db $(FLAT_LANE)' 'write_verilog $(FLAT_TIED_LANE).full' > $(FLAT_BAD)/tied_gate/write.tcl && \
		openroad -no_init -no_splash -exit -threads 1 $(FLAT_BAD)/tied_gate/write.tcl > $(FLAT_BAD)/tied_gate/write.log 2>&1)
	sed -e "/u_return_fifo[.]u_fifo[.]g_word[[]0[]][.]u_word_gate[.]u_icg /,/[.]CLK(/s/[.]SE([^)]*)/.SE(1'b1)/" \
		$(FLAT_TIED_LANE).full > $(FLAT_TIED_LANE)
	! cmp -s $(FLAT_TIED_LANE).full $(FLAT_TIED_LANE)
	! $(PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --lane $(FLAT_TIED_LANE) \
		--only slow_shift --out $(FLAT_BAD)/tied_gate_run > $(FLAT_BAD)/tied_gate.log 2>&1
	grep -q '^slow_shift .* FAIL [1-9][0-9]* flops get no rising clock edge, u_lane[0-3]/u_return_fifo[.]u_fifo[.]g_word[[]0[]]' \
		$(FLAT_BAD)/tied_gate.log
	cp $(FLAT_SDC_DIR)/enc_top.*.sdc $(FLAT_SDC_DIR)/enc_lane.*.sdc $(FLAT_BAD)/view_cell
	echo 'set_timing_derate -late 1.10 -cell_delay [get_lib_cells */enc_lane]' >> $(FLAT_BAD)/view_cell/enc_top.func.sdc
	! $(PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --lane $(FLAT_LANE) --constraints $(FLAT_BAD)/view_cell \
		--only slow_func --out $(FLAT_BAD)/view_cell_run > $(FLAT_BAD)/view_cell.log 2>&1
	grep -q "^slow_func .* FAIL slow_func_budgets.sdc: .* 'enc_lane[a-z_]*' not found" $(FLAT_BAD)/view_cell.log
	@echo "flat timing failed on all six bad inputs, as it must"

# Hold exceptions of the shift modes, proved on the stitched lane and top.
# Give SHIFT_LANE_ODB or SHIFT_TOP_ODB=.../6_final.odb for a routed one.
SHIFT_LANE_ODB ?= $(LANE_STITCHED)
SHIFT_LANE_SDC ?= constraints/enc_lane.shift.sdc
SHIFT_TOP_ODB ?= $(TOP_STITCHED)
SHIFT_TOP_SDC ?= constraints/enc_top.shift.sdc
SHIFT_BAD := $(CHECK_OUT)/shift_bad
OPENROAD_ONE = timeout 900 openroad -no_init -no_splash -exit -threads 1

check-shift-paths:
	SHIFT_ODB=$(SHIFT_LANE_ODB) SHIFT_SDC=$(SHIFT_LANE_SDC) SHIFT_CHAINS=$(LANE_CHAINS) \
		$(OPENROAD_ONE) scripts/check_shift_paths.tcl

# Must fail on a synchronizer stage that drives an SI, on a read register
# that is a plain flop, and on a missing chain report
check-shift-paths-bad:
	mkdir -p $(SHIFT_BAD)
	SHIFT_ODB=$(SHIFT_LANE_ODB) SHIFT_DAMAGE=si SHIFT_DAMAGED=$(SHIFT_BAD)/sync_on_si.odb \
		$(OPENROAD_ONE) tests/shift/damage.tcl > $(SHIFT_BAD)/sync_on_si_write.log 2>&1
	! SHIFT_ODB=$(SHIFT_BAD)/sync_on_si.odb SHIFT_SDC=$(SHIFT_LANE_SDC) SHIFT_CHAINS=$(LANE_CHAINS) \
		$(OPENROAD_ONE) scripts/check_shift_paths.tcl > $(SHIFT_BAD)/sync_on_si.log 2>&1
	grep -q '^FAIL  check_shift_paths/enc_lane/line[0-9]*/synchronizer  fanout of u_return_aligned_sync[.].* reaches SI of ' \
		$(SHIFT_BAD)/sync_on_si.log
	SHIFT_ODB=$(SHIFT_LANE_ODB) SHIFT_DAMAGE=plain SHIFT_DAMAGED=$(SHIFT_BAD)/plain_read.odb \
		$(OPENROAD_ONE) tests/shift/damage.tcl > $(SHIFT_BAD)/plain_read_write.log 2>&1
	! SHIFT_ODB=$(SHIFT_BAD)/plain_read.odb SHIFT_SDC=$(SHIFT_LANE_SDC) SHIFT_CHAINS=$(LANE_CHAINS) \
		$(OPENROAD_ONE) scripts/check_shift_paths.tcl > $(SHIFT_BAD)/plain_read.log 2>&1
	grep -q '^FAIL  check_shift_paths/enc_lane/line[0-9]*/scan_capture  u_tx_fifo[.]u_fifo[.]read_data.* is not a scan flop' \
		$(SHIFT_BAD)/plain_read.log
	! SHIFT_ODB=$(SHIFT_LANE_ODB) SHIFT_SDC=$(SHIFT_LANE_SDC) SHIFT_CHAINS=$(SHIFT_BAD)/no_such_chains.txt \
		$(OPENROAD_ONE) scripts/check_shift_paths.tcl > $(SHIFT_BAD)/no_chains.log 2>&1
	grep -q '^FAIL  check_shift_paths/inputs  .*no_such_chains.txt is missing' $(SHIFT_BAD)/no_chains.log
	@echo "the shift exception check failed on all three bad inputs, as it must"

# The lanes are abstracts here, so the chains through them are traced
# only up to their pins
check-shift-paths-top:
	SHIFT_ODB=$(SHIFT_TOP_ODB) SHIFT_SDC=$(SHIFT_TOP_SDC) SHIFT_CHAINS=$(TOP_CHAINS) \
		$(OPENROAD_ONE) scripts/check_shift_paths.tcl

# Must fail on a flop moved from chain 17 to chain 18, on two scan_out pins
# of a lane that trade nets, on the withdrawn hold cut of the functional
# inputs, on a block that has no claims and on a missing chain report
check-shift-paths-top-bad:
	mkdir -p $(SHIFT_BAD)
	SHIFT_ODB=$(SHIFT_TOP_ODB) SHIFT_DAMAGE=top_moved SHIFT_DAMAGED=$(SHIFT_BAD)/top_moved.odb \
		$(OPENROAD_ONE) tests/shift/damage.tcl > $(SHIFT_BAD)/top_moved_write.log 2>&1
	! SHIFT_ODB=$(SHIFT_BAD)/top_moved.odb SHIFT_SDC=$(SHIFT_TOP_SDC) SHIFT_CHAINS=$(TOP_CHAINS) \
		$(OPENROAD_ONE) scripts/check_shift_paths.tcl > $(SHIFT_BAD)/top_moved.log 2>&1
	grep -q '^FAIL  check_shift_paths/enc_top/chains/17  [0-9]* flops and [0-9]* latches, then scan_out\[17\] (plan scan_out\[17\], report [0-9]* flops)$$' \
		$(SHIFT_BAD)/top_moved.log
	grep -q '^FAIL  check_shift_paths/enc_top/chains/18  [0-9]* flops and [0-9]* latches, then scan_out\[18\] (plan scan_out\[18\], report [0-9]* flops)$$' \
		$(SHIFT_BAD)/top_moved.log
	SHIFT_ODB=$(SHIFT_TOP_ODB) SHIFT_DAMAGE=top_swapped SHIFT_DAMAGED=$(SHIFT_BAD)/top_swapped.odb \
		$(OPENROAD_ONE) tests/shift/damage.tcl > $(SHIFT_BAD)/top_swapped_write.log 2>&1
	! SHIFT_ODB=$(SHIFT_BAD)/top_swapped.odb SHIFT_SDC=$(SHIFT_TOP_SDC) SHIFT_CHAINS=$(TOP_CHAINS) \
		$(OPENROAD_ONE) scripts/check_shift_paths.tcl > $(SHIFT_BAD)/top_swapped.log 2>&1
	grep -q '^FAIL  check_shift_paths/enc_top/chains/[0-9]*  through u_lane1/scan_in\[0\] with 0 flops and 0 latches here, then scan_out\[[0-9]*\] (plan scan_out\[[0-9]*\] through one block, report none flops)$$' \
		$(SHIFT_BAD)/top_swapped.log
	cat $(SHIFT_TOP_SDC) tests/shift/enc_top.withdrawn.sdc > $(SHIFT_BAD)/enc_top.shift.sdc
	! SHIFT_ODB=$(SHIFT_TOP_ODB) SHIFT_SDC=$(SHIFT_BAD)/enc_top.shift.sdc SHIFT_CHAINS=$(TOP_CHAINS) \
		$(OPENROAD_ONE) scripts/check_shift_paths.tcl > $(SHIFT_BAD)/top_withdrawn.log 2>&1
	grep -q '^FAIL  check_shift_paths/enc_top/line[0-9]*  set_false_path -hold -from get_ports tx_ref_data.* no claim here covers -to get_pins [*]/D$$' \
		$(SHIFT_BAD)/top_withdrawn.log
	SHIFT_ODB=$(SHIFT_TOP_ODB) SHIFT_DAMAGE=unclaimed SHIFT_DAMAGED=$(SHIFT_BAD)/unclaimed.odb \
		$(OPENROAD_ONE) tests/shift/damage.tcl > $(SHIFT_BAD)/unclaimed_write.log 2>&1
	! SHIFT_ODB=$(SHIFT_BAD)/unclaimed.odb SHIFT_SDC=$(SHIFT_TOP_SDC) SHIFT_CHAINS=$(TOP_CHAINS) \
		$(OPENROAD_ONE) scripts/check_shift_paths.tcl > $(SHIFT_BAD)/unclaimed.log 2>&1
	grep -q '^FAIL  check_shift_paths/enc_spare/claims  no claims are written for enc_spare$$' $(SHIFT_BAD)/unclaimed.log
	! SHIFT_ODB=$(SHIFT_TOP_ODB) SHIFT_SDC=$(SHIFT_TOP_SDC) SHIFT_CHAINS=$(SHIFT_BAD)/no_such_top_chains.txt \
		$(OPENROAD_ONE) scripts/check_shift_paths.tcl > $(SHIFT_BAD)/top_no_chains.log 2>&1
	grep -q '^FAIL  check_shift_paths/inputs  .*no_such_top_chains.txt is missing' $(SHIFT_BAD)/top_no_chains.log
	@echo "the top's shift exception check failed on all five bad inputs, as it must"
