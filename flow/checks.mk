# Project checks: sign-off's quick groups, early constraint runs, the floorplan
# check and the project's own scripts

SIGNOFF ?= signoff
CHECKS := $(abspath $(BUILD))/constraints

LANE_PLACED ?= $(LANE_RESULTS)/3_place.odb
TOP_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v

CI_STEPS := check-function check-early-lane check-early-top check-floorplan check-floorplan-bad \
	check-shift-paths check-shift-paths-bad

.PHONY: ci check-function check-early-lane check-early-top check-floorplan check-floorplan-bad

# Every step runs, so that one CI log shows all that fails
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
		else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RTL and bench at both levels
check-function:
	$(SIGNOFF) run signoff/enc_lane.toml --only lock,design,bench,coverage,mutants --out $(CHECKS)/lane_function
	$(SIGNOFF) run signoff/enc_top.toml --only lock,design,bench,coverage,mutants --out $(CHECKS)/top_function

# Constraints and taps before routing
check-early-lane: $(LANE_PLACED)
	$(SIGNOFF) run signoff/enc_lane.toml --early $(LANE_PLACED) -D build=$(BUILD) --out $(CHECKS)/lane_early

check-early-top: lane-abstract $(TOP_RESULTS)/1_synth.odb
	$(SIGNOFF) run signoff/enc_top.toml --early $(TOP_NETLIST) -D build=$(BUILD) -D lane_views=$(LANE_PLACE_VIEWS) --out $(CHECKS)/top_early

# Floorplan and scan plan on the placed lane
check-floorplan: $(LANE_PLACED)
	$(PYTHON) scripts/check_floorplan.py --level enc_lane --odb $(LANE_PLACED) --config flow/enc_lane/config.mk

# The floorplan check must fail on a wrong routing layer and on a pin moved
# off its edge; each run below passes only if the check fails for that cause.
check-floorplan-bad: $(CHECKS)/moved_pin.odb
	! $(PYTHON) scripts/check_floorplan.py --level enc_lane --odb $(LANE_PLACED) --config flow/enc_lane/config.mk \
		--set MAX_ROUTING_LAYER=M7 > $(CHECKS)/bad_layer.log 2>&1
	grep -q '^FAIL  check_floorplan/enc_lane/settings/top_layer' $(CHECKS)/bad_layer.log
	! $(PYTHON) scripts/check_floorplan.py --level enc_lane --odb $(CHECKS)/moved_pin.odb --config flow/enc_lane/config.mk \
		> $(CHECKS)/moved_pin.log 2>&1
	grep -q '^FAIL  check_floorplan/enc_lane/pins/edges .*rx_clk' $(CHECKS)/moved_pin.log
	@echo "the floorplan check failed on both bad inputs, as it must"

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
# default to the flow's results and can be given on the command line.
OWN_CHECKS := check-fourstate check-fourstate-bad check-scan check-scan-bad \
	check-flat check-flat-bad check-targets check-targets-bad \
	check-shift-paths check-shift-paths-bad check-power-sources check-power-sources-bad
CHECK_OUT := $(abspath $(BUILD))/checks

LANE_SYNTH_NETLIST ?= $(LANE_RESULTS)/1_2_yosys.v
TOP_SYNTH_NETLIST  ?= $(TOP_RESULTS)/1_2_yosys.v
LANE_STITCHED      ?= $(LANE_RESULTS)/3_place.odb
LANE_CHAINS        ?= $(LANE_REPORTS)/scan_chains.txt
TOP_STITCHED       ?= $(TOP_RESULTS)/3_place.odb
TOP_CHAINS         ?= $(TOP_REPORTS)/scan_chains.txt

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
	$(PYTHON) scripts/fourstate.py --name synth --top $(TOP_SYNTH_NETLIST) --lane $(LANE_SYNTH_NETLIST)
	$(PYTHON) scripts/fourstate.py --name rtl --top rtl --lane $(LANE_SYNTH_NETLIST)

# Must fail twice: a tail column that trusts the register files in the first
# block, and a response queue whose count has no reset
FOURSTATE_BAD := $(CHECK_OUT)/fourstate_bad

check-fourstate-bad:
	mkdir -p $(FOURSTATE_BAD)
	sed -e "s/if (read_first) begin/if (1'b0) begin/" rtl/top/enc_tail_column.sv > $(FOURSTATE_BAD)/enc_tail_column.sv
	! cmp -s rtl/top/enc_tail_column.sv $(FOURSTATE_BAD)/enc_tail_column.sv
	! $(PYTHON) scripts/fourstate.py --name no_first_block --top rtl --lane $(LANE_SYNTH_NETLIST) \
		--replace enc_tail_column.sv=$(FOURSTATE_BAD)/enc_tail_column.sv > $(FOURSTATE_BAD)/no_first_block.log 2>&1
	grep -q '^  unknown: cancel[0-3]_data' $(FOURSTATE_BAD)/no_first_block.log
	sed -e "/^      count <= '0;$$/d" rtl/top/enc_response_queue.sv > $(FOURSTATE_BAD)/enc_response_queue.sv
	! cmp -s rtl/top/enc_response_queue.sv $(FOURSTATE_BAD)/enc_response_queue.sv
	! $(PYTHON) scripts/fourstate.py --name no_count_reset --top rtl --lane $(LANE_SYNTH_NETLIST) \
		--replace enc_response_queue.sv=$(FOURSTATE_BAD)/enc_response_queue.sv > $(FOURSTATE_BAD)/no_count_reset.log 2>&1
	grep -q '^  unknown: mgmt_in_ready' $(FOURSTATE_BAD)/no_count_reset.log
	@echo "the four-state run failed on both bad inputs, as it must"

