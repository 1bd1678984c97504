# =============================================================================
# checks.mk
# Own layout, timing and netlist checks beside sign-off
# =============================================================================

CHECKS_OUT ?= $(ROOT)/build/checks
CASES      := $(ROOT)/tests/cases

# A recipe line that names $(MAKE) runs even under make -n, and the flows'
# own lines then rewrite logs and stamps. Steps that start flows or checks
# call make through this variable instead, so make -n only lists them.
SUBMAKE = $(MAKE) --no-print-directory

# -----------------------------------------------------------------------------
# Final design
# -----------------------------------------------------------------------------

# Netlists and parasitics as sign-off writes them, databases from the flows
TOP_NETLIST  ?= $(ROOT)/build/signoff/mtu_top/layout/final.v
BANK_NETLIST ?= $(ROOT)/build/signoff/mtu_bank/layout/final.v
TOP_SPEF     ?= $(ROOT)/build/signoff/mtu_top/parasitics/{corner}.spef
BANK_SPEF    ?= $(ROOT)/build/signoff/mtu_bank/parasitics/{corner}.spef
TOP_DB       ?= $(ROOT)/build/mtu_top/final.odb
BANK_DB      ?= $(ROOT)/build/mtu_bank/final.odb

FLAT_STA      := python3 $(ROOT)/scripts/flat_sta.py
TOP_FLOORPLAN := openroad -python -exit $(ROOT)/scripts/check_top_floorplan.py
VT_SHARE      := python3 $(ROOT)/scripts/vt_share.py

OWN_CHECKS := check-flat check-top-floorplan check-vt check-power-sources check-router check-route-markers \
              check-metal-top check-metal-bank check-scan-shift-bank check-scan-shift-top check-reset-x

.PHONY: check-own check-own-fail route-markers-table $(OWN_CHECKS)

# -----------------------------------------------------------------------------
# All own checks
# -----------------------------------------------------------------------------

# Every check runs even after one fails. Each prints one summary line
# (NAME: PASS or FAIL, with its figures) and writes JSON to CHECKS_OUT.
check-own:
	@mkdir -p $(CHECKS_OUT)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(SUBMAKE) $$check > $(CHECKS_OUT)/$$check.log 2>&1 || failed="$$failed $$check"; \
	    grep -E '^[a-z_]+( \([a-z_]+\))?: (PASS|FAIL)' $(CHECKS_OUT)/$$check.log \
	        || echo "$$check: FAIL, no summary, see $(CHECKS_OUT)/$$check.log"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-own: failed$$failed"; exit 1; fi; \
	echo "check-own: all passed"

# -----------------------------------------------------------------------------
# Timing across the hierarchy
# -----------------------------------------------------------------------------

# Setup, hold and clock insertion at SS, TT and FF in one session each
check-flat:
	$(FLAT_STA) timing insertion \
	    --top-netlist $(TOP_NETLIST) --block-netlist $(BANK_NETLIST) \
	    --top-spef '$(TOP_SPEF)' --block-spef '$(BANK_SPEF)' \
	    --timing-json $(CHECKS_OUT)/flat_timing.json --insertion-json $(CHECKS_OUT)/clock_insertion.json \
	    --log-dir $(CHECKS_OUT)/flat

# -----------------------------------------------------------------------------
# Floorplan and cell mix
# -----------------------------------------------------------------------------

check-top-floorplan:
	$(TOP_FLOORPLAN) $(TOP_DB) $(BANK_DB) $(CHECKS_OUT)/top_floorplan.json

check-vt:
	$(VT_SHARE) $(TOP_NETLIST) $(BANK_NETLIST) $(CHECKS_OUT)/vt_share.json

# The drop analysis of the top must be fed at the bumps that the grid drew
POWER_SOURCES := python3 $(ROOT)/scripts/power_sources.py

check-power-sources:
	$(POWER_SOURCES) --check $(ROOT)/build/mtu_top/bumps.txt $(ROOT)/signoff/mtu_top.toml

