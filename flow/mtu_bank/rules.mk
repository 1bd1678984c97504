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

.PHONY: bank-platform bank-synth bank-floorplan bank-place bank-check bank-cts bank-route bank-final \
        bank-views bank-synth-views bank-place-views bank-signoff bank-force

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
$(eval $(call bank_hash,cts,$(BANK_COMMON) $(BANK_FLOW)/corners.tcl $(BANK_FLOW)/cts.tcl))
$(eval $(call bank_hash,grt,$(BANK_COMMON) $(BANK_FLOW)/corners.tcl $(BANK_FLOW)/grt.tcl))
$(eval $(call bank_hash,route,$(BANK_COMMON) $(BANK_FLOW)/route.tcl))
$(eval $(call bank_hash,final,$(BANK_COMMON) $(BANK_FLOW)/final.tcl))
$(eval $(call bank_hash,report,$(BANK_COMMON) $(BANK_FLOW)/corners.tcl $(BANK_FLOW)/clock_report.tcl))
$(eval $(call bank_hash,gds,$(BANK_FLOW)/gds.py))
$(eval $(call bank_hash,views,$(BANK_COMMON) $(BANK_FLOW)/corners.tcl $(BANK_FLOW)/views.tcl))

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

# The flow's synthesis is run serially. Under make -j, its two outputs
# 1_2_yosys.v and 1_2_yosys.sdc each started Yosys in the same folder, and
# the two runs broke each other's memory report (a CI run of 9c17d25).
$(BANK_OUT)/1_synth.v: $(BANK_HASH)/synth.sha $(BANK_PLATFORM)
	@test -n "$(BANK_RTL)" || { echo "bank-synth: no rtl/mtu_bank*.sv"; exit 1; }
	@mkdir -p $(BANK_OUT)/logs
	rm -rf $(BANK_OUT)/orfs
	env TMPDIR=/tmp $(MAKE) -j1 -C $(FLOW_HOME) \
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
# Clock tree and routing
# -----------------------------------------------------------------------------

bank-cts: $(BANK_OUT)/8_cts.odb $(BANK_OUT)/reports/8_cts_clock.txt

$(BANK_OUT)/8_cts.odb: $(BANK_OUT)/7_place.odb $(BANK_HASH)/cts.sha
	$(BANK_OPENROAD) $(BANK_FLOW)/cts.tcl > $(BANK_OUT)/logs/8_cts.log 2>&1

# Insertion and skew at all three corners, and slack once extracted
$(BANK_OUT)/reports/%_clock.txt: $(BANK_OUT)/%.odb $(BANK_HASH)/report.sha
	cd $(BANK_OUT) && BANK_STAGE=$* BANK_CORNERS=ss,tt,ff openroad -no_init -no_splash -exit -threads $(BANK_THREADS) \
	    $(BANK_FLOW)/clock_report.tcl > $(BANK_OUT)/logs/$*_clock.log 2>&1

bank-route: $(BANK_OUT)/10_drt.odb

$(BANK_OUT)/9_grt.odb: $(BANK_OUT)/8_cts.odb $(BANK_HASH)/grt.sha
	$(BANK_OPENROAD) $(BANK_FLOW)/grt.tcl > $(BANK_OUT)/logs/9_grt.log 2>&1

$(BANK_OUT)/10_drt.odb: $(BANK_OUT)/9_grt.odb $(BANK_HASH)/route.sha
	$(BANK_OPENROAD) $(BANK_FLOW)/route.tcl > $(BANK_OUT)/logs/10_drt.log 2>&1

# -----------------------------------------------------------------------------
# Final database, GDS and picture
# -----------------------------------------------------------------------------

bank-final: $(BANK_OUT)/final.gds $(BANK_OUT)/final.png $(BANK_OUT)/reports/final_clock.txt

$(BANK_OUT)/final.odb: $(BANK_OUT)/10_drt.odb $(BANK_HASH)/final.sha
	$(BANK_OPENROAD) $(BANK_FLOW)/final.tcl > $(BANK_OUT)/logs/final.log 2>&1

$(BANK_OUT)/final.gds: $(BANK_OUT)/final.odb $(BANK_HASH)/gds.sha
	$(BANK_PYTHON) $(BANK_FLOW)/gds.py $(BANK_OUT)/final.def $@ > $(BANK_OUT)/logs/final_gds.log 2>&1

$(BANK_OUT)/final.png: $(BANK_OUT)/final.gds $(BANK_FLOW)/image.py
	$(BANK_PYTHON) $(BANK_FLOW)/image.py $(BANK_OUT)/final.gds $@

# -----------------------------------------------------------------------------
# Views for the top
# -----------------------------------------------------------------------------

