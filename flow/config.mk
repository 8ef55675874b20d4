PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = zelkova_rae
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

# sources
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# macros
# all SRAM views come from the kit. The platform's copy of the 512x64
# Liberty gives the read data's capacitance limit in farads, which the
# timer reads as picofarads, so that every DOUT pin fails it.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# power recovery
# each is off for release 2.0, which rebuilds unchanged, and on for
# release 2.1. CTL_WINDOW puts the ctl_clk arrival window on ctl_clk as
# source latency or on the crossings alone, in the constraints and in the
# hold repair of the clock tree and routing stages. RESULT_PORT_PATH gives
# each result register's port pin a net of its own after placement.
export CTL_WINDOW ?= latency
export RESULT_PORT_PATH ?= 0
export PORT_CLOCK_SLOW_ONLY ?= 0
