FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CLIE_ROOT := $(abspath $(FLOW_DIR)/..)

FLOW_BUILD ?= $(CLIE_ROOT)/build/flow
NUM_CORES ?= 6
OPENROAD ?= openroad
FLOW_PYTHON ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
STAGE = $(FLOW_DIR)/scripts/stage.sh

# The platform sets its own list unless make is given one, so the whole list is passed down. DFFHQx4 has
# no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

PART_DIR = $(FLOW_BUILD)/clie_part
TOP_DIR = $(FLOW_BUILD)/clie_top
PART_SDC ?= $(CLIE_ROOT)/constraints/clie_part.sdc
TOP_SDC ?= $(CLIE_ROOT)/constraints/clie_top.sdc

PART_RTL = $(or $(VERILOG_FILES),$(sort $(wildcard $(CLIE_ROOT)/rtl/part/*.v $(CLIE_ROOT)/rtl/part/*.vh)) \
  $(sort $(wildcard $(CLIE_ROOT)/rtl/common/*.v)))
TOP_RTL = $(sort $(wildcard $(CLIE_ROOT)/rtl/top/*.v)) $(PART_RTL)

SCRIPTS = $(FLOW_DIR)/scripts
COMMON_SCRIPTS = $(FLOW_DIR)/flow.mk $(SCRIPTS)/stage.sh $(SCRIPTS)/load.tcl

# $(call orfs,level,sdc)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1)/orfs SDC_FILE=$(2) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# $(call openroad,level,sdc,script,log[,environment])
openroad = cd $(FLOW_BUILD)/$(1) && DESIGN=$(1) LEVEL_DIR=$(FLOW_BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) \
  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(2) PART_DIR=$(PART_DIR) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(5) \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit $(3) > $(FLOW_BUILD)/$(1)/$(4).log 2>&1 \
  || { tail -n 30 $(FLOW_BUILD)/$(1)/$(4).log; exit 1; }

# placed view
# save_image needs the gui for its display controls, so the gui renders off screen. A script error leaves
# it waiting, hence the time limit.
# $(call image,level)
image = cd $(FLOW_BUILD)/$(1) && DESIGN=$(1) LEVEL_DIR=$(FLOW_BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  PART_DIR=$(PART_DIR) QT_QPA_PLATFORM=offscreen timeout 300 $(OPENROAD) -no_init -no_splash -gui $(SCRIPTS)/image.tcl \
  > $(FLOW_BUILD)/$(1)/image.log 2>&1 || { cat $(FLOW_BUILD)/$(1)/image.log; exit 1; }

# $(call synthesize,level,sdc)
define synthesize
mkdir -p $(FLOW_BUILD)/$(1)
$(call orfs,$(1),$(2)) clean_synth > /dev/null
$(call orfs,$(1),$(2)) $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $(FLOW_BUILD)/$(1)/synth.log 2>&1 \
  || { tail -n 30 $(FLOW_BUILD)/$(1)/synth.log; exit 1; }
cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(FLOW_BUILD)/$(1)/synth.v
cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/synth_stat.txt
$(call openroad,$(1),$(2),$(SCRIPTS)/synth_report.tcl,synth_report)
endef

# $(call check_floorplan,level)
define check_floorplan
cd $(FLOW_BUILD)/$(1) && FLOORPLAN_DB=$(FLOW_BUILD)/$(1)/placed.odb FLOORPLAN_REPORT=$(FLOW_BUILD)/$(1)/floorplan.rpt \
  DESIGN=$(1) LEVEL_DIR=$(FLOW_BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PART_DIR=$(PART_DIR) \
  $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/report_floorplan.tcl > $(FLOW_BUILD)/$(1)/report_floorplan.log 2>&1 \
  || { tail -n 30 $(FLOW_BUILD)/$(1)/report_floorplan.log; exit 1; }
$(FLOW_PYTHON) $(CLIE_ROOT)/scripts/check_floorplan.py $(FLOW_BUILD)/$(1)/floorplan.rpt
endef

# $(call stage,level,output,inputs,target)
stage = $(STAGE) $(FLOW_BUILD)/$(1)/$(2) $(3) -- $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(4)

.PHONY: synth-part floorplan-part place-part abstract-part check-floorplan-part
.PHONY: synth-top floorplan-top place-top check-floorplan-top
.PHONY: do-synth-part do-floorplan-part do-scan-part do-pdn-part do-place-part do-abstract-part
.PHONY: do-synth-top do-floorplan-top do-scan-top do-pdn-top do-place-top

# partition
synth-part:
	@mkdir -p $(PART_DIR)
	@$(call stage,clie_part,synth.v,$(COMMON_SCRIPTS) $(FLOW_DIR)/clie_part/config.mk $(FLOW_DIR)/clie_part/settings.tcl \
	  $(PART_SDC) $(PART_RTL) $(SCRIPTS)/synth_report.tcl,do-synth-part)

floorplan-part: synth-part
	@$(call stage,clie_part,floorplan.odb,$(PART_DIR)/synth.v.key $(SCRIPTS)/floorplan_part.tcl,do-floorplan-part)
	@$(call stage,clie_part,scan.odb,$(PART_DIR)/floorplan.odb.key $(SCRIPTS)/scan.tcl,do-scan-part)
	@$(call stage,clie_part,pdn.odb,$(PART_DIR)/scan.odb.key $(SCRIPTS)/pdn_part.tcl,do-pdn-part)

place-part: floorplan-part
	@$(call stage,clie_part,placed.odb,$(PART_DIR)/pdn.odb.key $(SCRIPTS)/place.tcl $(SCRIPTS)/image.tcl,do-place-part)
	@$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk check-floorplan-part

check-floorplan-part:
	@$(call check_floorplan,clie_part)

abstract-part: place-part
	@$(call stage,clie_part,clie_part.lef,$(PART_DIR)/placed.odb.key $(SCRIPTS)/abstract.tcl,do-abstract-part)

do-synth-part:
	$(call synthesize,clie_part,$(PART_SDC))

do-floorplan-part:
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/floorplan_part.tcl,floorplan)

do-scan-part:
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/scan.tcl,scan)

do-pdn-part:
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/pdn_part.tcl,pdn)

do-place-part:
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/place.tcl,place)
	$(call image,clie_part)

# one session for each corner, so that neither view sees the other corner's libraries
do-abstract-part:
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/abstract.tcl,abstract_slow,VIEW_CORNER=slow)
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/abstract.tcl,abstract_fast,VIEW_CORNER=fast)
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/abstract.tcl,abstract_typical,VIEW_CORNER=typical)

# top, on the placed partition's views
synth-top: abstract-part
	@mkdir -p $(TOP_DIR)
	@$(call stage,clie_top,synth.v,$(PART_DIR)/clie_part.lef.key $(COMMON_SCRIPTS) $(FLOW_DIR)/clie_top/config.mk \
	  $(FLOW_DIR)/clie_top/settings.tcl $(TOP_SDC) $(TOP_RTL) $(SCRIPTS)/synth_report.tcl,do-synth-top)

floorplan-top: synth-top
	@$(call stage,clie_top,floorplan.odb,$(TOP_DIR)/synth.v.key $(SCRIPTS)/floorplan_top.tcl,do-floorplan-top)
	@$(call stage,clie_top,scan.odb,$(TOP_DIR)/floorplan.odb.key $(SCRIPTS)/scan.tcl,do-scan-top)
	@$(call stage,clie_top,pdn.odb,$(TOP_DIR)/scan.odb.key $(SCRIPTS)/pdn_top.tcl,do-pdn-top)

place-top: floorplan-top
	@$(call stage,clie_top,placed.odb,$(TOP_DIR)/pdn.odb.key $(SCRIPTS)/place.tcl $(SCRIPTS)/image.tcl,do-place-top)
	@$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk check-floorplan-top

check-floorplan-top:
	@$(call check_floorplan,clie_top)

do-synth-top:
	$(call synthesize,clie_top,$(TOP_SDC))

do-floorplan-top:
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/floorplan_top.tcl,floorplan)

do-scan-top:
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/scan.tcl,scan)

do-pdn-top:
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/pdn_top.tcl,pdn)

do-place-top:
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/place.tcl,place)
	$(call image,clie_top)
