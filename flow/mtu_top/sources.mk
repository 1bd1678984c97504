# =============================================================================
# sources.mk
# Top-level RTL list and partition views
# =============================================================================

TOP_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_OUT   := $(TOP_ROOT)/build/mtu_top

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

# The partitions are hardened, so their RTL and the SRAM wrappers stay out
TOP_RTL := $(filter-out $(wildcard $(TOP_ROOT)/rtl/mtu_bank*.sv) $(wildcard $(TOP_ROOT)/rtl/mtu_sram_*.sv), \
                        $(wildcard $(TOP_ROOT)/rtl/*.sv))
TOP_RTL := $(sort $(filter %_pkg.sv,$(TOP_RTL))) $(sort $(filter-out %_pkg.sv,$(TOP_RTL)))

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

# The partition flow writes these from its placed database
TOP_BANK_VIEWS  := $(TOP_ROOT)/build/mtu_bank/views
TOP_BANK_LEF    := $(TOP_BANK_VIEWS)/mtu_bank.lef
TOP_BANK_LIB_SS := $(TOP_BANK_VIEWS)/mtu_bank_ss.lib
TOP_BANK_LIB_FF := $(TOP_BANK_VIEWS)/mtu_bank_ff.lib
