# cfr_top: synthesis and placement on the partitions' abstract

TOP_WORK = $(CURDIR)/build/topflow
TOP_RESULTS = $(TOP_WORK)/results/asap7/cfr_top/base
TOP_THREADS = 8
TOP_FLOW = OMP_NUM_THREADS=$(TOP_THREADS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/cfr_top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) CHANNEL_VIEWS=$(CHANNEL_VIEWS) \
	DONT_USE_CELLS="$(CHANNEL_DONT_USE)"

# The abstract comes from the placed partition, so the top can be placed before the
# partition is routed. The views are written from a copy, which a rerun of the partition's
# flow cannot pull away halfway through.
CHANNEL_ODB ?= $(CURDIR)/build/chflow/results/asap7/cfr_channel/base/6_final.odb
CHANNEL_VIEW_STAGE ?= routed
CHANNEL_VIEWS = $(TOP_WORK)/channel_views
CHANNEL_VIEW_FILES = $(CHANNEL_VIEWS)/cfr_channel.lef \
	$(foreach corner,slow typical fast,$(CHANNEL_VIEWS)/cfr_channel_$(corner).lib $(CHANNEL_VIEWS)/cfr_channel_$(corner)_early.lib)

.PHONY: top-abstract top-synth top-place top-early top-check top-feeds

top-abstract: $(CHANNEL_VIEW_FILES)

# One session a corner (flow/views.tcl)
define write_views
	for corner in slow typical fast; do \
	  VIEW_NAME=$(1) VIEW_ODB=$(2) VIEW_SDC=$(3) VIEW_STAGE=$(4) VIEW_OUT=$(5) VIEW_MACRO_LIBS="$(6)" \
	  VIEW_CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(CURDIR)/flow/views.tcl \
	    > $(5)/views_$$corner.log 2>&1 || { tail -20 $(5)/views_$$corner.log; exit 1; }; \
	done
endef

# The top reads the late models at SS and the early ones at FF, each with the
# partition's derates in its arcs. A placed partition has no extraction to
# measure them on, so its early models are the nominal ones.
$(CHANNEL_VIEW_FILES) &: $(CHANNEL_ODB) flow/views.tcl flow/abstract.tcl flow/model_timing.tcl scripts/derate_model.py flow/constraints/cfr_channel.sdc
	mkdir -p $(CHANNEL_VIEWS)
	cp $(CHANNEL_ODB) $(CHANNEL_VIEWS)/cfr_channel_source.odb
	$(call write_views,cfr_channel,$(CHANNEL_VIEWS)/cfr_channel_source.odb,$(CURDIR)/flow/constraints/cfr_channel.sdc,$(CHANNEL_VIEW_STAGE),$(CHANNEL_VIEWS),)
ifeq ($(CHANNEL_VIEW_STAGE),routed)
	$(call derate_views,cfr_channel,$(CHANNEL_VIEWS)/cfr_channel_source.odb,$(CURDIR)/flow/constraints/cfr_channel.sdc,,,,$(CHANNEL_VIEWS))
else
	for corner in slow typical fast; do \
	  cp $(CHANNEL_VIEWS)/cfr_channel_$$corner.lib $(CHANNEL_VIEWS)/cfr_channel_$${corner}_early.lib; \
	done
endif

top-synth: top-abstract
	$(TOP_FLOW) synth

top-place: top-synth
	$(TOP_FLOW) place

.PHONY: top-cts top-grt top-route top-final
top-cts: top-place
	$(TOP_FLOW) cts

top-grt: top-cts
	$(TOP_FLOW) $(TOP_RESULTS)/5_1_grt.odb

top-route: top-cts
	$(TOP_FLOW) route

# A last setup repair by Vt swap on the filled database; when it changes a cell,
# the final report and the GDS are written again
TOP_LOGS = $(TOP_WORK)/logs/asap7/cfr_top/base
top-final: top-route
	$(TOP_FLOW) finish
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cfr_top/setup_swap.tcl RUN_LOG_NAME_STEM=6_2_setup_swap
	grep -q "setup_swap.tcl: done" $(TOP_LOGS)/6_2_setup_swap.log
	$(TOP_FLOW) finish

top-early: top-place
	signoff run signoff/cfr_top.toml --early $(TOP_RESULTS)/3_place.odb

top-check: top-place
	$(PYTHON) scripts/check_top_floorplan.py --odb $(TOP_RESULTS)/3_place.odb --config flow/cfr_top/config.mk

# Feed points move with the outline. This fails when signoff/cfr_top_feeds.toml no longer
# matches the placed top; copy the new file over it then.
top-feeds: top-place
	FEED_ODB=$(TOP_RESULTS)/3_place.odb FEED_OUT=$(TOP_WORK)/cfr_top_feeds.toml \
	  openroad -no_init -no_splash -exit flow/cfr_top/feed_points.tcl
	diff -q $(TOP_WORK)/cfr_top_feeds.toml signoff/cfr_top_feeds.toml

# CI stops the top at its floorplan: macros, keep-out, pins and grid are all in place there
.PHONY: top-floorplan top-floorplan-check top-floorplan-early

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-floorplan-check: top-floorplan
	$(PYTHON) scripts/check_top_floorplan.py --odb $(TOP_RESULTS)/2_floorplan.odb --config flow/cfr_top/config.mk

top-floorplan-early: top-floorplan
	signoff run signoff/cfr_top.toml --early $(TOP_RESULTS)/2_floorplan.odb

# Placed timing at SS (setup) and FF (hold), for the run records
.PHONY: top-timing
top-timing:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_3_place \
	  TIMING_ODB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=$(CURDIR)/flow/constraints/cfr_top.sdc SDC_MODE=func
