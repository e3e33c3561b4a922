# maps of the static drop of each level's sign-off run, written into doc/img and named after the run
IR_SIGNOFF ?= build/signoff
IR_RUN ?= $(shell git rev-parse --short HEAD)
IR_IMAGES ?= doc/img
IR_BUILD ?= build/ir_maps

# $(call ir_map,run folder,level,nets,images)
ir_map = $(PYTHON) scripts/ir_map.py $(1) --limits signoff/$(2).limits.toml --nets $(3) --run $(IR_RUN) --images $(4)

.PHONY: ir-maps ir-maps-bad
ir-maps:
	mkdir -p $(IR_BUILD)
	$(call ir_map,$(IR_SIGNOFF)/clie_part,clie_part,VDD_CLI VSS,$(IR_IMAGES)) > $(IR_BUILD)/clie_part.txt
	$(call ir_map,$(IR_SIGNOFF)/clie_top,clie_top,VDD VDD_CLI VSS,$(IR_IMAGES)) > $(IR_BUILD)/clie_top.txt
	cat $(IR_BUILD)/clie_part.txt $(IR_BUILD)/clie_top.txt | tee $(IR_BUILD)/summary.txt

# the maps must fail on a missing file, an unreadable line, a file without points, and a file cut short, whose
# worst point is no longer the report's
IR_BAD = $(IR_BUILD)/bad
ir-maps-bad:
	rm -rf $(IR_BAD)
	for case in missing unreadable empty cut; do \
	  mkdir -p $(IR_BAD)/$$case/ir && cp $(IR_SIGNOFF)/clie_part/report.json $(IR_BAD)/$$case/ || exit 1; \
	done
	sed '500s/,[^,]*$$//' $(IR_SIGNOFF)/clie_part/ir/VDD_CLI.voltage.csv > $(IR_BAD)/unreadable/ir/VDD_CLI.voltage.csv
	head -n 1 $(IR_SIGNOFF)/clie_part/ir/VDD_CLI.voltage.csv > $(IR_BAD)/empty/ir/VDD_CLI.voltage.csv
	head -n 1000 $(IR_SIGNOFF)/clie_part/ir/VDD_CLI.voltage.csv > $(IR_BAD)/cut/ir/VDD_CLI.voltage.csv
	for case in missing unreadable empty cut; do \
	  ! $(call ir_map,$(IR_BAD)/$$case,clie_part,VDD_CLI,$(IR_BAD)) > $(IR_BAD)/$$case.log 2>&1 || exit 1; \
	done
	grep -q 'VDD_CLI.voltage.csv: no such file' $(IR_BAD)/missing.log
	grep -q 'VDD_CLI.voltage.csv:500: cannot read' $(IR_BAD)/unreadable.log
	grep -q 'VDD_CLI.voltage.csv: no points' $(IR_BAD)/empty.log
	grep -q "differs from the report's" $(IR_BAD)/cut.log
	tail -q -n 1 $(IR_BAD)/missing.log $(IR_BAD)/unreadable.log $(IR_BAD)/empty.log $(IR_BAD)/cut.log
	! ls $(IR_BAD)/*.png 2> /dev/null
