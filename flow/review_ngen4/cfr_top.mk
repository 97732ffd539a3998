# cfr_top from the review build's RTL copy (REVIEW_RTL) on its partition views (CHANNEL_VIEWS)

ifeq ($(REVIEW_RTL),)
$(error REVIEW_RTL must name the folder of the RTL copy)
endif
ifeq ($(CHANNEL_VIEWS),)
$(error CHANNEL_VIEWS must name the folder of the partition views)
endif

include $(dir $(lastword $(MAKEFILE_LIST)))../cfr_top/config.mk

export VERILOG_FILES := $(patsubst $(PROJECT_ROOT)/rtl/%,$(REVIEW_RTL)/%,$(VERILOG_FILES))
ifneq ($(filter-out $(REVIEW_RTL)/%,$(VERILOG_FILES)),)
$(error VERILOG_FILES outside $(REVIEW_RTL): $(filter-out $(REVIEW_RTL)/%,$(VERILOG_FILES)))
endif
