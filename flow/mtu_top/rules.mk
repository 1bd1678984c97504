# =============================================================================
# rules.mk
# Make targets for the top-level flow
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))sources.mk

TOP_FLOW    := $(TOP_ROOT)/flow/mtu_top
TOP_CONFIG  := $(TOP_FLOW)/config.mk
TOP_THREADS := 8

# The detailed router holds about 40 GB whatever its thread count, so it runs
# alone on the machine and takes more threads than the other stages.
TOP_DRT_THREADS := 12
FLOW_HOME   ?= /opt/orfs/flow

# Same list as the platform, plus DFFHQx4, which has no scan twin. It must be
# given on make's command line because the platform assigns the variable.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# -----------------------------------------------------------------------------
# Synthesis inputs
# -----------------------------------------------------------------------------

TOP_SYNTH_INPUTS = $(TOP_CONFIG) $(TOP_FLOW)/sources.mk $(TOP_RTL) $(TOP_SYNTH_LIB) \
                   $(TOP_ROOT)/flow/sdc/mtu_top.func.sdc $(TOP_ROOT)/build/platform/asap7.stamp

# Runs the recipe only when the content of the inputs differs from the hash
# kept beside the output, so a touched but unchanged file redoes nothing. The
# stamp is written only after a run succeeds, and make -n, which still runs
# these lines because they call make, leaves it as it was.
top_stamp = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),/dev/null,$(1))

define top_when_changed
	@mkdir -p $(TOP_OUT)/logs
	@hash=$$( (cat $(1); printf '%s' "$(TOP_STAMP_EXTRA)") | sha256sum | cut -c1-64); \
	if [ -f $(2) ] && [ "$$hash" = "$$(cat $(2))" ]; then \
	    echo "$@: inputs unchanged"; \
	else \
	    $(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk $@-run && echo "$$hash" > $(call top_stamp,$(2)); \
	fi
endef

# Stages through placement time the partition with its placed views
TOP_LIB_VIEWS = $(TOP_BANK_VIEWS)

top-2_floorplan-run top-3_macros-run top-4_pdn-run top-5_scan-run top-6_gpl-run top-7_place-run \
top-7_report-run: TOP_LIB_VIEWS = $(TOP_PLACE_VIEWS)

TOP_ENV      = env TOP_ROOT=$(TOP_ROOT) TOP_OUT=$(TOP_OUT) TOP_THREADS=$(TOP_THREADS) \
               TOP_DRT_ITERATIONS=$(TOP_DRT_ITERATIONS) \
               TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_LIB_SS=$(TOP_LIB_VIEWS)/mtu_bank_ss.lib \
               TOP_BANK_LIB_TT=$(TOP_LIB_VIEWS)/mtu_bank_tt.lib TOP_BANK_LIB_FF=$(TOP_LIB_VIEWS)/mtu_bank_ff.lib
TOP_OPENROAD = cd $(TOP_OUT) && $(TOP_ENV) openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-place top-synth-run

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

top-synth:
	$(call top_when_changed,$(TOP_SYNTH_INPUTS),$(TOP_OUT)/1_synth.stamp)

# The flow's synthesis is run serially. Under make -j, its two outputs
# 1_2_yosys.v and 1_2_yosys.sdc each started Yosys in the same folder, and
# the two runs broke each other's memory report (a CI run of 9c17d25).
top-synth-run:
	rm -rf $(TOP_OUT)/orfs
	env TMPDIR=/tmp $(MAKE) -j1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_OUT)/orfs NUM_CORES=$(TOP_THREADS) \
	    DONT_USE_CELLS='$(TOP_DONT_USE)' synth > $(TOP_OUT)/logs/1_synth.log 2>&1
	cp $(TOP_OUT)/orfs/results/asap7/mtu_top/base/1_2_yosys.v $(TOP_OUT)/1_synth.v
	cp $(TOP_OUT)/orfs/reports/asap7/mtu_top/base/synth_stat.txt $(TOP_OUT)/1_synth_stat.txt

# -----------------------------------------------------------------------------
# Own stages, each from the database of the one before
# -----------------------------------------------------------------------------

# stage, script, inputs besides the script and setup.tcl
define top_stage
.PHONY: top-$(1) top-$(1)-run
top-$(1):
	$$(call top_when_changed,$(TOP_FLOW)/$(2) $(TOP_FLOW)/setup.tcl $(3),$(TOP_OUT)/$(1).stamp)

top-$(1)-run:
	$$(TOP_OPENROAD) $(TOP_FLOW)/$(2) > $(TOP_OUT)/logs/$(1).log 2>&1
endef

# stage, script, routed stage that it reads, further inputs. The routed
# stage is extracted first in a session of its own, since the extractor drops
# the router's patches from the wires of the session's database.
define top_stage_extracted
.PHONY: top-$(1) top-$(1)-run
top-$(1):
	$$(call top_when_changed,$(TOP_FLOW)/$(2) $(TOP_FLOW)/extract.tcl $(TOP_FLOW)/setup.tcl $(TOP_OUT)/$(3).odb $(4),$(TOP_OUT)/$(1).stamp)

