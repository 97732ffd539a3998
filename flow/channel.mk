# cfr_channel partition: ORFS flow targets

CHANNEL_WORK ?= build/chflow
CHANNEL_VARIANT ?= base
CHANNEL_RESULTS = $(CHANNEL_WORK)/results/asap7/cfr_channel/$(CHANNEL_VARIANT)
CHANNEL_LOGS = $(CHANNEL_WORK)/logs/asap7/cfr_channel/$(CHANNEL_VARIANT)

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command
# line. DFFHQx4 has no scan twin, so flops map to DFFHQN and take SDFH later.
CHANNEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS steps run one at a time; under a parallel make its by-product files race.
# OpenMP sizes its pool from the CPUs that it sees, and repair_timing's
# incremental global route gives other results with another pool, so the pool
# is set to the thread count.
CHANNEL_FLOW = OMP_NUM_THREADS=$(NUM_CORES) $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/cfr_channel/config.mk \
	WORK_HOME=$(CURDIR)/$(CHANNEL_WORK) FLOW_VARIANT=$(CHANNEL_VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(CHANNEL_DONT_USE)"

# Both modes' constraints on a placed database, then the floorplan targets
define channel_checks
	for mode in func shift; do \
	  $(CHANNEL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cfr_channel/check_placed.tcl \
	    RUN_LOG_NAME_STEM=check_$(basename $(1))_$$mode CHANNEL_CHECK_ODB=$(CURDIR)/$(CHANNEL_RESULTS)/$(1) \
	    CHANNEL_CHECK_SDC=$(CURDIR)/flow/constraints/cfr_channel.sdc SDC_MODE=$$mode || exit 1; \
	done
	$(PYTHON) scripts/check_floorplan.py --level channel --odb $(CHANNEL_RESULTS)/$(1) \
	  --config flow/cfr_channel/config.mk
endef

.PHONY: channel-synth channel-floorplan channel-gpl channel-place channel-cts channel-grt channel-route channel-final channel-early channel-clean

channel-synth:
	$(CHANNEL_FLOW) synth

channel-floorplan:
	$(CHANNEL_FLOW) floorplan

# Global placement only, then the constraint, supply and floorplan checks
channel-gpl:
	$(CHANNEL_FLOW) $(CURDIR)/$(CHANNEL_RESULTS)/3_3_place_gp.odb
	$(call channel_checks,3_3_place_gp.odb)

channel-place:
	$(CHANNEL_FLOW) place
	$(call channel_checks,3_place.odb)

channel-cts:
	$(CHANNEL_FLOW) cts

channel-grt:
	$(CHANNEL_FLOW) $(CURDIR)/$(CHANNEL_RESULTS)/5_1_grt.odb

channel-route:
	$(CHANNEL_FLOW) route

# Final database, netlist, SPEF and GDS
channel-final:
	$(CHANNEL_FLOW) finish

# The routed partition for the top's views; built only when it is missing, as in a
# clean checkout
$(CURDIR)/$(CHANNEL_RESULTS)/6_final.odb:
	$(MAKE) channel-final

channel-early:
	signoff run signoff/cfr_channel.toml --early $(CHANNEL_RESULTS)/3_3_place_gp.odb

channel-clean:
	rm -rf $(CHANNEL_RESULTS) $(CHANNEL_LOGS) \
		$(CHANNEL_WORK)/reports/asap7/cfr_channel/$(CHANNEL_VARIANT) \
		$(CHANNEL_WORK)/objects/asap7/cfr_channel/$(CHANNEL_VARIANT)

# Placed timing at SS (setup) and FF (hold), for the run records
.PHONY: channel-timing
channel-timing:
	$(CHANNEL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_3_place \
	  TIMING_ODB=$(CURDIR)/$(CHANNEL_RESULTS)/3_place.odb TIMING_SDC=$(CURDIR)/flow/constraints/cfr_channel.sdc SDC_MODE=func