# -----------------------------------------------------------------------------
# Router markers at the top
# -----------------------------------------------------------------------------

# Reads the marker count of the top's last route, that of the slew stage,
# from the flow's own router's log and report. The router drew the wires,
# so this is not an independent check of the rules.
ROUTER_MARKERS := python3 $(ROOT)/scripts/router_markers.py
TOP_ROUTE_LOG  ?= $(ROOT)/build/mtu_top/logs/10_slew_route.log
TOP_ROUTE_DRC  ?= $(ROOT)/build/mtu_top/reports/10_slew_drc.rpt

check-router:
	$(ROUTER_MARKERS) $(TOP_ROUTE_LOG) $(TOP_ROUTE_DRC) $(CHECKS_OUT)/router_markers.json

# -----------------------------------------------------------------------------
# Markers of sign-off's routing check at the top
# -----------------------------------------------------------------------------

# Sign-off's routing check keeps only the markers that its checker finds at
# each of its tile sizes, and its pending rows name a rule and a layer, not a
# place. This check holds every marker of every tile size's report and of
# violations.txt, by rule, layer, sources and place, to the table
# signoff/mtu_top.route_markers.txt: each must be listed, each listed as false
# must be judged false again on the merged metal, and each miss must give
# its cause.
ROUTE_MARKERS  = $${PYTHON_EXE:-python3} $(ROOT)/scripts/route_markers.py
PLATFORM_LEF   = $(ROOT)/build/platform/asap7/lef
ROUTE_LEFS     = --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                 $(foreach lef,$(wildcard $(PLATFORM_LEF)/asap7sc7p5t_*.lef $(PLATFORM_LEF)/fakeram*.lef) \
                     $(ROOT)/build/mtu_bank/views_place/mtu_bank.lef,--lef $(lef))
TOP_ROUTING    ?= $(ROOT)/build/signoff/mtu_top/routing
TOP_LAYOUT_DEF ?= $(ROOT)/build/signoff/mtu_top/layout/final.def
ROUTE_TABLE    := $(ROOT)/signoff/mtu_top.route_markers.txt

check-route-markers:
	$(ROUTE_MARKERS) check --routing $(TOP_ROUTING) --def $(TOP_LAYOUT_DEF) $(ROUTE_LEFS) --table $(ROUTE_TABLE)

# Writes the table anew from a sign-off run (each marker not judged false
# becomes a miss with ROUTE_CAUSE); not part of check-own
route-markers-table:
	$(ROUTE_MARKERS) classify --routing $(TOP_ROUTING) --def $(TOP_LAYOUT_DEF) $(ROUTE_LEFS) --table $(ROUTE_TABLE) \
	    --cause "$(ROUTE_CAUSE)"

# -----------------------------------------------------------------------------
# Width multiples and gaps at short edges, whole die
# -----------------------------------------------------------------------------

# Sign-off's DRC reads only some windows of a large die, and its deck's
# filters drop the errors of the M2, M3, M8 and M9 rules that depend on the
# lengths of the facing edges. This check reads all the metal of each final
# GDS (scripts/metal_rules.py says what it measures and what it leaves out).
METAL_RULES = $${PYTHON_EXE:-python3} $(ROOT)/scripts/metal_rules.py
PLATFORM_LYT = $(ROOT)/build/platform/asap7/KLayout/asap7.lyt
METAL_LEFS   = --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
               $(foreach lef,$(wildcard $(PLATFORM_LEF)/asap7sc7p5t_*.lef $(PLATFORM_LEF)/fakeram*.lef),--lef $(lef))
TOP_GDS  ?= $(ROOT)/build/mtu_top/final.gds
BANK_GDS ?= $(ROOT)/build/mtu_bank/final.gds

check-metal-top:
	$(METAL_RULES) $(TOP_GDS) --top mtu_top --need M2,M3,M4,M5,M6,M7,M8,M9 --json $(CHECKS_OUT)/metal_rules_top.json

check-metal-bank:
	$(METAL_RULES) $(BANK_GDS) --top mtu_bank --need M2,M3,M4,M5,M6 --json $(CHECKS_OUT)/metal_rules_bank.json

