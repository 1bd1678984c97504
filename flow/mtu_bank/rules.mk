# =============================================================================
# rules.mk
# Make targets for the bank partition flow
# =============================================================================

BANK_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_FLOW     := $(BANK_ROOT)/flow/mtu_bank
BANK_OUT      := $(BANK_ROOT)/build/mtu_bank
BANK_HASH     := $(BANK_OUT)/hash
BANK_THREADS  := 4
BANK_PLATFORM := $(BANK_ROOT)/build/platform/asap7.stamp
FLOW_HOME     ?= /opt/orfs/flow
BANK_PYTHON   := $(or $(PYTHON_EXE),python3)

# The platform assigns DONT_USE_CELLS, so the list is given on the command
# line, with DFFHQx4 added because it has no scan twin.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

BANK_RTL      = $(sort $(wildcard $(BANK_ROOT)/rtl/mtu_bank*.sv) $(wildcard $(BANK_ROOT)/rtl/mtu_sram_*.sv))
BANK_SDC      = $(BANK_ROOT)/flow/sdc/mtu_bank.func.sdc $(BANK_ROOT)/flow/sdc/mtu_bank.shift.sdc
BANK_COMMON   = $(BANK_FLOW)/physical.mk $(BANK_FLOW)/setup.tcl $(BANK_SDC)
BANK_OPENROAD = cd $(BANK_OUT) && openroad -no_init -no_splash -exit -threads $(BANK_THREADS)

.PHONY: bank-platform bank-synth bank-floorplan bank-place bank-check bank-views bank-force

# -----------------------------------------------------------------------------
# Content hashes
# -----------------------------------------------------------------------------

# A hash file is rewritten only when the content of its inputs changes, so a
# touched but unchanged input redoes nothing downstream.
define bank_hash
$(BANK_HASH)/$(1).sha: bank-force
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call bank_hash,synth,$(BANK_RTL) $(BANK_FLOW)/config.mk $(BANK_SDC)))
$(eval $(call bank_hash,floorplan,$(BANK_COMMON) $(BANK_FLOW)/floorplan.tcl))
$(eval $(call bank_hash,macros,$(BANK_COMMON) $(BANK_FLOW)/macros.tcl))
$(eval $(call bank_hash,pdn,$(BANK_COMMON) $(BANK_FLOW)/pdn.tcl))
$(eval $(call bank_hash,scan,$(BANK_COMMON) $(BANK_FLOW)/scan.tcl))
$(eval $(call bank_hash,gpl,$(BANK_COMMON) $(BANK_FLOW)/gpl.tcl))
$(eval $(call bank_hash,place,$(BANK_COMMON) $(BANK_FLOW)/place.tcl))
$(eval $(call bank_hash,views,$(BANK_COMMON) $(BANK_FLOW)/views.tcl))

# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------

bank-platform: $(BANK_PLATFORM)

$(BANK_PLATFORM): bank-force
	python3 $(BANK_ROOT)/flow/platform.py

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

bank-synth: $(BANK_OUT)/1_synth.v

$(BANK_OUT)/1_synth.v: $(BANK_HASH)/synth.sha $(BANK_PLATFORM)
	@test -n "$(BANK_RTL)" || { echo "bank-synth: no rtl/mtu_bank*.sv"; exit 1; }
	@mkdir -p $(BANK_OUT)/logs
	rm -rf $(BANK_OUT)/orfs
	env TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(BANK_FLOW)/config.mk WORK_HOME=$(BANK_OUT)/orfs \
	    NUM_CORES=$(BANK_THREADS) DONT_USE_CELLS='$(BANK_DONT_USE)' synth \
	    > $(BANK_OUT)/logs/1_synth.log 2>&1
	cp $(BANK_OUT)/orfs/results/asap7/mtu_bank/base/1_2_yosys.v $@
	cp $(BANK_OUT)/orfs/reports/asap7/mtu_bank/base/synth_stat.txt $(BANK_OUT)/logs/1_synth_stat.txt

