# ==========================================================================
# checks.mk
# Own checks of release 1.2
# ==========================================================================

LP_DB          ?= $(LP)/eco/drawknife.odb
LP_CHAINS      ?= $(LP)/place/scan_chains.rpt
LP_NETLIST     ?= $(LP)/synth/drawknife.v
LP_CHECKS_OUT  ?= $(LP)/checks

# --------------------------------------------------------------------------
# Own checks on release 1.2's layout
# --------------------------------------------------------------------------

LP_CHECKS = FINAL_DB=$(LP_DB) RTL_DIR=$(LP_SRC)/rtl SCAN_CHAINS=$(LP_CHAINS) \
            CHECK_SYNTH=$(LP_NETLIST) CHECKS_OUT=$(LP_CHECKS_OUT) FUNC_SDC=$(LP_SDC)

.PHONY: lp-check-own lp-check-scan lp-check-reset lp-check-loop lp-check-layout-figures

lp-check-own lp-check-scan lp-check-reset lp-check-loop lp-check-layout-figures:
	@$(MAKE) --no-print-directory $(patsubst lp-%,%,$@) $(LP_CHECKS)

# --------------------------------------------------------------------------
# Placed-design check
# --------------------------------------------------------------------------

# The grade's check on release 1.2's newest database: utilization,
# macros, pins, layers and scan chains, and each lane's spread against
# its box.
LP_FINAL = $(firstword $(wildcard $(LP)/eco/drawknife.odb $(LP)/route/drawknife.odb \
                                  $(LP)/cts/drawknife.odb) $(LP)/place/drawknife.odb)

.PHONY: lp-check lp-check-lanes
lp-check:
	CHECK_LAYOUT=$(LP_FINAL) CHECK_PART=layout $(LAYOUT) fast/check_floorplan.tcl

lp-check-lanes:
	CHECK_LAYOUT=$(LP_FINAL) CHECK_PART=lanes $(LAYOUT) fast/check_floorplan.tcl