top-$(1)-run:
	$$(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl > $(TOP_OUT)/logs/$(1)_extract.log 2>&1
	$$(TOP_OPENROAD) $(TOP_FLOW)/$(2) > $(TOP_OUT)/logs/$(1).log 2>&1
	rm -f $(TOP_OUT)/$(3).spef

top-$(1)-run: TOP_ENV += TOP_EXTRACT_STAGE=$(3)
endef

TOP_FUNC_SDC := $(TOP_ROOT)/flow/sdc/mtu_top.func.sdc

# Stages that repair or report timing on the built tree also time the port
# budgets against a flat session's reference, which reads the partition
# views' mean clock latency
TOP_PORT_REF = $(TOP_FLOW)/port_reference.tcl $(foreach corner,ss tt ff,$(TOP_BANK_VIEWS)/mtu_bank_$(corner).clock)

$(eval $(call top_stage,2_floorplan,floorplan.tcl,$(TOP_OUT)/1_synth.v $(TOP_BANK_LEF) $(TOP_FUNC_SDC)))
$(eval $(call top_stage,3_macros,macros.tcl,$(TOP_OUT)/2_floorplan.odb))
$(eval $(call top_stage,4_pdn,pdn.tcl,$(TOP_OUT)/3_macros.odb))
$(eval $(call top_stage,5_scan,scan.tcl,$(TOP_OUT)/4_pdn.odb))
$(eval $(call top_stage,6_gpl,global_place.tcl,$(TOP_OUT)/5_scan.odb $(TOP_PLACE_VIEWS)/mtu_bank_ss.lib))
$(eval $(call top_stage,7_place,detail_place.tcl,$(TOP_OUT)/6_gpl.odb))
$(eval $(call top_stage,7_report,report.tcl,$(TOP_OUT)/7_place.odb))

top-floorplan: top-synth
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-2_floorplan
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-3_macros
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-4_pdn

top-place: top-floorplan
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-5_scan
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-6_gpl
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-7_place
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-7_report
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-image

# The picture is drawn by KLayout from a DEF of the placed database.
.PHONY: top-image
top-image:
	$(call top_when_changed,$(TOP_OUT)/7_place.odb $(TOP_FLOW)/image.py,$(TOP_OUT)/7_place_png.stamp)

top-image-run:
	cd $(TOP_OUT) && echo 'read_db 7_place.odb; write_def 7_place.def' | openroad -no_init -no_splash -exit -threads $(TOP_THREADS) > logs/7_image.log 2>&1
	$${PYTHON_EXE:-python3} $(TOP_FLOW)/image.py $(TOP_OUT)/7_place.def $(TOP_ROOT)/build/platform/asap7 \
	    $(TOP_BANK_LEF) $(TOP_OUT)/7_place.png >> $(TOP_OUT)/logs/7_image.log 2>&1

# -----------------------------------------------------------------------------
# Clock tree, routing and layout
# -----------------------------------------------------------------------------

$(eval $(call top_stage,8_cts,cts.tcl,$(TOP_OUT)/7_place.odb $(TOP_FUNC_SDC) $(TOP_BANK_LIB_SS) $(TOP_BANK_LIB_FF) $(TOP_PORT_REF)))
$(eval $(call top_stage,9_grt,global_route.tcl,$(TOP_OUT)/8_cts.odb))
$(eval $(call top_stage,10_drt,detail_route.tcl,$(TOP_OUT)/9_grt.odb))
# The flavour swaps are chosen in one session and applied to the router's
# database in another, which keeps every wire (trim.tcl).
.PHONY: top-10_trim top-10_trim-run
top-10_trim:
	$(call top_when_changed,$(TOP_FLOW)/trim.tcl $(TOP_FLOW)/trim_apply.tcl $(TOP_FLOW)/setup.tcl $(TOP_PORT_REF) $(TOP_OUT)/10_drt.odb $(TOP_BANK_LIB_SS) $(TOP_BANK_LIB_TT) $(TOP_BANK_LIB_FF),$(TOP_OUT)/10_trim.stamp)

top-10_trim-run:
	$(TOP_OPENROAD) $(TOP_FLOW)/trim.tcl > $(TOP_OUT)/logs/10_trim.log 2>&1
	$(TOP_OPENROAD) $(TOP_FLOW)/trim_apply.tcl > $(TOP_OUT)/logs/10_trim_apply.log 2>&1

# Repair with new cells on the routed database, and its detailed route,
# which eco_route.sh starts again in a new session after each DRT-1231.
$(eval $(call top_stage_extracted,10_eco,eco.tcl,10_trim,$(TOP_BANK_LIB_SS) $(TOP_BANK_LIB_TT) $(TOP_BANK_LIB_FF) $(TOP_PORT_REF)))

.PHONY: top-10_eco_route top-10_eco_route-run
top-10_eco_route:
	$(call top_when_changed,$(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/eco_route.sh $(TOP_FLOW)/setup.tcl $(TOP_OUT)/10_eco_pre.odb,$(TOP_OUT)/10_eco_route.stamp)

top-10_eco_route-run:
	cd $(TOP_OUT) && $(TOP_ENV) TOP_ROUTE_STAGE=10_eco $(TOP_FLOW)/eco_route.sh openroad -no_init -no_splash -exit \
	    -threads $(TOP_THREADS) $(TOP_FLOW)/eco_route.tcl > $(TOP_OUT)/logs/10_eco_route_attempts.log 2>&1

# Flavour swaps for slew and setup on the final routes, chosen in one
# session and applied to the router's database in another (swap.tcl).
.PHONY: top-10_swap top-10_swap-run
top-10_swap:
	$(call top_when_changed,$(TOP_FLOW)/swap.tcl $(TOP_FLOW)/swap_apply.tcl $(TOP_FLOW)/setup.tcl $(TOP_PORT_REF) $(TOP_OUT)/10_eco.odb $(TOP_BANK_LIB_SS) $(TOP_BANK_LIB_TT) $(TOP_BANK_LIB_FF),$(TOP_OUT)/10_swap.stamp)

top-10_swap-run:
	$(TOP_OPENROAD) $(TOP_FLOW)/swap.tcl > $(TOP_OUT)/logs/10_swap.log 2>&1
	$(TOP_OPENROAD) $(TOP_FLOW)/swap_apply.tcl > $(TOP_OUT)/logs/10_swap_apply.log 2>&1

# Buffers on the nets that the swaps left over the slew limit, and the
# detailed route of the nets that they change
$(eval $(call top_stage_extracted,10_slew_pre,slew.tcl,10_swap,$(TOP_BANK_LIB_SS) $(TOP_BANK_LIB_TT) $(TOP_BANK_LIB_FF)))

.PHONY: top-10_slew_route top-10_slew_route-run
top-10_slew_route:
	$(call top_when_changed,$(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/eco_route.sh $(TOP_FLOW)/setup.tcl $(TOP_OUT)/10_slew_pre.odb,$(TOP_OUT)/10_slew_route.stamp)

top-10_slew_route-run:
	cd $(TOP_OUT) && $(TOP_ENV) TOP_ROUTE_STAGE=10_slew $(TOP_FLOW)/eco_route.sh openroad -no_init -no_splash -exit \
	    -threads $(TOP_THREADS) $(TOP_FLOW)/eco_route.tcl > $(TOP_OUT)/logs/10_slew_route_attempts.log 2>&1

# The router's pass limit and thread count change its result, so they join
# the inputs of its stages.
top-10_drt top-10_eco_route top-10_slew_route: TOP_STAMP_EXTRA = passes=$(TOP_DRT_ITERATIONS) threads=$(TOP_DRT_THREADS)
top-10_drt-run top-10_eco_route-run top-10_slew_route-run: TOP_THREADS = $(TOP_DRT_THREADS)

$(eval $(call top_stage,11_final,final.tcl,$(TOP_OUT)/10_slew.odb $(TOP_BANK_LIB_TT) $(TOP_PORT_REF)))

.PHONY: top-cts top-route top-final top-gds top-gds-run top-final-image top-final-image-run

top-cts: top-place
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-8_cts

top-route: top-cts
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-9_grt
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-10_drt
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-10_trim
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-10_eco
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-10_eco_route
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-10_swap
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-10_slew_pre
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-10_slew_route

top-final: top-route
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-11_final
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-gds
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/rules.mk top-final-image

# The partition layout is taken from the partition flow. Another file can be
# named on make's command line (TOP_BANK_GDS=...).
top-gds:
	$(call top_when_changed,$(TOP_OUT)/final.def $(TOP_FLOW)/gds.py $(TOP_BANK_LEF) $(TOP_BANK_GDS),$(TOP_OUT)/final_gds.stamp)

top-gds-run:
	$${PYTHON_EXE:-python3} $(TOP_FLOW)/gds.py $(TOP_OUT)/final.def $(TOP_ROOT)/build/platform/asap7 \
	    $(TOP_BANK_LEF) $(TOP_BANK_GDS) $(TOP_OUT)/final.gds > $(TOP_OUT)/logs/final_gds.log 2>&1

top-final-image:
	$(call top_when_changed,$(TOP_OUT)/final.def $(TOP_FLOW)/image.py,$(TOP_OUT)/final_png.stamp)

top-final-image-run:
	$${PYTHON_EXE:-python3} $(TOP_FLOW)/image.py $(TOP_OUT)/final.def $(TOP_ROOT)/build/platform/asap7 \
	    $(TOP_BANK_LEF) $(TOP_OUT)/final.png > $(TOP_OUT)/logs/final_image.log 2>&1