# -----------------------------------------------------------------------------
# Floorplan, macros and power grid
# -----------------------------------------------------------------------------

bank-floorplan: $(BANK_OUT)/4_pdn.odb

$(BANK_OUT)/2_floorplan.odb: $(BANK_OUT)/1_synth.v $(BANK_HASH)/floorplan.sha
	$(BANK_OPENROAD) $(BANK_FLOW)/floorplan.tcl > $(BANK_OUT)/logs/2_floorplan.log 2>&1

$(BANK_OUT)/3_macros.odb: $(BANK_OUT)/2_floorplan.odb $(BANK_HASH)/macros.sha
	$(BANK_OPENROAD) $(BANK_FLOW)/macros.tcl > $(BANK_OUT)/logs/3_macros.log 2>&1

$(BANK_OUT)/4_pdn.odb: $(BANK_OUT)/3_macros.odb $(BANK_HASH)/pdn.sha
	$(BANK_OPENROAD) $(BANK_FLOW)/pdn.tcl > $(BANK_OUT)/logs/4_pdn.log 2>&1

# -----------------------------------------------------------------------------
# Scan and placement
# -----------------------------------------------------------------------------

bank-place: $(BANK_OUT)/7_place.odb $(BANK_OUT)/7_place.png

$(BANK_OUT)/5_scan.odb: $(BANK_OUT)/4_pdn.odb $(BANK_HASH)/scan.sha
	$(BANK_OPENROAD) $(BANK_FLOW)/scan.tcl > $(BANK_OUT)/logs/5_scan.log 2>&1

$(BANK_OUT)/6_gpl.odb: $(BANK_OUT)/5_scan.odb $(BANK_HASH)/gpl.sha
	$(BANK_OPENROAD) $(BANK_FLOW)/gpl.tcl > $(BANK_OUT)/logs/6_gpl.log 2>&1

$(BANK_OUT)/7_place.odb: $(BANK_OUT)/6_gpl.odb $(BANK_HASH)/place.sha
	$(BANK_OPENROAD) $(BANK_FLOW)/place.tcl > $(BANK_OUT)/logs/7_place.log 2>&1

# The picture needs KLayout's Python module.
$(BANK_OUT)/7_place.png: $(BANK_OUT)/7_place.odb $(BANK_FLOW)/image.py
	$(BANK_PYTHON) $(BANK_FLOW)/image.py $(BANK_OUT)/7_place.def $@

bank-check: $(BANK_OUT)/7_place.odb
	openroad -python -exit $(BANK_ROOT)/scripts/check_floorplan.py $(BANK_OUT)/7_place.odb

# -----------------------------------------------------------------------------
# Views for the top
# -----------------------------------------------------------------------------

# One session for each view, because a session with several corners loaded
# writes the slow clock-to-output into the fast model.
bank-views: $(BANK_OUT)/views/mtu_bank.lef \
            $(BANK_OUT)/views/mtu_bank_ss.lib \
            $(BANK_OUT)/views/mtu_bank_tt.lib \
            $(BANK_OUT)/views/mtu_bank_ff.lib

$(BANK_OUT)/views/mtu_bank.lef: $(BANK_OUT)/7_place.odb $(BANK_HASH)/views.sha
	@mkdir -p $(@D)
	cd $(BANK_OUT) && BANK_VIEW=lef openroad -no_init -no_splash -exit -threads $(BANK_THREADS) $(BANK_FLOW)/views.tcl > $(BANK_OUT)/logs/views_lef.log 2>&1

$(BANK_OUT)/views/mtu_bank_%.lib: $(BANK_OUT)/7_place.odb $(BANK_HASH)/views.sha
	@mkdir -p $(@D)
	cd $(BANK_OUT) && BANK_VIEW=$* openroad -no_init -no_splash -exit -threads $(BANK_THREADS) $(BANK_FLOW)/views.tcl > $(BANK_OUT)/logs/views_$*.log 2>&1
