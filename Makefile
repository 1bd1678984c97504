# =============================================================================
# Makefile
# Build, test and sign-off entry points of pheasant-mtu
# =============================================================================

ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_JOBS ?= 6
SIGNOFF_OUT  := $(ROOT)/build/signoff

.DEFAULT_GOAL := ci

include flow/mtu_bank/rules.mk
include flow/mtu_top/rules.mk
include flow/checks.mk
include flow/sim.mk

.PHONY: ci refmodel bench early-bank early-top model views signoff clean

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Reference model, the bench of the top with coverage, the partition through
# placement with its floorplan check, the early constraint checks of both
# levels, and the metal rules on both floorplans after their supply grids
# (and on a bad case). Mutants join the bench check once every run passes
# and take about 30 minutes (signoff/pending).
ci: refmodel bench bank-check early-bank early-top check-metal-plan check-metal-fail

refmodel:
	python3 -m unittest discover -s model -p 'test_*.py' -v

bench:
	signoff run signoff/mtu_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_bench

early-bank: bank-place
	signoff run signoff/mtu_bank.toml -j 4 --early build/mtu_bank/7_place.odb --out $(SIGNOFF_OUT)/early_bank

early-top: top-synth
	signoff run signoff/mtu_top.toml -j 4 -D bank_views=views_synth --early build/mtu_top/1_synth.v --out $(SIGNOFF_OUT)/early_top

# The top reads the partition as a hardened block through its views
top-synth: bank-synth-views
top-floorplan: bank-place-views
top-cts: bank-views
top-final: bank-final

# -----------------------------------------------------------------------------
# Outside CI
# -----------------------------------------------------------------------------

model:
	bash model/run_models.sh

views: bank-views

# Both levels to GDS, then sign-off of each level and the own checks. Every
# judgement runs even after one fails, and the target fails if any did. Under
# make -j 2 the top's synthesis and placement run beside the partition's
# clock tree and routing, which they do not need.
signoff:
	$(SUBMAKE) bank-views top-final
	@failed=""; \
	signoff run signoff/mtu_bank.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mtu_bank || failed="$$failed mtu_bank"; \
	signoff run signoff/mtu_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mtu_top || failed="$$failed mtu_top"; \
	$(SUBMAKE) check-own || failed="$$failed check-own"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and the own checks passed"

clean:
	rm -rf build/mtu_bank build/mtu_top build/signoff build/platform
