CLIE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = clie_top
export DESIGN_NICKNAME = clie_top
export PLATFORM        = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(CLIE_ROOT)/rtl/top/*.v)) \
                        $(sort $(wildcard $(CLIE_ROOT)/rtl/part/*.v)) \
                        $(sort $(wildcard $(CLIE_ROOT)/rtl/common/*.v))
export VERILOG_INCLUDE_DIRS = $(CLIE_ROOT)/rtl/part $(CLIE_ROOT)/rtl/top
export SDC_FILE ?= $(CLIE_ROOT)/constraints/clie_top.sdc

# the partition is hardened on its own and stays a black box here
export SYNTH_BLACKBOXES = clie_part
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis at the slow corner
export CORNER       = WC
export ABC_CLOCK_PERIOD_IN_PS = 813.8
export ASAP7_USE_VT = LVT RVT SLVT

# the stock adder map and the abc pass inside synth gave slow multipliers at 0.8 ns
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1
