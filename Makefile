# Spindletree-CFR build and sign-off

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 8

.PHONY: all model cases bench check signoff views clean

all: views

model:
	$(PYTHON) model/cfr_model.py --selfcheck
	$(PYTHON) model/cfr_model.py --latency

cases:
	$(PYTHON) model/gen_cases.py

bench:
	signoff run signoff/cfr_top.toml --only lock,design,bench

include flow/channel.mk
include flow/top.mk
