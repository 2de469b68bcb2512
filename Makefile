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

# Every level from a clean checkout, then the whole sign-off and the own
# checks. Clock trees, routing and GDS are not in the flow yet, so the
# sign-off runs report those checks as failed or pending.
signoff: lane-place lane-abstract top-place
	signoff run signoff/enc_lane.toml
	signoff run signoff/enc_top.toml
	$(MAKE) checks

include flow/lane.mk
include flow/top.mk
-include flow/checks.mk

clean:
	rm -rf $(BUILD)/lane $(BUILD)/top $(BUILD)/signoff
