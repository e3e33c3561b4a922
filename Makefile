SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8

LEVELS := clie_part clie_top

.PHONY: test cases cases-check model-test function early check-floorplan signoff clean check-chains-part-bad check-floorplan-part-bad

# continuous integration: the README's test command
test:
	$(PYTHON) scripts/run_checks.py

cases:
	$(PYTHON) model/gen_cases.py tests/cases

cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py build/cases
	diff -r -q tests/cases build/cases

model-test:
	$(PYTHON) model/test_model.py

# signoff's function group, without layout
function:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/$$level.function || exit 1; \
	done

# the top-level testbench on RTL, built apart from sign-off for its bad cases
BENCH_DIR := build/bench
BENCH_SOURCES := $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/clie_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH := $(BENCH_DIR)/obj/clie_tb
BENCH_JOBS ?= 4
BENCH_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/icg_asap7.v

# a second top that copies the top's broadcast and the partitions' sample pins into the bench, for the tests that
# follow beats held across an isolation; sign-off builds the bench without it
BENCH_PROBE := tb/clie_probe.sv

.PHONY: bench bench-bad

# built at -O0, because the bench's largest generated C++ file took 30 minutes to compile at -O1
VERILATE_BENCH = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MULTITOP -o clie_tb -j $(BENCH_JOBS) --output-groups $(BENCH_JOBS) --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_PROBE)

$(BENCH): $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_PROBE) designs/clie_top.json rtl/part/clie_lanes.vh
	mkdir -p $(BENCH_DIR)
	$(VERILATE_BENCH) -Irtl/part --Mdir $(BENCH_DIR)/obj > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH)

# the same bench at three lanes: a lanes header generated into the build comes first on the include path
BENCH3_DIR := build/bench3
BENCH3 := $(BENCH3_DIR)/obj/clie_tb

$(BENCH3_DIR)/include/clie_lanes.vh: rtl/part/clie_lanes.vh
	mkdir -p $(dir $@)
	sed 's/^localparam LANES = [0-9]*;$$/localparam LANES = 3;/' $< > $@.tmp
	grep -qx 'localparam LANES = 3;' $@.tmp
	mv $@.tmp $@

$(BENCH3): $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_PROBE) designs/clie_top.json $(BENCH3_DIR)/include/clie_lanes.vh
	$(VERILATE_BENCH) -I$(BENCH3_DIR)/include -Irtl/part --Mdir $(BENCH3_DIR)/obj > $(BENCH3_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH3_DIR)/build.log; exit 1; }

# rst_core_n across IRC bursts, beats waiting in the skid buffer across isolations and writes, credits returned
# behind a closed clamp, beats held across isolations, and the tables of other carriers behind a beat that holds
# the bus while both held entries are taken or at a slot boundary of four groups; each test runs even when one
# before it fails, and must end with BENCH PASS at the lane count given
LANE_TESTS := core_reset_bursts guard_skid iso_credits iso_lost_credits iso_held_long iso_held_pair iso_held_third \
  iso_held_reset held_entries_taken boundary_hold boundary_rate

define run_lane_tests
failed=0; \
for test in $(LANE_TESTS); do \
  log=$(2)/$$test.log; \
  if timeout 300 $(1) +test=$$test +lanes=$(3) +period_ns=0.8138 > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
    echo "PASS  $$test at $(3) lanes: $$(grep -B 2 -m 1 '^BENCH PASS' $$log | head -n 1)"; \
  else \
    echo "FAIL  $$test at $(3) lanes: $$(grep -m 1 '^BENCH FAIL' $$log || echo no BENCH FAIL line, see $$log)"; failed=1; \
  fi; \
done; \
test $$failed = 0
endef

.PHONY: bench-lanes1 bench-lanes3
bench-lanes1: $(BENCH)
	@$(call run_lane_tests,$(BENCH),$(BENCH_DIR),1)

bench-lanes3: $(BENCH3)
	@$(call run_lane_tests,$(BENCH3),$(BENCH3_DIR),3)