# The same rules on the metal that the floorplans draw before any cell is
# placed (pins, supply grids, the partition's abstract at the top), from
# each level's database after its supply grid. Part of CI.
.PHONY: check-metal-plan
check-metal-plan: top-floorplan bank-place
	@mkdir -p $(CHECKS_OUT)
	echo 'read_db $(ROOT)/build/mtu_top/4_pdn.odb; write_def $(CHECKS_OUT)/top_4_pdn.def' \
	    | openroad -no_init -no_splash -exit > $(CHECKS_OUT)/top_4_pdn_def.log 2>&1
	echo 'read_db $(ROOT)/build/mtu_bank/4_pdn.odb; write_def $(CHECKS_OUT)/bank_4_pdn.def' \
	    | openroad -no_init -no_splash -exit > $(CHECKS_OUT)/bank_4_pdn_def.log 2>&1
	$(METAL_RULES) $(CHECKS_OUT)/top_4_pdn.def --top mtu_top --lyt $(PLATFORM_LYT) $(METAL_LEFS) \
	    --lef $(ROOT)/build/mtu_bank/views_place/mtu_bank.lef \
	    --need M2,M3,M4,M5,M6,M7,M8,M9 --json $(CHECKS_OUT)/metal_rules_top_plan.json
	$(METAL_RULES) $(CHECKS_OUT)/bank_4_pdn.def --top mtu_bank --lyt $(PLATFORM_LYT) $(METAL_LEFS) \
	    --need M2,M3,M4,M5,M6 --json $(CHECKS_OUT)/metal_rules_bank_plan.json

# -----------------------------------------------------------------------------
# Each check fails on a bad input
# -----------------------------------------------------------------------------

# $(call expect_failure,NAME,COMMAND,LINE[,LINE]): COMMAND must exit non-zero
# and print each LINE (a grep pattern), so that a failure for another reason,
# such as a missing tool, does not count.
define expect_failure
@mkdir -p $(FAIL_OUT)
@status=0; $(2) > $(FAIL_OUT)/$(1).log 2>&1 || status=$$?; \
if [ $$status -eq 0 ]; then \
    echo "FAIL  $(1): the check passed a bad input"; exit 1; fi; \
for line in '$(3)' $(if $(4),'$(4)') $(if $(5),'$(5)'); do \
    if ! grep -q -e "$$line" $(FAIL_OUT)/$(1).log; then \
        echo "FAIL  $(1): exit $$status without '$$line'"; \
        tail -5 $(FAIL_OUT)/$(1).log; exit 1; fi; \
    grep -e "$$line" $(FAIL_OUT)/$(1).log; \
done; \
echo "PASS  $(1): failed as expected (exit $$status)"
endef

FAIL_OUT   := $(CHECKS_OUT)/fail
LATE_CLOCK := --top-netlist $(CASES)/late_clock_top.v --block-netlist $(CASES)/late_clock_bank.v \
              --sdc $(CASES)/late_clock.sdc

# A clock chain of twelve buffers ahead of one capture flop
FAIL_FLAT := $(FLAT_STA) timing insertion $(LATE_CLOCK) \
             --top-spef $(CASES)/late_clock_top.spef --block-spef $(CASES)/late_clock_bank.spef \
             --timing-json $(FAIL_OUT)/flat_timing.json --insertion-json $(FAIL_OUT)/clock_insertion.json \
             --log-dir $(FAIL_OUT)/flat

FAIL_SPEF := $(FLAT_STA) timing $(LATE_CLOCK) \
             --top-spef '$(CASES)/late_clock_top_{corner}.spef' --block-spef $(CASES)/late_clock_bank.spef \
             --timing-json $(FAIL_OUT)/flat_timing_spef.json --log-dir $(FAIL_OUT)/spef

FAIL_CHANNEL := $(TOP_FLOORPLAN) $(CASES)/wide_channel_top.def $(CASES)/sparse_bank.def \
                $(FAIL_OUT)/top_floorplan_channel.json $(CASES)/bank_outline.lef

