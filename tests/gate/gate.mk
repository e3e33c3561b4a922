GATE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
GATE_ROOT := $(abspath $(GATE_DIR)/../..)

GATE_PYTHON ?= python3
GATE_BUILD ?= $(GATE_ROOT)/build/gate
GATE_FLOW ?= $(or $(FLOW_BUILD),$(GATE_ROOT)/build/flow)
GATE_PART_NETLIST ?= $(GATE_FLOW)/clie_part/final.v
GATE_TOP_NETLIST ?= $(GATE_FLOW)/clie_top/final.v
GATE_PART_CHAINS ?= $(GATE_FLOW)/clie_part/chains.rpt
GATE_TOP_CHAINS ?= $(GATE_FLOW)/clie_top/chains.rpt
GATE_PART_TIMEOUT ?= 1200
GATE_TOP_TIMEOUT ?= 5400
GATE_CYCLE_TIMEOUT ?= 9000

.PHONY: scan-shift-part scan-shift-top scan-shift-part-bad power-up-part power-up-top power-up-bad
.PHONY: power-cycle-top power-cycle-bad-clamp power-cycle-bad-output four-state-part four-state-part-bad

# scan shift, test_mode and scan_en high, at 100 MHz
scan-shift-part:
	$(GATE_PYTHON) $(GATE_DIR)/scan_shift.py --level clie_part --netlist $(GATE_PART_NETLIST) \
	  --chains $(GATE_PART_CHAINS) --out $(GATE_BUILD)/scan_part --timeout $(GATE_PART_TIMEOUT)

scan-shift-top:
	$(GATE_PYTHON) $(GATE_DIR)/scan_shift.py --level clie_top --netlist $(GATE_TOP_NETLIST) \
	  --chains $(GATE_TOP_CHAINS) --part-netlist $(GATE_PART_NETLIST) --part-chains $(GATE_PART_CHAINS) \
	  --out $(GATE_BUILD)/scan_top --timeout $(GATE_TOP_TIMEOUT)

# the shift must reject a broken chain: a copy of the netlist in which one flop of chain 1 skips five others
scan-shift-part-bad:
	mkdir -p $(GATE_BUILD)/scan_part_bad
	$(GATE_PYTHON) $(GATE_DIR)/break_chain.py $(GATE_PART_NETLIST) $(GATE_PART_CHAINS) \
	  $(GATE_BUILD)/scan_part_bad/clie_part_broken.v --chain 1 --skip 5
	! $(GATE_PYTHON) $(GATE_DIR)/scan_shift.py --level clie_part --netlist $(GATE_BUILD)/scan_part_bad/clie_part_broken.v \
	  --chains $(GATE_PART_CHAINS) --out $(GATE_BUILD)/scan_part_bad --timeout $(GATE_PART_TIMEOUT) \
	  > $(GATE_BUILD)/scan_part_bad.log
	cat $(GATE_BUILD)/scan_part_bad.log
	grep -q '^FAIL  chain 1  length' $(GATE_BUILD)/scan_part_bad.log
	test `grep -c '^PASS  chain [023] ' $(GATE_BUILD)/scan_part_bad.log` -eq 3

# four-state power-up from X
power-up-part:
	$(GATE_PYTHON) $(GATE_DIR)/power_up.py --level clie_part --netlist $(GATE_PART_NETLIST) \
	  --out $(GATE_BUILD)/power_part --timeout $(GATE_PART_TIMEOUT)

power-up-top:
	$(GATE_PYTHON) $(GATE_DIR)/power_up.py --level clie_top --netlist $(GATE_TOP_NETLIST) \
	  --part-netlist $(GATE_PART_NETLIST) --out $(GATE_BUILD)/power_top --timeout $(GATE_TOP_TIMEOUT)

# the power-up check must reject a clamp that opens while the partition's rail is off
power-up-bad:
	mkdir -p $(GATE_BUILD)
	! $(GATE_PYTHON) $(GATE_DIR)/power_up.py --level clie_top --netlist $(GATE_TOP_NETLIST) \
	  --part-netlist $(GATE_PART_NETLIST) --out $(GATE_BUILD)/power_bad --timeout $(GATE_TOP_TIMEOUT) --bad \
	  > $(GATE_BUILD)/power_bad.log
	cat $(GATE_BUILD)/power_bad.log
	grep -q '^BAD [1-9][0-9]* outputs first unknown after the clamp opened' $(GATE_BUILD)/power_bad.log
	grep -q '^FAIL  power-up clie_top: [0-9]* edges checked, [1-9][0-9]* unknown' $(GATE_BUILD)/power_bad.log

