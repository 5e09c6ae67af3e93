# ==========================================================================
# checks.mk
# Own checks of drawknife beyond the sign-off run
# ==========================================================================

.PHONY: check-own check-scan check-reset check-loop check-layout-figures

OWN_CHECKS   := check-scan check-reset check-loop check-layout-figures
CHECKS_OUT    = $(BUILD)/checks

# The newest layout: the ECO database once it exists, else the routed one,
# the one with its clock tree, or the placed one.
FINAL_DB     = $(firstword $(wildcard $(BUILD)/eco/drawknife.odb $(BUILD)/route/drawknife.odb \
                                      $(BUILD)/cts/drawknife.odb) $(BUILD)/place/drawknife.odb)
FINAL_DEF    = $(FINAL_DB:.odb=.def)
FINAL_STAGE  = $(notdir $(patsubst %/,%,$(dir $(FINAL_DB))))
SCAN_CHAINS  = $(BUILD)/place/scan_chains.rpt
CHECK_SYNTH  = $(BUILD)/synth/drawknife.v

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check-scan:
	@LAYOUT="$(LAYOUT)" checks/scan_shift.sh $(FINAL_DB) $(SCAN_CHAINS) $(CHECKS_OUT)/scan

check-reset:
	@LAYOUT="$(LAYOUT)" checks/reset_state.sh $(RTL_DIR) $(CHECK_SYNTH) $(FINAL_DB) $(CHECKS_OUT)/reset

# The exceptions are matched against the loop in a session of their own,
# because the markers set there can't be taken back reliably.
check-loop:
	@mkdir -p $(CHECKS_OUT)/loop
	@test -f $(FINAL_DB) || { echo "check-loop: $(FINAL_DB) is missing"; exit 1; }
	@echo "check-loop: timing $(FINAL_DB) ($(FINAL_STAGE)) at SS with $(FUNC_SDC)"
	@failed=0; \
	for part in loop_exceptions loop_slack; do \
	    log=$(CHECKS_OUT)/loop/$$part.log; \
	    LOOP_DB=$(FINAL_DB) LOOP_STAGE=$(FINAL_STAGE) LOOP_SDC=$(FUNC_SDC) LOOP_OUT=$(CHECKS_OUT)/loop \
	        $(LAYOUT) checks/$$part.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -vE '^(\[INFO|read |wrote |generated-by)' $$log; \
	    if [ $$status -ne 0 ]; then \
	        failed=1; \
	        grep -q '^check-loop:' $$log || echo "check-loop: $$part ended with status $$status"; \
	    fi; \
	done; \
	exit $$failed

check-layout-figures:
	@python3 checks/vt_share.py $(FINAL_DEF)

# --------------------------------------------------------------------------
# All of them
# --------------------------------------------------------------------------

# Each check runs even when an earlier one failed; the last line counts them.
check-own:
	@pass=0; fail=0; failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check; then pass=$$((pass + 1)); \
	    else fail=$$((fail + 1)); failed="$$failed $$check"; fi; \
	    echo "=== $$check: $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
