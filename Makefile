# Spindletree-CFR build and sign-off

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 8
# OpenMP's pool for every other tool, which would otherwise follow the CPUs in view
export OMP_NUM_THREADS := $(NUM_CORES)

.PHONY: all model cases bench reset-x ci ci-function ci-flow signoff signoff-runs own-checks views clean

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

# Scan shift through every chain of the final netlists, and of the partition
# at global placement for CI
.PHONY: scan-shift ci-scan-shift
scan-shift:
	$(PYTHON) scripts/scan_shift.py channel $(CHANNEL_RESULTS)/6_final.v --work build/scan_shift/channel
	$(PYTHON) scripts/scan_shift.py top $(TOP_RESULTS)/6_final.v \
	  --channel-netlist $(CHANNEL_RESULTS)/6_final.v --work build/scan_shift/top

ci-scan-shift:
	mkdir -p build/scan_shift
	NETLIST_ODB=$(CHANNEL_RESULTS)/3_3_place_gp.odb NETLIST_OUT=build/scan_shift/channel_gpl.v \
	  openroad -no_init -no_splash -exit flow/write_netlist.tcl > build/scan_shift/channel_gpl.log 2>&1
	$(PYTHON) scripts/scan_shift.py channel build/scan_shift/channel_gpl.v --work build/scan_shift/channel_gpl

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
	$(MAKE) ci-scan-shift
	$(MAKE) channel-early
	$(MAKE) top-floorplan-check top-floorplan-early \
	  CHANNEL_ODB=$(CURDIR)/build/chflow/results/asap7/cfr_channel/base/3_3_place_gp.odb CHANNEL_VIEW_STAGE=placed

include flow/channel.mk
include flow/top.mk
include flow/review_ngen4.mk

# Hand-off views of both levels: GDS, LEF, Liberty at three corners, netlist,
# SPEF and each mode's SDC
VIEWS_DIR = $(CURDIR)/build/views
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x21.lib
TOP_MACRO_LIBS = $(CHANNEL_VIEWS)/cfr_channel_CORNER.lib $(SRAM_LIB)
TOP_MODELS = VIEW_MODEL_LATE=$(VIEWS_DIR)/cfr_channel/cfr_channel_CORNER.lib \
  VIEW_MODEL_EARLY=$(VIEWS_DIR)/cfr_channel/cfr_channel_CORNER_early.lib VIEW_MODEL_CELLS=cfr_channel
# In shift the block is written and measured on the partition's shift models
TOP_SHIFT_MACRO_LIBS = $(VIEWS_DIR)/cfr_channel/cfr_channel_shift_CORNER.lib $(SRAM_LIB)
TOP_SHIFT_MODELS = VIEW_MODEL_LATE=$(VIEWS_DIR)/cfr_channel/cfr_channel_shift_CORNER.lib \
  VIEW_MODEL_EARLY=$(VIEWS_DIR)/cfr_channel/cfr_channel_shift_CORNER_early.lib VIEW_MODEL_CELLS=cfr_channel

views: views-build
	$(MAKE) views-check

.PHONY: views-build
views-build: top-final
	$(MAKE) views-only

# Shift models of a level, written by flow/views.tcl on the extraction that
# the func session of each corner left in the views folder. Arguments: level,
# database, SDC, views folder and macro libraries.
define shift_views
	for corner in slow typical fast; do \
	  VIEW_MODE=shift VIEW_NAME=$(1) VIEW_ODB=$(2) VIEW_SDC=$(3) VIEW_STAGE=routed VIEW_OUT=$(4) VIEW_MACRO_LIBS="$(5)" \
	  VIEW_CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(CURDIR)/flow/views.tcl \
	    > $(4)/views_shift_$$corner.log 2>&1 || { tail -20 $(4)/views_shift_$$corner.log; exit 1; }; \
	done
endef

# The models with the level's derates in every arc: a late library, and an
# early one for hold (flow/model_timing.tcl, scripts/derate_model.py). The
# libraries of write_timing_model and the figures go to nominal/. Arguments:
# level, database, SDC, macro libraries of the views session, macro libraries
# for the derated figures, the partition models that carry their own derates,
# the views folder, and the mode (func when left empty).
# Input constraints are taken at the transition of a BUFx2, so the models
# limit the transition at their inputs. 634 ps from a long top wire made the
# partition's scan input 80 ps optimistic (views-shift-1).
MODEL_INPUT_TRANSITION = 150
# The scan inputs' constraints, taken at about 11 ps, moved by 0.38 ps for
# each ps of transition that the top delivered above that (views-scan-1), so
# the scan inputs take a tight limit.
MODEL_PIN_TRANSITIONS = --pin-transition 'scan_in.*=25' --pin-transition 'scan_en=25'

