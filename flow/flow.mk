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
PART_VIEWS = $(PART_DIR)/views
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
  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(2) PART_DIR=$(PART_VIEWS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(5) \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit $(3) > $(FLOW_BUILD)/$(1)/$(4).log 2>&1 \
  || { tail -n 30 $(FLOW_BUILD)/$(1)/$(4).log; exit 1; }

# placed view
# save_image needs the gui for its display controls, so the gui renders off screen. A script error leaves
# it waiting, hence the time limit.
# $(call image,level[,stage])
image = cd $(FLOW_BUILD)/$(1) && IMAGE_STAGE=$(or $(2),placed) DESIGN=$(1) LEVEL_DIR=$(FLOW_BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  PART_DIR=$(PART_VIEWS) QT_QPA_PLATFORM=offscreen timeout 300 $(OPENROAD) -no_init -no_splash -gui $(SCRIPTS)/image.tcl \
  > $(FLOW_BUILD)/$(1)/image_$(or $(2),placed).log 2>&1 || { cat $(FLOW_BUILD)/$(1)/image_$(or $(2),placed).log; exit 1; }

# $(call synthesize,level,sdc[,environment of the report])
define synthesize
mkdir -p $(FLOW_BUILD)/$(1)
$(call orfs,$(1),$(2)) clean_synth > /dev/null
$(call orfs,$(1),$(2)) $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $(FLOW_BUILD)/$(1)/synth.log 2>&1 \
  || { tail -n 30 $(FLOW_BUILD)/$(1)/synth.log; exit 1; }
cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(FLOW_BUILD)/$(1)/synth.v
cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/synth_stat.txt
$(call openroad,$(1),$(2),$(SCRIPTS)/synth_report.tcl,synth_report,$(3))
endef

# $(call check_floorplan,level[,chain report])
define check_floorplan
cd $(FLOW_BUILD)/$(1) && FLOORPLAN_DB=$(FLOW_BUILD)/$(1)/placed.odb FLOORPLAN_REPORT=$(FLOW_BUILD)/$(1)/floorplan.rpt \
  DESIGN=$(1) LEVEL_DIR=$(FLOW_BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PART_DIR=$(PART_VIEWS) \
  $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/report_floorplan.tcl > $(FLOW_BUILD)/$(1)/report_floorplan.log 2>&1 \
  || { tail -n 30 $(FLOW_BUILD)/$(1)/report_floorplan.log; exit 1; }
$(FLOW_PYTHON) $(CLIE_ROOT)/scripts/check_floorplan.py $(FLOW_BUILD)/$(1)/floorplan.rpt $(if $(2),--chains $(2))
endef

# $(call stage,level,output,inputs,target)
stage = $(STAGE) $(FLOW_BUILD)/$(1)/$(2) $(3) -- $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(4)

.PHONY: synth-part floorplan-part place-part early-views-part views-part check-floorplan-part
.PHONY: synth-top floorplan-top place-top check-floorplan-top
.PHONY: do-synth-part do-floorplan-part do-scan-part do-pdn-part do-place-part do-early-views-part do-views-part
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

# the placed partition with the chains of the stitch stage
check-chains-part: stitch-part
	@$(call check_floorplan,clie_part,$(PART_DIR)/chains.rpt)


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

# early views of the placed partition, for the top's synthesis report alone
early-views-part: place-part
	@$(call stage,clie_part,early/clie_part.lef,$(PART_DIR)/placed.odb.key $(SCRIPTS)/abstract.tcl,do-early-views-part)

do-early-views-part:
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/abstract.tcl,early_slow,VIEW_CORNER=slow VIEW_STAGE=placed)

# top
# Synthesis keeps the partition a black box. Its report links the netlist with the partition's early views.
synth-top: early-views-part
	@mkdir -p $(TOP_DIR)
	@$(call stage,clie_top,synth.v,$(PART_DIR)/early/clie_part.lef.key $(COMMON_SCRIPTS) $(FLOW_DIR)/clie_top/config.mk \
	  $(FLOW_DIR)/clie_top/settings.tcl $(TOP_SDC) $(TOP_RTL) $(SCRIPTS)/synth_report.tcl,do-synth-top)

# the rest of the top stands on the routed partition's views
floorplan-top: synth-top views-part
	@$(call stage,clie_top,floorplan.odb,$(TOP_DIR)/synth.v.key $(PART_VIEWS)/clie_part.lef.key \
	  $(SCRIPTS)/floorplan_top.tcl,do-floorplan-top)
	@$(call stage,clie_top,scan.odb,$(TOP_DIR)/floorplan.odb.key $(SCRIPTS)/scan.tcl,do-scan-top)
	@$(call stage,clie_top,pdn.odb,$(TOP_DIR)/scan.odb.key $(SCRIPTS)/pdn_top.tcl,do-pdn-top)

place-top: floorplan-top
	@$(call stage,clie_top,placed.odb,$(TOP_DIR)/pdn.odb.key $(SCRIPTS)/place.tcl $(SCRIPTS)/port_registers.tcl \
	  $(SCRIPTS)/image.tcl,do-place-top)
	@$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk check-floorplan-top

check-floorplan-top:
	@$(call check_floorplan,clie_top)

check-chains-top: stitch-top
	@$(call check_floorplan,clie_top,$(TOP_DIR)/chains.rpt)

do-synth-top:
	$(call synthesize,clie_top,$(TOP_SDC),PART_DIR=$(PART_DIR)/early)

do-floorplan-top:
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/floorplan_top.tcl,floorplan)

do-scan-top:
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/scan.tcl,scan)

do-pdn-top:
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/pdn_top.tcl,pdn)

do-place-top:
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/place.tcl,place)
	$(call image,clie_top)

