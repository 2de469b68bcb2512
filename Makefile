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
	$(PYTHON) model/convergence.py

cases:
	$(PYTHON) model/gen_cases.py

# Function checks on RTL at both levels
bench:
	signoff run signoff/enc_lane.toml --only lock,design,bench
	signoff run signoff/enc_top.toml --only lock,design,bench

# Every level from a clean checkout to GDS, then the whole sign-off of each
# level and the own checks. The lane's run goes first, because the top's
# judges the lane's views and power against it.
SIGNOFF_OUT := $(abspath $(BUILD))/signoff

signoff: lane-final lane-views top-final
	status=0; \
	signoff run signoff/enc_lane.toml -j 4 --record --out $(SIGNOFF_OUT)/enc_lane || status=1; \
	signoff run signoff/enc_top.toml -j 4 --record --out $(SIGNOFF_OUT)/enc_top || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

include flow/lane.mk
include flow/top.mk
include flow/power.mk
-include flow/checks.mk
-include flow/review.mk
-include flow/handoff.mk

clean:
	rm -rf $(BUILD)/lane $(BUILD)/top $(BUILD)/signoff