model_timing = VIEW_NAME=$(1) VIEW_ODB=$(2) VIEW_SDC=$(3) VIEW_OUT=$(4) VIEW_MODE=$(5) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(CURDIR)/flow/model_timing.tcl

define derate_views
	mkdir -p $(7)/nominal
	for corner in slow typical fast; do \
	  model=$(1)$(if $(filter shift,$(8)),_shift)_$$corner; \
	  work=$(7)/nominal/$$model; \
	  mv $(7)/$$model.lib $$work.lib && \
	  VIEW_CORNER=$$corner VIEW_MEASURE=nominal VIEW_FIGURES=$${work}_nominal.txt VIEW_MACRO_LIBS="$(4)" \
	    $(call model_timing,$(1),$(2),$(3),$(7),$(or $(8),func)) > $${work}_nominal.log 2>&1 && \
	  VIEW_CORNER=$$corner VIEW_MEASURE=derated VIEW_FIGURES=$${work}_derated.txt VIEW_MACRO_LIBS="$(5)" $(6) \
	    $(call model_timing,$(1),$(2),$(3),$(7),$(or $(8),func)) > $${work}_derated.log 2>&1 && \
	  $(PYTHON) scripts/derate_model.py --model $$work.lib --figures $${work}_nominal.txt $${work}_derated.txt \
	    --late $(7)/$$model.lib --early $(7)/$${model}_early.lib --max-input-transition $(MODEL_INPUT_TRANSITION) $(MODEL_PIN_TRANSITIONS) \
	    || { tail -n 5 $${work}_nominal.log $${work}_derated.log; exit 1; }; \
	done
endef

# Each level's func views first: their extraction serves the shift models, and
# the block's shift models are written on the partition's.
.PHONY: views-only
views-only:
	mkdir -p $(VIEWS_DIR)/cfr_channel $(VIEWS_DIR)/cfr_top
	cp $(CHANNEL_RESULTS)/6_final.gds $(VIEWS_DIR)/cfr_channel/cfr_channel.gds
	cp $(CHANNEL_RESULTS)/6_final.v $(VIEWS_DIR)/cfr_channel/cfr_channel.v
	$(call write_views,cfr_channel,$(CURDIR)/$(CHANNEL_RESULTS)/6_final.odb,$(CURDIR)/flow/constraints/cfr_channel.sdc,routed,$(VIEWS_DIR)/cfr_channel,)
	$(call derate_views,cfr_channel,$(CURDIR)/$(CHANNEL_RESULTS)/6_final.odb,$(CURDIR)/flow/constraints/cfr_channel.sdc,,,,$(VIEWS_DIR)/cfr_channel)
	$(call shift_views,cfr_channel,$(CURDIR)/$(CHANNEL_RESULTS)/6_final.odb,$(CURDIR)/flow/constraints/cfr_channel.sdc,$(VIEWS_DIR)/cfr_channel,)
	$(call derate_views,cfr_channel,$(CURDIR)/$(CHANNEL_RESULTS)/6_final.odb,$(CURDIR)/flow/constraints/cfr_channel.sdc,,,,$(VIEWS_DIR)/cfr_channel,shift)
	cp $(TOP_RESULTS)/6_final.gds $(VIEWS_DIR)/cfr_top/cfr_top.gds
	cp $(TOP_RESULTS)/6_final.v $(VIEWS_DIR)/cfr_top/cfr_top.v
	$(call write_views,cfr_top,$(TOP_RESULTS)/6_final.odb,$(CURDIR)/flow/constraints/cfr_top.sdc,routed,$(VIEWS_DIR)/cfr_top,$(TOP_MACRO_LIBS))
	$(call derate_views,cfr_top,$(TOP_RESULTS)/6_final.odb,$(CURDIR)/flow/constraints/cfr_top.sdc,$(TOP_MACRO_LIBS),$(SRAM_LIB),$(TOP_MODELS),$(VIEWS_DIR)/cfr_top)
	$(call shift_views,cfr_top,$(TOP_RESULTS)/6_final.odb,$(CURDIR)/flow/constraints/cfr_top.sdc,$(VIEWS_DIR)/cfr_top,$(TOP_SHIFT_MACRO_LIBS))
	$(call derate_views,cfr_top,$(TOP_RESULTS)/6_final.odb,$(CURDIR)/flow/constraints/cfr_top.sdc,$(TOP_SHIFT_MACRO_LIBS),$(SRAM_LIB),$(TOP_SHIFT_MODELS),$(VIEWS_DIR)/cfr_top,shift)
	for level in cfr_channel cfr_top; do \
	  if [ $$level = cfr_top ]; then odb=$(TOP_RESULTS)/6_final.odb; libs="$(TOP_MACRO_LIBS)"; \
	  else odb=$(CURDIR)/$(CHANNEL_RESULTS)/6_final.odb; libs=; fi; \
	  for mode in func shift; do \
	    SDC_MODE=$$mode VIEW_ODB=$$odb VIEW_SDC=$(CURDIR)/flow/constraints/$$level.sdc VIEW_MACRO_LIBS="$$libs" \
	    VIEW_OUT=$(VIEWS_DIR)/$$level/$${level}_$$mode.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_init -no_splash -exit $(CURDIR)/flow/write_sdc.tcl > $(VIEWS_DIR)/$$level/sdc_$$mode.log 2>&1 \
	      || { tail -20 $(VIEWS_DIR)/$$level/sdc_$$mode.log; exit 1; }; \
	  done; \
	done
	for level in cfr_channel cfr_top; do \
	  for view in $$level.gds $$level.v $$level.lef $$level.spef $${level}_func.sdc $${level}_shift.sdc \
	    $${level}_slow.lib $${level}_typical.lib $${level}_fast.lib \
	    $${level}_slow_early.lib $${level}_typical_early.lib $${level}_fast_early.lib \
	    $${level}_shift_slow.lib $${level}_shift_typical.lib $${level}_shift_fast.lib \
	    $${level}_shift_slow_early.lib $${level}_shift_typical_early.lib $${level}_shift_fast_early.lib; do \
	    test -s $(VIEWS_DIR)/$$level/$$view || { echo "views: $$level/$$view missing"; exit 1; }; \
	  done; \
	done

