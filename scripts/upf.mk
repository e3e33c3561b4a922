# power intent against the routed top, and its failure on a partition left out of the switched domain and on a
# switched domain given the always-on rail
UPF ?= constraints/clie.upf
UPF_DB ?= build/flow/clie_top/final.odb
UPF_BUILD ?= build/upf

# $(call check_upf,file,name)
check_upf = UPF_FILE=$(abspath $(1)) UPF_DB=$(abspath $(UPF_DB)) UPF_REPORT=$(abspath $(UPF_BUILD)/$(2).rpt) \
  CLAMP_REPORT=$(abspath $(UPF_BUILD)/clamp_trace.rpt) openroad -no_init -no_splash -threads 1 -exit \
  $(abspath scripts/check_upf.tcl) > $(UPF_BUILD)/$(2).log 2>&1

.PHONY: upf-check upf-check-bad
upf-check:
	mkdir -p $(UPF_BUILD)
	CLAMP_DB=$(abspath $(UPF_DB)) CLAMP_REPORT=$(abspath $(UPF_BUILD)/clamp_trace.rpt) openroad -no_init -no_splash \
	  -threads 1 -exit $(abspath scripts/clamp_trace.tcl) > $(UPF_BUILD)/clamp_trace.log 2>&1 \
	  || { tail -n 20 $(UPF_BUILD)/clamp_trace.log; exit 1; }
	$(call check_upf,$(UPF),upf_check) || { tail -n 20 $(UPF_BUILD)/upf_check.rpt $(UPF_BUILD)/upf_check.log; exit 1; }
	cat $(UPF_BUILD)/upf_check.rpt

upf-check-bad: upf-check
	sed '/^create_power_domain PD_CLI/s/ u_part5//' $(UPF) > $(UPF_BUILD)/part_left_out.upf
	! $(call check_upf,$(UPF_BUILD)/part_left_out.upf,part_left_out)
	grep -q '^FAIL  domain: u_part5 is not in the switched domain PD_CLI' $(UPF_BUILD)/part_left_out.rpt
	sed '/^set_domain_supply_net PD_CLI/s/VDD_CLI/VDD/' $(UPF) > $(UPF_BUILD)/wrong_supply.upf
	! $(call check_upf,$(UPF_BUILD)/wrong_supply.upf,wrong_supply)
	grep -q '^FAIL  supply: 8 power pins of PD_CLI are not on {VDD}' $(UPF_BUILD)/wrong_supply.rpt
	grep '^FAIL' $(UPF_BUILD)/part_left_out.rpt $(UPF_BUILD)/wrong_supply.rpt
