# Project checks: sign-off's quick groups, early constraint runs and the floorplan check

SIGNOFF ?= signoff
CHECKS := $(abspath $(BUILD))/constraints

LANE_PLACED ?= $(LANE_RESULTS)/3_place.odb
TOP_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v

CI_STEPS := check-function check-early-lane check-early-top check-floorplan check-floorplan-bad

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
	$(SIGNOFF) run signoff/enc_lane.toml --only lock,design,bench
	$(SIGNOFF) run signoff/enc_top.toml --only lock,design,bench

# Constraints and taps before routing
check-early-lane: $(LANE_PLACED)
	$(SIGNOFF) run signoff/enc_lane.toml --early $(LANE_PLACED)

check-early-top: $(TOP_RESULTS)/1_synth.odb
	$(SIGNOFF) run signoff/enc_top.toml --early $(TOP_NETLIST)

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
