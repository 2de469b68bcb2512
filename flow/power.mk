# Feed points of the power and IR checks at both levels

# The grid is complete from the floorplan on, so the placed databases serve.
# Give POWER_LANE_ODB and POWER_TOP_ODB the routed ones for the final run.
POWER_LANE_ODB ?= $(LANE_RESULTS)/3_place.odb
POWER_TOP_ODB  ?= $(TOP_RESULTS)/3_place.odb
POWER_OUT      := $(abspath $(BUILD))/power

# The lane is fed at the stubs over one copy. Mirroring swaps the order of
# the VDD and VSS stubs, so the copies fall into two patterns, whose drops
# in the lane agreed within 0.01 points in a trial.
POWER_LANE_COPY ?= u_lane2
POWER_SOURCES   = $(PYTHON) scripts/power_sources.py

.PHONY: power-sources check-power-sources check-power-sources-bad

# Rewrites the generated [power] block of both configurations
power-sources:
	$(POWER_SOURCES) generate --level enc_lane --lane-odb $(POWER_LANE_ODB) --top-odb $(POWER_TOP_ODB) \
		--instance $(POWER_LANE_COPY) --toml signoff/enc_lane.toml
	$(POWER_SOURCES) generate --level enc_top --top-odb $(POWER_TOP_ODB) --toml signoff/enc_top.toml

check-power-sources:
	$(POWER_SOURCES) check --toml signoff/enc_lane.toml --odb $(POWER_LANE_ODB)
	$(POWER_SOURCES) check --toml signoff/enc_top.toml --odb $(POWER_TOP_ODB)
	$(POWER_SOURCES) generate --level enc_lane --lane-odb $(POWER_LANE_ODB) --top-odb $(POWER_TOP_ODB) \
		--instance $(POWER_LANE_COPY) --compare signoff/enc_lane.toml
	$(POWER_SOURCES) generate --level enc_top --top-odb $(POWER_TOP_ODB) --compare signoff/enc_top.toml

# Must fail on the lane's first VDD point moved onto the VSS strap below it
# (0.384 um between strap centres), on its first VSS point moved into the
# gap above its strap, and on the lane's points held against the stubs of
# the other mirror pattern
check-power-sources-bad:
	mkdir -p $(POWER_OUT)
	$(PYTHON) -c 'import sys, tomllib; \
		sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; \
		power, ground = sources["VDD"][0], sources["VSS"][0]; \
		print("[power]"); \
		print(f"sources.VDD = [[\"{power[0]}\", {power[1]}, {round(power[2] - 0.384, 4)}]]"); \
		print(f"sources.VSS = [[\"{ground[0]}\", {ground[1]}, {round(ground[2] + 0.192, 4)}]]")' \
		signoff/enc_lane.toml > $(POWER_OUT)/moved_points.toml
	! $(POWER_SOURCES) check --toml $(POWER_OUT)/moved_points.toml --odb $(POWER_LANE_ODB) \
		> $(POWER_OUT)/moved_points.log 2>&1
	grep -q '^FAIL  power_sources/moved_points/VDD/0  M6 .* lies on a VSS wire' $(POWER_OUT)/moved_points.log
	grep -q '^FAIL  power_sources/moved_points/VSS/0  M6 .* lies on no supply wire' $(POWER_OUT)/moved_points.log
	! $(POWER_SOURCES) generate --level enc_lane --lane-odb $(POWER_LANE_ODB) --top-odb $(POWER_TOP_ODB) \
		--instance $(if $(filter u_lane0 u_lane1,$(POWER_LANE_COPY)),u_lane2,u_lane0) --compare signoff/enc_lane.toml \
		> $(POWER_OUT)/other_copy.log 2>&1
	grep -q '^FAIL  power_sources/enc_lane/current  .* differs from the points derived now' $(POWER_OUT)/other_copy.log
	@echo "the feed-point checks failed on both moved points and on the other copy's stubs, as they must"

# Workload power of one database by group and unit, at any stage:
# make power-breakdown LEVEL=enc_lane ODB=.../5_1_grt.odb [SPEF=...] OUT=...
# The top's lanes are hardened blocks, so their own figures come from a lane
# run given as LANE_FIGURES.
LEVEL ?= enc_lane
ODB ?= $(if $(filter enc_top,$(LEVEL)),$(TOP_RESULTS),$(LANE_RESULTS))/3_place.odb
SPEF ?=
OUT ?= $(POWER_OUT)/breakdown_$(LEVEL)_$(basename $(notdir $(ODB)))
LANE_FIGURES ?=
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --level $(LEVEL) --odb $(ODB) $(if $(SPEF),--spef $(SPEF)) \
	$(if $(LANE_FIGURES),--lane-figures $(LANE_FIGURES))

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	$(POWER_BREAKDOWN) --out $(OUT)

$(OUT)/sim/workload.saif:
	$(POWER_BREAKDOWN) --out $(OUT)

# Must fail on the run's SAIF cut in half, and on the SAIF with every fourth
# cell left out
power-breakdown-bad: $(OUT)/sim/workload.saif
	mkdir -p $(OUT)_bad
	! $(POWER_BREAKDOWN) --saif $< --damage truncated --out $(OUT)_bad/truncated > $(OUT)_bad/truncated.log 2>&1
	grep -q '^power_breakdown: FAIL read_saif could not read ' $(OUT)_bad/truncated.log
	! $(POWER_BREAKDOWN) --saif $< --damage sparse --out $(OUT)_bad/sparse > $(OUT)_bad/sparse.log 2>&1
	grep -q '^power_breakdown: FAIL the SAIF annotates [0-9]* of [0-9]* pins (.*%), fewer than 95%' $(OUT)_bad/sparse.log
	@echo "the power breakdown failed on both broken SAIF files, as it must"
