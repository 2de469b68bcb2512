# Conilurus-ENC build: model, bench, both levels through the flow, sign-off

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
PYTHON ?= python3

# Fixed thread count per flow run, so that runs repeat exactly
FLOW_THREADS ?= 4

export ROOT BUILD FLOW_THREADS

.PHONY: all model cases bench early signoff clean

all: signoff

# Reference model and vectors
model:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_cases.py --window tests/cases
	$(PYTHON) model/convergence.py

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_cases.py --window tests/cases

# Function checks on RTL at both levels
bench:
	signoff run signoff/enc_lane.toml --only lock,design,bench
	signoff run signoff/enc_top.toml --only lock,design,bench

# Every level from a clean checkout to GDS, then the whole sign-off of each
# level and the own checks. The lane's sign-off runs beside the top's flow
# (make -j 2 signoff): the top waits for the lane's views, and the lane's
# feed points are committed. Thread counts are pinned: the lane's flow 8,
# the top's stages 4 and its detailed routing 8, sign-off 4 and 8 jobs.
SIGNOFF_OUT := $(abspath $(BUILD))/signoff

.PHONY: signoff-lane signoff-top

signoff: signoff-lane signoff-top
	status=0; \
	$(MAKE) checks || status=1; \
	for level in enc_lane enc_top; do \
		test "$$(cat $(SIGNOFF_OUT)/$$level.status)" = 0 || status=1; \
	done; \
	exit $$status

# Each level's verdict is kept, so that the own checks run after a failure
signoff-lane: lane-final lane-views
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/enc_lane.toml -j 4 --record --out $(SIGNOFF_OUT)/enc_lane; \
		echo $$? > $(SIGNOFF_OUT)/enc_lane.status

signoff-top: top-final
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/enc_top.toml -j 8 --record --out $(SIGNOFF_OUT)/enc_top; \
		echo $$? > $(SIGNOFF_OUT)/enc_top.status

include flow/lane.mk
include flow/top.mk
include flow/power.mk
-include flow/checks.mk
-include flow/review.mk
-include flow/own.mk
-include flow/handoff.mk

clean:
	rm -rf $(BUILD)/lane $(BUILD)/top $(BUILD)/signoff