# One session for each Liberty view, because a session with several corners
# loaded writes the slow clock-to-output into the fast model. Each view is
# written under a temporary name and moved, since the top flow reads them.
BANK_VIEWS := $(BANK_OUT)/views

bank-views: $(BANK_VIEWS)/mtu_bank.lef \
            $(BANK_VIEWS)/mtu_bank.v \
            $(foreach corner,ss tt ff,$(BANK_VIEWS)/mtu_bank_$(corner).lib $(BANK_VIEWS)/mtu_bank_$(corner).spef)

$(BANK_VIEWS)/mtu_bank.lef: $(BANK_OUT)/final.odb $(BANK_HASH)/views.sha
	@mkdir -p $(@D)
	cd $(BANK_OUT) && BANK_VIEW=lef openroad -no_init -no_splash -exit -threads $(BANK_THREADS) $(BANK_FLOW)/views.tcl > $(BANK_OUT)/logs/views_lef.log 2>&1

$(BANK_VIEWS)/mtu_bank_%.lib: $(BANK_OUT)/final.odb $(BANK_HASH)/views.sha
	@mkdir -p $(@D)
	cd $(BANK_OUT) && BANK_VIEW=$* openroad -no_init -no_splash -exit -threads $(BANK_THREADS) $(BANK_FLOW)/views.tcl > $(BANK_OUT)/logs/views_$*.log 2>&1

# Views of the partition with its pins and power grid, for the top's synthesis and
# early checks, and of the placed partition, for the top's placement
BANK_SYNTH_VIEWS := $(BANK_OUT)/views_synth
BANK_PLACE_VIEWS := $(BANK_OUT)/views_place

bank-synth-views: $(BANK_SYNTH_VIEWS)/mtu_bank.lef \
                  $(foreach corner,ss tt ff,$(BANK_SYNTH_VIEWS)/mtu_bank_$(corner).lib)

$(BANK_SYNTH_VIEWS)/mtu_bank.lef: $(BANK_OUT)/4_pdn.odb $(BANK_HASH)/views.sha
	@mkdir -p $(@D)
	cd $(BANK_OUT) && BANK_VIEW=lef BANK_VIEW_DB=4_pdn openroad -no_init -no_splash -exit -threads $(BANK_THREADS) $(BANK_FLOW)/views.tcl > $(BANK_OUT)/logs/views_synth_lef.log 2>&1

$(BANK_SYNTH_VIEWS)/mtu_bank_%.lib: $(BANK_OUT)/4_pdn.odb $(BANK_HASH)/views.sha
	@mkdir -p $(@D)
	cd $(BANK_OUT) && BANK_VIEW=$* BANK_VIEW_DB=4_pdn openroad -no_init -no_splash -exit -threads $(BANK_THREADS) $(BANK_FLOW)/views.tcl > $(BANK_OUT)/logs/views_synth_$*.log 2>&1

bank-place-views: $(BANK_PLACE_VIEWS)/mtu_bank.lef \
                  $(foreach corner,ss tt ff,$(BANK_PLACE_VIEWS)/mtu_bank_$(corner).lib)

$(BANK_PLACE_VIEWS)/mtu_bank.lef: $(BANK_OUT)/7_place.odb $(BANK_HASH)/views.sha
	@mkdir -p $(@D)
	cd $(BANK_OUT) && BANK_VIEW=lef BANK_VIEW_DB=7_place openroad -no_init -no_splash -exit -threads $(BANK_THREADS) $(BANK_FLOW)/views.tcl > $(BANK_OUT)/logs/views_place_lef.log 2>&1

$(BANK_PLACE_VIEWS)/mtu_bank_%.lib: $(BANK_OUT)/7_place.odb $(BANK_HASH)/views.sha
	@mkdir -p $(@D)
	cd $(BANK_OUT) && BANK_VIEW=$* BANK_VIEW_DB=7_place openroad -no_init -no_splash -exit -threads $(BANK_THREADS) $(BANK_FLOW)/views.tcl > $(BANK_OUT)/logs/views_place_$*.log 2>&1

# The kit has one set of extraction rules, so every corner gets the same
# parasitics under its own name.
$(BANK_VIEWS)/mtu_bank_%.spef: $(BANK_OUT)/final.odb
	@mkdir -p $(@D)
	cp $(BANK_OUT)/final.spef $@.tmp
	mv $@.tmp $@

$(BANK_VIEWS)/mtu_bank.v: $(BANK_OUT)/final.odb
	@mkdir -p $(@D)
	cp $(BANK_OUT)/final.v $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

bank-signoff: bank-final
	cd $(BANK_ROOT) && signoff run signoff/mtu_bank.toml -j $(BANK_THREADS) --out build/signoff/mtu_bank