# each bad case must fail the bench with its own check's message: case, run plusargs, message (~ for a space)
BENCH_BAD := \
  no_table:+test=workload:completes~a~slot~for~which~case~workload~has~no~table \
  align_count:+test=core_reset~+seed=1~+sweep_step=40:3~of~2~CARRIER_ALIGN~writes~made \
  first_slot:+test=core_reset~+seed=1~+sweep_step=40:carrier~0~is~not~in~its~first~slot \
  peak_window:+test=workload:peak~window~.*~refreshes~only~at \
  bus_wait:+test=iso_release:the~guard~bus~waits~.*~edges,~more~than~100 \
  restore_wait:+test=r3_partition:gb_ready~falls~while~every~carrier~still~holds~a~credit \
  core_idle:+test=core_reset_bursts:port~[0-3]~is~not~idle~0~edges~after~rst_core_n \
  table_latency:+test=iso_credits:beyond~the~table~latency~of~136,

bench-bad: $(BENCH)
	@for entry in $(BENCH_BAD); do \
	  bad=$${entry%%:*}; rest=$${entry#*:}; args=$${rest%%:*}; message=$${rest#*:}; \
	  log=$(BENCH_DIR)/bad_$$bad.log; \
	  if timeout 300 $(BENCH) $${args//\~/ } +bad=$$bad +period_ns=0.8138 > $$log 2>&1; then \
	    echo "FAIL  $$bad: the bench passed"; exit 1; fi; \
	  first=$$(grep -m1 '^BENCH FAIL' $$log); \
	  if ! echo "$$first" | grep -q -- "$${message//\~/ }"; then \
	    echo "FAIL  $$bad: $${first:-no BENCH FAIL line}"; exit 1; fi; \
	  echo "PASS  $$bad: $$first"; \
	done

# isolations alone that end just before a slot boundary, then a sweep of their lengths and of the beats left
.PHONY: bench-iso-release
bench-iso-release: $(BENCH)
	timeout 300 $(BENCH) +test=iso_release +period_ns=0.8138 > $(BENCH_DIR)/iso_release.log 2>&1 \
	  || { grep -m1 '^BENCH FAIL' $(BENCH_DIR)/iso_release.log; exit 1; }
	tail -n 1 $(BENCH_DIR)/iso_release.log

include flow/flow.mk
include flow/views.mk
include tests/gate/gate.mk
include scripts/upf.mk
include scripts/ir_maps.mk

# the chain check must reject a chain report that leaves a flop out
check-chains-part-bad:
	sed '2d' build/flow/clie_part/chains.rpt > build/flow/clie_part/chains_bad.rpt
	! $(PYTHON) scripts/check_floorplan.py build/flow/clie_part/floorplan.rpt --chains build/flow/clie_part/chains_bad.rpt \
	  > build/flow/clie_part/chains_bad.log
	grep -q '^FAIL  chain lengths as listed' build/flow/clie_part/chains_bad.log

# the floorplan check must reject a wrong outline: a square die in place of the placed one
check-floorplan-part-bad:
	sed 's/^die .*/die 0.000 0.000 150.000 150.000/' build/flow/clie_part/floorplan.rpt > build/flow/clie_part/floorplan_bad.rpt
	! $(PYTHON) scripts/check_floorplan.py build/flow/clie_part/floorplan_bad.rpt > build/flow/clie_part/floorplan_bad.log
	grep -q '^FAIL  aspect' build/flow/clie_part/floorplan_bad.log

# SLVT share of the whole chip's final netlists, with the partition's final utilization beside the placed one
.PHONY: slvt-share slvt-share-bad
SLVT_SHARE = $(PYTHON) scripts/slvt_share.py --top $(TOP_DIR)/final.v $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
  --placed $(PART_DIR)/floorplan.rpt --final $(PART_DIR)/final_floorplan.rpt

$(PART_DIR)/final_floorplan.rpt: $(PART_DIR)/final.odb
	cd $(PART_DIR) && FLOORPLAN_DB=$< FLOORPLAN_REPORT=$@ DESIGN=clie_part LEVEL_DIR=$(PART_DIR) FLOW_DIR=$(FLOW_DIR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) PART_DIR=$(PART_VIEWS) $(OPENROAD) -no_init -no_splash -threads 1 -exit \
	  $(SCRIPTS)/report_floorplan.tcl > $(PART_DIR)/report_final_floorplan.log 2>&1 \
	  || { tail -n 30 $(PART_DIR)/report_final_floorplan.log; rm -f $@; exit 1; }

slvt-share: $(PART_DIR)/final_floorplan.rpt
	$(SLVT_SHARE) --part $(PART_DIR)/final.v

# the share check must reject a partition whose BUFx2 buffers were all swapped to SLVT
slvt-share-bad: $(PART_DIR)/final_floorplan.rpt
	sed 's/^ BUFx2_ASAP7_75t_R / BUFx2_ASAP7_75t_SL /' $(PART_DIR)/final.v > $(PART_DIR)/final_slvt_bad.v
	! $(SLVT_SHARE) --part $(PART_DIR)/final_slvt_bad.v > $(PART_DIR)/slvt_share_bad.log
	grep -q '^FAIL  chip SLVT share' $(PART_DIR)/slvt_share_bad.log

# release build: the partition from a clean checkout to its views, then the top's layout with the partition's
# checks beside it, then the top's checks. A level that does not pass stops nothing; the summary lists every result.
SIGNOFF_JOBS ?= 8
.PHONY: signoff layout layout-part flat-timing

layout:
	$(MAKE) --no-print-directory -f flow/flow.mk gds-top views-part NUM_CORES=$(SIGNOFF_JOBS)

layout-part:
	$(MAKE) --no-print-directory -f flow/flow.mk views-part NUM_CORES=$(SIGNOFF_JOBS)

FLAT_REPORTS = $(foreach run,slow.func slow.shift fast.func fast.shift,build/flat/$(run).rpt)
.PHONY: flat-timing-bad

flat-timing: layout
	@mkdir -p build/flat
	@for corner in slow fast; do for mode in func shift; do \
	  for pass in reference flat; do \
	  FLOW_BUILD=$(abspath build/flow) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CORNER=$$corner MODE=$$mode \
	    TOP_SDC=$(abspath constraints/clie_top.sdc) REPORT=build/flat/$$corner.$$mode.rpt PASS=$$pass \
	    REFERENCES=build/flat/$$corner.$$mode.references.tcl \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > build/flat/$$corner.$$mode.$$pass.log 2>&1 \
	    || { tail -n 20 build/flat/$$corner.$$mode.$$pass.log; exit 1; }; \
	  done; \
	  echo "$$corner $$mode: $$(tr '\n' ' ' < build/flat/$$corner.$$mode.rpt)"; \
	done; done
	set -o pipefail; $(PYTHON) scripts/check_flat.py $(FLAT_REPORTS) | tee build/flat/check.log

# the judgement of flat timing on one report whose worst setup slack is set to -0.1 ps: must fail
flat-timing-bad:
	sed 's/^setup_wns_ps .*/setup_wns_ps -0.1/' build/flat/slow.func.rpt > build/flat/bad.slow.func.rpt
	! $(PYTHON) scripts/check_flat.py build/flat/bad.slow.func.rpt $(filter-out build/flat/slow.func.rpt,$(FLAT_REPORTS)) \
	  > build/flat/check_bad.log
	grep -q '^FAIL  build/flat/bad.slow.func.rpt: setup_wns_ps -0.1 ps' build/flat/check_bad.log

# the top's layout runs inside release.py, beside the partition's checks
signoff: layout-part
	LAYOUT_JOBS=$(SIGNOFF_JOBS) $(PYTHON) scripts/release.py

# clamp trace on the routed top, and its failure when one partition output bypasses its clamp
.PHONY: clamp-trace clamp-trace-bad
clamp-trace:
	cd build/flow/clie_top && CLAMP_DB=final.odb CLAMP_REPORT=clamp_trace.rpt openroad -no_init -no_splash -exit \
	  $(abspath scripts/clamp_trace.tcl) > clamp_trace.log 2>&1 || { tail -n 20 clamp_trace.log; exit 1; }
	tail -n 1 build/flow/clie_top/clamp_trace.rpt

clamp-trace-bad:
	cd build/flow/clie_top && openroad -no_init -no_splash -exit $(abspath scripts/clamp_bypass.tcl) > clamp_bypass.log 2>&1
	cd build/flow/clie_top && ! CLAMP_DB=clamp_bypass.odb CLAMP_REPORT=clamp_bypass.rpt openroad -no_init -no_splash \
	  -exit $(abspath scripts/clamp_trace.tcl) > clamp_bypass_trace.log 2>&1
	grep -q '^FAIL  u_part' build/flow/clie_top/clamp_bypass.rpt

# bump feed points for the top's [power] sources, from the top's power grid (scripts/bump_sources.py);
# bump-sources-check fails when the committed block no longer matches the grid
.PHONY: bump-sources bump-sources-check
BUMP_DB ?= build/flow/clie_top/pdn.odb
build/flow/clie_top/straps.txt: $(BUMP_DB) scripts/bump_straps.tcl
	BUMP_DB=$(abspath $(BUMP_DB)) BUMP_STRAPS=$(abspath $@) PART_LEF=$(abspath build/flow/clie_part/views/clie_part.lef) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -no_splash -exit scripts/bump_straps.tcl \
	  > build/flow/clie_top/straps.log 2>&1 || { tail -n 20 build/flow/clie_top/straps.log; exit 1; }

bump-sources: build/flow/clie_top/straps.txt
	$(PYTHON) scripts/bump_sources.py $< signoff/clie_top.toml

bump-sources-check: build/flow/clie_top/straps.txt
	$(PYTHON) scripts/bump_sources.py $< signoff/clie_top.toml --check

# read request paths into every partition copy, flat and against the partition's views (setup at SS, hold at FF),
# on the final netlists that make layout leaves; boundary-check-bad moves one flat slack by 20 ps and must fail
.PHONY: boundary-check boundary-check-bad
BOUNDARY_FLOW ?= build/flow
BOUNDARY_VIEWS ?= $(BOUNDARY_FLOW)/clie_part/views
BOUNDARY_DIR ?= build/boundary
BOUNDARY_REPORTS = $(foreach run,flat.slow flat.fast views.slow views.fast,$(BOUNDARY_DIR)/$(run).rpt)

boundary-check:
	@mkdir -p $(BOUNDARY_DIR)
	@for run in flat.slow flat.fast views.slow views.fast; do \
	  FLOW_BUILD=$(abspath $(BOUNDARY_FLOW)) VIEWS=$(abspath $(BOUNDARY_VIEWS)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    TOP_SDC=$(abspath constraints/clie_top.sdc) TIMING=$${run%.*} CORNER=$${run#*.} REPORT=$(BOUNDARY_DIR)/$$run.rpt \
	    sta -no_init -no_splash -exit scripts/boundary_timing.tcl > $(BOUNDARY_DIR)/$$run.log 2>&1 \
	    || { tail -n 20 $(BOUNDARY_DIR)/$$run.log; exit 1; }; \
	done
	set -o pipefail; $(PYTHON) scripts/check_boundary.py $(BOUNDARY_REPORTS) | tee $(BOUNDARY_DIR)/check.log

boundary-check-bad:
	awk '$$1 == "u_part1" && $$2 == "rd_req_group[4]" {$$3 = sprintf("%.1f", $$3 - 20)} 1' $(BOUNDARY_DIR)/flat.slow.rpt \
	  > $(BOUNDARY_DIR)/flat_bad.slow.rpt
	! $(PYTHON) scripts/check_boundary.py $(BOUNDARY_DIR)/flat_bad.slow.rpt $(wordlist 2,4,$(BOUNDARY_REPORTS)) \
	  > $(BOUNDARY_DIR)/check_bad.log
	grep -q '^FAIL  setup u_part1/rd_req_group\[4\]' $(BOUNDARY_DIR)/check_bad.log

# the ECO's placement checks on a buffer 10 um inside a partition's edge: off the rows before legalization, and
# moved more than 5 um by it
.PHONY: eco-checks-bad
ECO_DB ?= build/flow/clie_top/routed.odb
eco-checks-bad:
	@for case in rows moves; do \
	  ! DESIGN=clie_top LEVEL_DIR=$(abspath $(dir $(ECO_DB))) FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    PART_DIR=$(abspath $(dir $(ECO_DB))/../clie_part/views) ECO_DB=$(abspath $(ECO_DB)) ECO_BAD_CASE=$$case \
	    openroad -no_init -no_splash -threads 1 -exit scripts/eco_checks_bad.tcl > $(dir $(ECO_DB))/eco_bad_$$case.log 2>&1 \
	    || { tail -n 5 $(dir $(ECO_DB))/eco_bad_$$case.log; exit 1; }; \
	done
	grep -h 'FLW-0607\|FLW-0608' $(dir $(ECO_DB))/eco_bad_rows.log $(dir $(ECO_DB))/eco_bad_moves.log
	grep -q 'FLW-0607' $(dir $(ECO_DB))/eco_bad_rows.log && grep -q 'FLW-0608' $(dir $(ECO_DB))/eco_bad_moves.log
