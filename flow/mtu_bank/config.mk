# =============================================================================
# config.mk
# ORFS synthesis settings for the bank partition
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME     = mtu_bank
export DESIGN_NICKNAME = mtu_bank
export PLATFORM        = asap7
export PLATFORM_DIR    = $(PROJECT_ROOT)/build/platform/asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/mtu_bank*.sv) \
                                   $(wildcard $(PROJECT_ROOT)/rtl/mtu_sram_*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/flow/sdc/mtu_bank.func.sdc

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Map at the slow corner with LVT first, so flops and clock buffers are LVT
# and SLVT is left for repair on the long paths only.
export CORNER        = WC
export ASAP7_USE_VT  = LVT RVT SLVT

# The stock full-adder map is left out and Yosys skips its own ABC pass, so
# only the flow's ABC script maps the logic, for delay at the 1250 ps target.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