# layout
# KLayout streams the final DEF with the cells' GDS. The kit's SRAMs have no layout, so only they may be empty,
# and the top takes the partition's own GDS.
KLAYOUT ?= klayout
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# $(call gds,level,macro lefs,macro gds)
define gds
cd $(FLOW_BUILD)/$(1) && $(LAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FLOW_BUILD)/$(1)/klayout.lyt \
  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(2) --reference-dir $(FLOW_BUILD)/$(1) \
  > $(FLOW_BUILD)/$(1)/gds.log 2>&1
cd $(FLOW_BUILD)/$(1) && GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(FLOW_BUILD)/$(1)/final.def \
  -rd in_files="$(CELL_GDS) $(3)" -rd seal_file="" -rd out_file=$(FLOW_BUILD)/$(1)/final.gds \
  -rd tech_file=$(FLOW_BUILD)/$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
  >> $(FLOW_BUILD)/$(1)/gds.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/$(1)/gds.log; exit 1; }
endef

.PHONY: check-chains-part check-chains-top
.PHONY: stitch-part cts-part grt-part route-part eco-part final-part gds-part
.PHONY: do-stitch-part do-cts-part do-grt-part do-route-part do-eco-part do-final-part do-gds-part

stitch-part: place-part
	@$(call stage,clie_part,stitched.odb,$(PART_DIR)/placed.odb.key $(SCRIPTS)/stitch.tcl,do-stitch-part)

cts-part: stitch-part
	@$(call stage,clie_part,cts.odb,$(PART_DIR)/stitched.odb.key $(SCRIPTS)/cts.tcl,do-cts-part)

grt-part: cts-part
	@$(call stage,clie_part,grouted.odb,$(PART_DIR)/cts.odb.key $(SCRIPTS)/grt.tcl,do-grt-part)

route-part: grt-part
	@$(call stage,clie_part,routed.odb,$(PART_DIR)/grouted.odb.key $(SCRIPTS)/drt.tcl,do-route-part)

eco-part: route-part
	@$(call stage,clie_part,eco.odb,$(PART_DIR)/routed.odb.key $(SCRIPTS)/eco.tcl,do-eco-part)

final-part: eco-part
	@$(call stage,clie_part,final.odb,$(PART_DIR)/eco.odb.key $(SCRIPTS)/finish.tcl $(SCRIPTS)/image.tcl,do-final-part)

gds-part: final-part
	@$(call stage,clie_part,final.gds,$(PART_DIR)/final.odb.key,do-gds-part)

do-stitch-part:
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/stitch.tcl,stitch)

do-cts-part:
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/cts.tcl,cts)

do-grt-part:
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/grt.tcl,grt)

do-route-part:
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/drt.tcl,route)

do-eco-part:
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/eco.tcl,eco)

do-final-part:
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/finish.tcl,final)
	$(call image,clie_part,final)

do-gds-part:
	$(call gds,clie_part,$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef,)

# timing views of the routed partition, one session for each corner, so that no view sees another corner's
# libraries
views-part: gds-part
	@$(call stage,clie_part,views/clie_part.lef,$(PART_DIR)/final.odb.key $(SCRIPTS)/abstract.tcl,do-views-part)

do-views-part:
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/abstract.tcl,views_slow,VIEW_CORNER=slow)
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/abstract.tcl,views_fast,VIEW_CORNER=fast)
	$(call openroad,clie_part,$(PART_SDC),$(SCRIPTS)/abstract.tcl,views_typical,VIEW_CORNER=typical)

.PHONY: stitch-top cts-top grt-top route-top eco-top final-top gds-top
.PHONY: do-stitch-top do-cts-top do-grt-top do-route-top do-eco-top do-final-top do-gds-top

stitch-top: place-top
	@$(call stage,clie_top,stitched.odb,$(TOP_DIR)/placed.odb.key $(SCRIPTS)/stitch.tcl,do-stitch-top)

cts-top: stitch-top
	@$(call stage,clie_top,cts.odb,$(TOP_DIR)/stitched.odb.key $(SCRIPTS)/cts.tcl $(SCRIPTS)/clock_trunk.tcl,do-cts-top)

grt-top: cts-top
	@$(call stage,clie_top,grouted.odb,$(TOP_DIR)/cts.odb.key $(SCRIPTS)/grt.tcl,do-grt-top)

route-top: grt-top
	@$(call stage,clie_top,routed.odb,$(TOP_DIR)/grouted.odb.key $(SCRIPTS)/drt.tcl,do-route-top)

eco-top: route-top
	@$(call stage,clie_top,eco.odb,$(TOP_DIR)/routed.odb.key $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl \
	  $(SCRIPTS)/extract.tcl,do-eco-top)

final-top: eco-top
	@$(call stage,clie_top,final.odb,$(TOP_DIR)/eco.odb.key $(SCRIPTS)/finish.tcl $(SCRIPTS)/image.tcl,do-final-top)

gds-top: final-top gds-part
	@$(call stage,clie_top,final.gds,$(TOP_DIR)/final.odb.key $(PART_DIR)/final.gds.key,do-gds-top)

do-stitch-top:
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/stitch.tcl,stitch)

do-cts-top:
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/cts.tcl,cts)

do-grt-top:
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/grt.tcl,grt)

do-route-top:
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/drt.tcl,route)

do-eco-top:
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/extract.tcl,eco_extract,EXTRACT_STAGE=routed EXTRACT_SPEF=eco_before)
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/eco.tcl,eco)

do-final-top:
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/finish.tcl,final)
	$(call image,clie_top,final)

do-gds-top:
	$(call gds,clie_top,$(PART_VIEWS)/clie_part.lef,$(PART_DIR)/final.gds)
