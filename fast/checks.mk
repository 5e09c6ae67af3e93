# ==========================================================================
# checks.mk
# Own checks of the 1.6 GHz grade
# ==========================================================================

FAST            ?= $(BUILD)/fast
FAST_SDC        ?= constraints/fast_func.sdc
FAST_DB         ?= $(FAST)/eco/drawknife.odb
FAST_CHAINS     ?= $(FAST)/place/scan_chains.rpt
FAST_NETLIST    ?= $(FAST)/synth/drawknife.v
FAST_CHECKS_OUT ?= $(FAST)/checks

# --------------------------------------------------------------------------
# Own checks on the grade's layout
# --------------------------------------------------------------------------

# The grade's RTL is its own patched copy of release 1.1's, and its scan chains are
# recorded at placement.
FAST_CHECKS = FINAL_DB=$(FAST_DB) RTL_DIR=$(FAST_SRC)/rtl SCAN_CHAINS=$(FAST_CHAINS) \
              CHECK_SYNTH=$(FAST_NETLIST) CHECKS_OUT=$(FAST_CHECKS_OUT) FUNC_SDC=$(FAST_SDC)

.PHONY: fast-check-own fast-check-scan fast-check-reset fast-check-loop fast-check-layout-figures

fast-check-own fast-check-scan fast-check-reset fast-check-loop fast-check-layout-figures:
	@$(MAKE) --no-print-directory $(patsubst fast-%,%,$@) $(FAST_CHECKS)

# --------------------------------------------------------------------------
# Placed-design check
# --------------------------------------------------------------------------

# The check of make check at placement, with the grade's utilization and
# each lane's registers held to its region.
.PHONY: fast-check

# It reads the grade's newest database, so that CI can run it on the placed
# layout; the region boxes are kept only in the database. fast-check holds
# utilization, macros, pins, layers and scan chains, and fast-check-lanes
# each lane's spread against its box.
.PHONY: fast-check-lanes
fast-check:
	CHECK_LAYOUT=$(FAST_FINAL) CHECK_PART=layout $(LAYOUT) fast/check_floorplan.tcl

fast-check-lanes:
	CHECK_LAYOUT=$(FAST_FINAL) CHECK_PART=lanes $(LAYOUT) fast/check_floorplan.tcl
