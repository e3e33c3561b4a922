VIEWS_DIR ?= $(abspath $(FLOW_BUILD)/../views)
UPF ?= $(CLIE_ROOT)/constraints/clie.upf
TOP_VIEWS = $(TOP_DIR)/views
VIEW_CORNERS = slow typical fast
VIEWS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/views.mk

.PHONY: views views-top do-views-top do-handoff do-handoff-part do-handoff-top handoff-upf handoff-sdc-bad

views: handoff-upf gds-top views-part views-top
	@$(VIEWS_MAKE) do-handoff

# the top's own timing views and abstract, one session for each corner as for the partition
views-top: final-top
	@$(STAGE) $(TOP_VIEWS)/clie_top.lef $(TOP_DIR)/final.odb.key $(SCRIPTS)/abstract.tcl -- $(VIEWS_MAKE) do-views-top

do-views-top:
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/abstract.tcl,views_slow,VIEW_CORNER=slow)
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/abstract.tcl,views_fast,VIEW_CORNER=fast)
	$(call openroad,clie_top,$(TOP_SDC),$(SCRIPTS)/abstract.tcl,views_typical,VIEW_CORNER=typical)

# The SDC of each mode is written from the source constraints on the final database, then read back in a session
# of its own, which must give the same slacks at every corner.
# $(call handoff_sdc,level,sdc,mode)
define handoff_sdc
$(call openroad,$(1),$(2),$(SCRIPTS)/handoff_sdc.tcl,handoff_sdc_$(3),HANDOFF_MODE=$(3) \
  HANDOFF_SDC=$(VIEWS_DIR)/$(1)/$(1)_$(3).sdc)
$(call openroad,$(1),$(2),$(SCRIPTS)/handoff_sdc.tcl,handoff_sdc_check_$(3),HANDOFF_MODE=$(3) \
  HANDOFF_SDC=$(VIEWS_DIR)/$(1)/$(1)_$(3).sdc HANDOFF_CHECK=1)
endef

# The kit's extraction rules hold one corner, so a single SPEF serves every corner.
# $(call handoff,level,sdc,folder of the timing views)
define handoff
rm -rf $(VIEWS_DIR)/$(1)
mkdir -p $(VIEWS_DIR)/$(1)
cp $(FLOW_BUILD)/$(1)/final.gds $(VIEWS_DIR)/$(1)/$(1).gds
cp $(3)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(3)/$(1)_$(corner).lib) $(VIEWS_DIR)/$(1)/
cp $(FLOW_BUILD)/$(1)/final.spef $(VIEWS_DIR)/$(1)/$(1).spef
$(call openroad,$(1),$(2),$(SCRIPTS)/handoff_netlist.tcl,handoff_netlist,HANDOFF_DIR=$(VIEWS_DIR)/$(1))
$(call handoff_sdc,$(1),$(2),func)
$(call handoff_sdc,$(1),$(2),shift)
cp $(UPF) $(VIEWS_DIR)/$(1)/
endef

do-handoff: do-handoff-part do-handoff-top

do-handoff-part: handoff-upf
	$(call handoff,clie_part,$(PART_SDC),$(PART_VIEWS))

do-handoff-top: handoff-upf
	$(call handoff,clie_top,$(TOP_SDC),$(TOP_VIEWS))

handoff-upf:
	@test -f $(UPF) || { echo "views: no UPF at $(UPF)"; exit 1; }

# the read-back must reject a written SDC whose port budgets lost their reference pins
handoff-sdc-bad:
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS_DIR)/clie_part/clie_part_func.sdc > $(PART_DIR)/handoff_bad.sdc
	cd $(PART_DIR) && ! DESIGN=clie_part LEVEL_DIR=$(PART_DIR) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PART_DIR=$(PART_VIEWS) HANDOFF_MODE=func HANDOFF_SDC=$(PART_DIR)/handoff_bad.sdc HANDOFF_CHECK=1 \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit $(SCRIPTS)/handoff_sdc.tcl > $(PART_DIR)/handoff_bad.log 2>&1
	grep -q 'FLW-0132' $(PART_DIR)/handoff_bad.log
