# Spindletree-CFR build and sign-off

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 8

.PHONY: all model cases bench reset-x ci ci-function ci-flow signoff views clean

all: views

model:
	$(PYTHON) model/cfr_model.py --selfcheck
	$(PYTHON) model/cfr_model.py --latency

cases:
	$(PYTHON) model/gen_cases.py

bench:
	signoff run signoff/cfr_top.toml --only lock,design,bench,coverage
	signoff run signoff/cfr_channel.toml --only lock,design,bench

# Four-state simulation: no control output unknown after reset
reset-x:
	$(PYTHON) scripts/reset_x_check.py

# CI: the function checks and the flow run side by side, then the mutants alone.
# signoff's mutant run stopped once with a missing proof log while the flow ran
# beside it, and passed when run alone.
ci:
	$(MAKE) -j2 ci-function ci-flow
	signoff run signoff/cfr_top.toml --only lock,design,mutants --out build/signoff-ci/top-mutants

ci-function:
	$(PYTHON) model/cfr_model.py --selfcheck
	$(PYTHON) model/cfr_model.py --latency
	$(PYTHON) model/gen_cases.py --check
	signoff run signoff/cfr_channel.toml --only lock,design,bench --out build/signoff-ci/channel-bench
	signoff run signoff/cfr_top.toml --only lock,design,bench,coverage --out build/signoff-ci/top-bench
	$(PYTHON) scripts/reset_x_check.py

# The partition through global placement with its checks, then the top on its
# abstract through the floorplan
ci-flow:
	$(MAKE) channel-gpl
	$(MAKE) channel-early
	$(MAKE) top-floorplan-check top-floorplan-early \
	  CHANNEL_ODB=$(CURDIR)/build/chflow/results/asap7/cfr_channel/base/3_3_place_gp.odb CHANNEL_VIEW_STAGE=placed

include flow/channel.mk
include flow/top.mk