# The views against flat timing, the pin plan and the layouts. The check reads
# GDS with KLayout's Python module, which the machine's PYTHON_EXE provides.
VIEWS_CHECK_DIR = $(CURDIR)/build/views_check
VIEWS_CHECK_THREADS ?= 4
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

.PHONY: views-check
views-check:
	$(KLAYOUT_PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --work $(VIEWS_CHECK_DIR) \
	  --threads $(VIEWS_CHECK_THREADS) --python-odb $(PYTHON)

# Sign-off from a clean checkout: both levels to GDS with their views, then
# the signoff command and the project's own checks side by side. The top's
# sign-off reads the partition's, so those two run in turn. Every step runs;
# the target fails at the end if any of them failed.
signoff: views-build
	$(MAKE) -k -j4 signoff-runs own-checks views-check link-skew

signoff-runs:
	status=0; \
	signoff run signoff/cfr_channel.toml --record || status=1; \
	signoff run signoff/cfr_top.toml --record || status=1; \
	exit $$status

# Documents written from the databases and the bench: the Gray pointer buses from
# flat timing of the whole block in every mode and corner (the top's flat timing
# of the own checks), and the link skew record of the aligning bench runs
.PHONY: gray-report link-skew
GRAY_BUILD ?= build/flat/top
GRAY_THREADS ?= 4
LINK_SKEW_BUILD ?= build/link_skew

gray-report:
	scripts/flat_timing.sh --level top --out $(GRAY_BUILD) --threads $(GRAY_THREADS) --jobs 2 \
	  --gray-rst doc/gray_buses.rst

link-skew:
	$(PYTHON) scripts/link_skew.py --build $(LINK_SKEW_BUILD) --output doc/link_skew.rst

own-checks:
	status=0; \
	$(PYTHON) scripts/reset_x_check.py || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(PYTHON) scripts/vt_share.py $(CHANNEL_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v || status=1; \
	scripts/flat_timing.sh --level channel --out build/flat/channel --threads 4 --jobs 4 || status=1; \
	tclsh scripts/clock_report.tcl -level channel -out build/flat/channel_clocks -threads 4 || status=1; \
	$(PYTHON) scripts/measure_outline.py --level channel || status=1; \
	$(MAKE) gray-report || status=1; \
	tclsh scripts/clock_report.tcl -level top -out build/flat/top_clocks -threads 4 || status=1; \
	$(PYTHON) scripts/measure_outline.py --level top || status=1; \
	exit $$status