# Scan shift through the lane's four chains, then all twenty of the die
check-scan:
	$(PYTHON) scripts/scan_shift.py --name lane --level lane --lane-odb $(LANE_STITCHED) --lane-chains $(LANE_CHAINS)
	$(PYTHON) scripts/scan_shift.py --name top --level top --lane-odb $(LANE_STITCHED) --lane-chains $(LANE_CHAINS) \
		--top-odb $(TOP_STITCHED) --top-chains $(TOP_CHAINS)

# Must fail on lane chain 2 with its 100th flop bypassed, and with its SI open
check-scan-bad:
	mkdir -p $(CHECK_OUT)
	! $(PYTHON) scripts/scan_shift.py --name lane_bypass --level lane --damage bypass \
		--lane-odb $(LANE_STITCHED) --lane-chains $(LANE_CHAINS) > $(CHECK_OUT)/scan_bypass.log 2>&1
	grep -q '^scan_shift: chain 2: .*came out after' $(CHECK_OUT)/scan_bypass.log
	! $(PYTHON) scripts/scan_shift.py --name lane_open --level lane --damage open \
		--lane-odb $(LANE_STITCHED) --lane-chains $(LANE_CHAINS) > $(CHECK_OUT)/scan_open.log 2>&1
	grep -q '^scan_shift: chain 2: .*no shifted pattern' $(CHECK_OUT)/scan_open.log
	@echo "the scan shift failed on both broken chains, as it must"

# Targets of both levels, after check-flat for the top's clock figures. Rows
# that are not met go to targets_pending.txt in the form of signoff/pending.
check-targets:
	mkdir -p $(CHECK_OUT)
	status=0; \
	$(PYTHON) scripts/targets.py --level enc_lane --pending $(CHECK_OUT)/targets_lane.txt || status=1; \
	$(PYTHON) scripts/targets.py --level enc_top --flat $(CHECK_OUT)/flat/figures.txt \
		--pending $(CHECK_OUT)/targets_top.txt || status=1; \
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

# Flat timing on the newest database of each level, with SPEF once both are final
newest_stage = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_3_fillcell.odb 5_2_route.odb 4_cts.odb 3_place.odb)))
FLAT_LANE ?= $(or $(call newest_stage,$(LANE_RESULTS)),$(LANE_RESULTS)/3_place.odb)
FLAT_TOP  ?= $(or $(call newest_stage,$(TOP_RESULTS)),$(TOP_RESULTS)/3_place.odb)
FLAT_SPEF = $(if $(and $(findstring 6_final,$(FLAT_LANE)),$(findstring 6_final,$(FLAT_TOP))), \
	--top-spef $(TOP_RESULTS)/6_final.spef --lane-spef $(LANE_RESULTS)/6_final.spef)

check-flat:
	$(PYTHON) scripts/flat_timing.py --top $(FLAT_TOP) --lane $(FLAT_LANE) $(FLAT_SPEF) --out $(CHECK_OUT)/flat

# Must fail when a netlist is missing, in the runner and in a session alone
check-flat-bad:
	mkdir -p $(CHECK_OUT)
	! $(PYTHON) scripts/flat_timing.py --top $(FLAT_TOP) --lane $(CHECK_OUT)/no_such_lane.v \
		--out $(CHECK_OUT)/flat_bad > $(CHECK_OUT)/flat_bad.log 2>&1
	grep -q 'no_such_lane.v is missing' $(CHECK_OUT)/flat_bad.log
	! env FLAT_CORNER=slow FLAT_MODE=func FLAT_TOP_NETLIST=$(CHECK_OUT)/no_such_top.v \
		FLAT_LANE_NETLIST=$(CHECK_OUT)/no_such_lane.v sta -no_splash -exit scripts/flat_timing.tcl \
		> $(CHECK_OUT)/flat_bad_session.log 2>&1
	grep -q '^FLAT FAIL: .*no_such_top.v is missing' $(CHECK_OUT)/flat_bad_session.log
	@echo "flat timing failed on a missing netlist, as it must"

# Hold exceptions of the lane's shift mode, proved on the stitched lane. Give
# SHIFT_LANE_ODB=.../6_final.odb for the routed lane.
SHIFT_LANE_ODB ?= $(LANE_STITCHED)
SHIFT_LANE_SDC ?= constraints/enc_lane.shift.sdc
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