FAIL_OUTLINE := $(TOP_FLOORPLAN) $(CASES)/long_outline_top.def $(CASES)/sparse_bank.def \
                $(FAIL_OUT)/top_floorplan_outline.json $(CASES)/bank_outline.lef

FAIL_BUMPS := $(POWER_SOURCES) --check $(CASES)/moved_bump.txt $(ROOT)/signoff/mtu_top.toml

FAIL_VT := $(VT_SHARE) $(CASES)/slvt_heavy_top.v $(CASES)/late_clock_bank.v $(FAIL_OUT)/vt_share.json

# Real violations listed as false (two wires 12 nm apart, line ends 12 and
# 10 nm apart diagonally, two ends 20 nm apart on one track, a 10 nm gap in
# one net, a lone 9 nm patch) and one marker left out of the table
ROUTE_CASE := $(CASES)/route_markers
FAIL_ROUTE_MARKERS = $(ROUTE_MARKERS) check --routing $(ROUTE_CASE) --def $(ROUTE_CASE)/final.def \
                     --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef --table $(ROUTE_CASE)/table.txt

FAIL_ROUTER := $(ROUTER_MARKERS) $(CASES)/router_capped.log $(CASES)/router_capped.rpt $(FAIL_OUT)/router_markers.json

# A 64 nm M7 pin beside a 32 nm one, 48 nm of M4 and 64 nm of M6, a line end
# 20 nm from a long M2 side (and one at 26 nm, kept), tips of M2 28 nm
# apart, an M2 tip 20 nm from the end of a standard cell's M2 pin (and one
# at 31 nm, kept), M3 squares of 30 nm 26 nm apart, M2 corners 14 nm apart,
# an M8 end 42 nm from a strap; M5 of 72 nm, M7 of 544 nm, two M2 wires of
# two nets that meet end to end and two M2 pads 8 nm apart on one cell pin
# (one polygon each once merged) are kept
FAIL_METAL = $(METAL_RULES) $(CASES)/metal_rules/bad.def --top metal_bad --lyt $(PLATFORM_LYT) \
             --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef --lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
             --json $(FAIL_OUT)/metal_rules.json

.PHONY: check-metal-fail
check-metal-fail: bank-platform
	$(call expect_failure,metal-rules,$(FAIL_METAL),^metal_rules: FAIL. M2.S.2 1; M2.S.4 2; M2.S.6 1; M3.S.3 1; M4.W.3 1; M6.W.3 1; M7.W.3 1; M8.S.2 1 ,^FAIL  M7.W.3: 1. worst width 64 nm. at .1.016. 0.3. um,^FAIL  M2.S.4: 2. worst gap 20 nm. edges 18 and 18 nm. at .16.446. 16.117. um)

check-own-fail: check-sim-fail check-metal-fail
	$(call expect_failure,flat,$(FAIL_FLAT),^FAIL  SS hold WNS -,^FAIL  TT insertion .* at capture/CLK)
	$(call expect_failure,flat-spef,$(FAIL_SPEF),no SPEF .*late_clock_top_SS.spef)
	$(call expect_failure,top-channel,$(FAIL_CHANNEL),u_bank0 to u_bank1 is 14.000 um)
	$(call expect_failure,top-outline,$(FAIL_OUTLINE),^FAIL  outline .*ratio 2.197,^FAIL  utilization .*14.9%)
	$(call expect_failure,vt-share,$(FAIL_VT),^FAIL  SLVT 41.4%)
	$(call expect_failure,power-sources,$(FAIL_BUMPS),^power_sources: FAIL)
	$(call expect_failure,router,$(FAIL_ROUTER),^router_markers: FAIL. 2 violations after pass 3,^FAIL  Lef58EolKeepOut M2: 1)
	$(call expect_failure,route-markers,$(FAIL_ROUTE_MARKERS),^route_markers: FAIL. 6 markers: 0 listed false and judged false,^FAIL  not listed: Lef58EolKeepOut/M2: padnet)
