# Top global route at NGEN 4: routing past the PLL keep-out into ch3's SRAM channel
#
# The partition is built only to its floorplan, because the top needs no more than
# its pins and outline from it. Everything lands in build/review_ngen4/ngen4, or ngen2
# for the reference.

# REVIEW_NGEN=2 builds the reference the same way
REVIEW_NGEN ?= 4
REVIEW_WORK = $(CURDIR)/build/review_ngen4/ngen$(REVIEW_NGEN)
REVIEW_THREADS = 4
REVIEW_RTL = $(REVIEW_WORK)/rtl
REVIEW_VIEWS = $(REVIEW_WORK)/channel_views
REVIEW_CHANNEL_RESULTS = $(REVIEW_WORK)/results/asap7/cfr_channel/base
REVIEW_TOP_RESULTS = $(REVIEW_WORK)/results/asap7/cfr_top/base

REVIEW_CHANNEL_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/review_ngen4/cfr_channel.mk WORK_HOME=$(REVIEW_WORK) \
	NUM_CORES=$(REVIEW_THREADS) DONT_USE_CELLS="$(CHANNEL_DONT_USE)" REVIEW_RTL=$(REVIEW_RTL)
# Timing-driven global placement stops at NGEN 4 with RSZ-2008 ("wire step options
# empty") while it rebuffers scan_en, which has 1,317 loads there, so the top is placed
# for wire length and routability only. The top stops at placement, because the
# partition's clock pin has no tree yet and would make the top's tree 1.5 ns deep; the
# clock nets are routed as plain nets.
REVIEW_TOP_FLOW = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/review_ngen4/cfr_top.mk WORK_HOME=$(REVIEW_WORK) \
	NUM_CORES=$(REVIEW_THREADS) DONT_USE_CELLS="$(CHANNEL_DONT_USE)" REVIEW_RTL=$(REVIEW_RTL) \
	CHANNEL_VIEWS=$(REVIEW_VIEWS) GPL_TIMING_DRIVEN=0

.PHONY: review-ngen4 review-ngen4-rtl review-ngen4-channel review-ngen4-views review-ngen4-top \
	review-ngen4-clean review-ngen4-force

review-ngen4: $(REVIEW_WORK)/reports/asap7/cfr_top/base/congestion_wires.txt

review-ngen4-rtl: $(REVIEW_RTL)/cfr_top.v
review-ngen4-channel: $(REVIEW_CHANNEL_RESULTS)/2_floorplan.odb
review-ngen4-views: $(REVIEW_VIEWS)/cfr_channel.lef
review-ngen4-top: $(REVIEW_TOP_RESULTS)/3_place.odb

$(REVIEW_RTL)/cfr_top.v: $(wildcard rtl/*.v) flow/review_ngen4/ngen_rtl.sh
	flow/review_ngen4/ngen_rtl.sh $(REVIEW_NGEN) $(REVIEW_RTL)

# The flow decides for itself what is out of date, so it is always asked
$(REVIEW_CHANNEL_RESULTS)/2_floorplan.odb: $(REVIEW_RTL)/cfr_top.v review-ngen4-force
	$(REVIEW_CHANNEL_FLOW) floorplan

# Slow and fast views, the two corners the top reads. The cells are not placed yet, so
# the arcs carry no wire delay.
REVIEW_VIEW_FILES = $(REVIEW_VIEWS)/cfr_channel.lef $(REVIEW_VIEWS)/cfr_channel_slow.lib \
	$(REVIEW_VIEWS)/cfr_channel_fast.lib

$(REVIEW_VIEW_FILES) &: $(REVIEW_CHANNEL_RESULTS)/2_floorplan.odb flow/views.tcl
	mkdir -p $(REVIEW_VIEWS)
	cp $(REVIEW_CHANNEL_RESULTS)/2_floorplan.odb $(REVIEW_VIEWS)/cfr_channel_source.odb
	for corner in slow fast; do \
	  VIEW_NAME=cfr_channel VIEW_ODB=$(REVIEW_VIEWS)/cfr_channel_source.odb \
	  VIEW_SDC=$(CURDIR)/flow/constraints/cfr_channel.sdc VIEW_STAGE=placed VIEW_OUT=$(REVIEW_VIEWS) \
	  VIEW_CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -threads $(REVIEW_THREADS) -exit $(CURDIR)/flow/views.tcl \
	    > $(REVIEW_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(REVIEW_VIEWS)/views_$$corner.log; exit 1; }; \
	done

$(REVIEW_TOP_RESULTS)/3_place.odb: $(REVIEW_VIEW_FILES) review-ngen4-force
	$(REVIEW_TOP_FLOW) place

# Global route as the flow's first pass runs it, without the repair that follows, then
# the congestion by region, a picture and the wires across the cuts beside the keep-out
$(REVIEW_WORK)/reports/asap7/cfr_top/base/congestion_wires.txt: $(REVIEW_TOP_RESULTS)/3_place.odb \
		flow/review_ngen4/congestion.tcl flow/review_ngen4/congestion_image.py \
		flow/review_ngen4/congestion_wires.py
	$(REVIEW_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/review_ngen4/congestion.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt_congestion REVIEW_STAGE=3_place
	$(PYTHON) flow/review_ngen4/congestion_image.py $(REVIEW_WORK)/reports/asap7/cfr_top/base
	$(PYTHON) flow/review_ngen4/congestion_wires.py $(REVIEW_WORK)/reports/asap7/cfr_top/base

review-ngen4-force:

review-ngen4-clean:
	rm -rf $(REVIEW_WORK)