# VDD_CLI off and on under traffic, then the bench's workload, on the top with its eight partitions
power-cycle-top:
	$(GATE_PYTHON) $(GATE_DIR)/power_cycle.py --netlist $(GATE_TOP_NETLIST) --part-netlist $(GATE_PART_NETLIST) \
	  --out $(GATE_BUILD)/cycle_top --timeout $(GATE_CYCLE_TIMEOUT)

# the power cycle must reject a clamp that opens while the rail is off
power-cycle-bad-clamp:
	mkdir -p $(GATE_BUILD)
	! $(GATE_PYTHON) $(GATE_DIR)/power_cycle.py --netlist $(GATE_TOP_NETLIST) --part-netlist $(GATE_PART_NETLIST) \
	  --out $(GATE_BUILD)/cycle_bad_clamp --timeout $(GATE_CYCLE_TIMEOUT) --open-clamp --keep-going \
	  > $(GATE_BUILD)/cycle_bad_clamp.log
	cat $(GATE_BUILD)/cycle_bad_clamp.log
	grep -q '^BAD pwr_iso\[5\] released at the pin' $(GATE_BUILD)/cycle_bad_clamp.log
	grep -q '^BENCH FAIL .* with VDD_CLI off' $(GATE_BUILD)/cycle_bad_clamp.log
	grep -q '^FAIL  power cycle clie_top: ' $(GATE_BUILD)/cycle_bad_clamp.log

# and a partition netlist whose sts_slot[0] is held at 0, which shows only when the first table after the
# power-up completes
power-cycle-bad-output:
	mkdir -p $(GATE_BUILD)/cycle_bad_output
	$(GATE_PYTHON) $(GATE_DIR)/break_output.py $(GATE_PART_NETLIST) $(GATE_BUILD)/cycle_bad_output/clie_part_broken.v \
	  --port sts_slot --bit 0
	! $(GATE_PYTHON) $(GATE_DIR)/power_cycle.py --netlist $(GATE_TOP_NETLIST) \
	  --part-netlist $(GATE_BUILD)/cycle_bad_output/clie_part_broken.v --out $(GATE_BUILD)/cycle_bad_output \
	  --timeout $(GATE_CYCLE_TIMEOUT) > $(GATE_BUILD)/cycle_bad_output.log
	cat $(GATE_BUILD)/cycle_bad_output.log
	grep -q '^POWER pwr_rst_n and pwr_iso released' $(GATE_BUILD)/cycle_bad_output.log
	grep -q '^BENCH FAIL carrier [0-7] shows slot count 0, expected 1 ' $(GATE_BUILD)/cycle_bad_output.log

# the RTL workload's ports of partition 0, replayed on the partition netlist alone in four states
four-state-part:
	$(GATE_PYTHON) $(GATE_DIR)/four_state_part.py --netlist $(GATE_PART_NETLIST) --out $(GATE_BUILD)/four_state_part \
	  --timeout $(GATE_PART_TIMEOUT)

# the replay must reject a netlist whose sts_slot[0] is held at X, and list that bit alone
four-state-part-bad:
	mkdir -p $(GATE_BUILD)
	! $(GATE_PYTHON) $(GATE_DIR)/four_state_part.py --netlist $(GATE_PART_NETLIST) --out $(GATE_BUILD)/four_state_part_bad \
	  --timeout $(GATE_PART_TIMEOUT) --unknown-output 'sts_slot[0]' > $(GATE_BUILD)/four_state_part_bad.log
	cat $(GATE_BUILD)/four_state_part_bad.log
	grep -q '^OUTPUT edge [0-9]*  sts_slot\[0\]  x, RTL ' $(GATE_BUILD)/four_state_part_bad.log
	test `grep -c '^OUTPUT ' $(GATE_BUILD)/four_state_part_bad.log` -eq `grep -c '^OUTPUT edge [0-9]*  sts_slot\[0\] ' $(GATE_BUILD)/four_state_part_bad.log`
	grep -q '^FAIL  four-state workload clie_part: [1-9][0-9]* output bits unknown and 0 wrong' $(GATE_BUILD)/four_state_part_bad.log
