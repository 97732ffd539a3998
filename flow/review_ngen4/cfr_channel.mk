# cfr_channel from the review build's RTL copy (REVIEW_RTL)

include $(dir $(lastword $(MAKEFILE_LIST)))../cfr_channel/config.mk

ifeq ($(REVIEW_RTL),)
$(error REVIEW_RTL must name the folder of the RTL copy)
endif
export VERILOG_FILES := $(patsubst $(PROJECT_ROOT)/rtl/%,$(REVIEW_RTL)/%,$(VERILOG_FILES))
ifneq ($(filter-out $(REVIEW_RTL)/%,$(VERILOG_FILES)),)
$(error VERILOG_FILES outside $(REVIEW_RTL): $(filter-out $(REVIEW_RTL)/%,$(VERILOG_FILES)))
endif
