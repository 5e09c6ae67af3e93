# ==========================================================================
# count.mk
# Release 1.1 candidate count, built as an ECO on 1.0
# ==========================================================================

COUNT          := $(BUILD)/count
COUNT_SRC      := $(COUNT)/src
COUNT_PATCHES  := $(sort $(wildcard eco/count/*.patch))
COUNT_RTL       = $(addprefix $(COUNT_SRC)/,$(RTL))

.PHONY: count-sources count-synth

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

# The 1.0 sources are copied and patched under build/, so that rtl/, model/
# and tb/ keep building release 1.0.
$(COUNT)/sources.stamp: FORCE
	$(call stamp,$(RTL) $(wildcard model/*.py) $(wildcard tb/*.sv tb/models/*.sv) $(COUNT_PATCHES))

count-sources: $(COUNT_SRC)/patched
$(COUNT_SRC)/patched: $(COUNT)/sources.stamp
	rm -rf $(COUNT_SRC)
	mkdir -p $(COUNT_SRC)
	cp -r rtl model tb $(COUNT_SRC)/
	for patch in $(COUNT_PATCHES); do patch -s -p1 -d $(COUNT_SRC) < $$patch || exit 1; done
	@touch $@

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------

$(COUNT)/synth/inputs.stamp: $(COUNT_SRC)/patched FORCE
	$(call stamp,$(COUNT_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk)

count-synth: $(COUNT)/synth/drawknife.v
$(COUNT)/synth/drawknife.v: $(COUNT)/synth/inputs.stamp
	$(SYNTHESIS) $(SYNTH_SCRIPT) $(@D) $(FUNC_SDC) $(COUNT_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log

# --------------------------------------------------------------------------
# Vectors of release 1.1
# --------------------------------------------------------------------------

.PHONY: count-cases count-vectors count-test-model count-test-vectors

# The release 1.0 cases with the count in every result are written at build
# time. The count cases are committed under tests/cases/count, and
# count-vectors writes them again.
count-cases: $(COUNT)/cases/written
$(COUNT)/cases/written: $(COUNT_SRC)/patched
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 $(COUNT_SRC)/model/gen_cases.py --out $(@D) > $(COUNT)/cases.log 2>&1 || { tail -20 $(COUNT)/cases.log; exit 1; }
	@touch $@

count-vectors: $(COUNT_SRC)/patched
	python3 $(COUNT_SRC)/model/gen_cases.py

count-test-model: $(COUNT_SRC)/patched
	python3 $(COUNT_SRC)/model/test_model.py

count-test-vectors: $(COUNT_SRC)/patched
	python3 $(COUNT_SRC)/model/gen_cases.py --check

# --------------------------------------------------------------------------
# Own checks on the ECO layout
# --------------------------------------------------------------------------

COUNT_CHECKS = FINAL_DB=$(COUNT)/eco/drawknife.odb RTL_DIR=$(COUNT_SRC)/rtl \
               SCAN_CHAINS=$(COUNT)/eco/scan_chains.rpt CHECK_SYNTH=$(COUNT)/synth/drawknife.v \
               CHECKS_OUT=$(COUNT)/checks

.PHONY: count-check-own count-check-scan count-check-reset count-check-loop count-check-layout-figures

count-check-own count-check-scan count-check-reset count-check-loop count-check-layout-figures:
	@$(MAKE) --no-print-directory $(patsubst count-%,%,$@) $(COUNT_CHECKS)

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

.PHONY: count-gds count-views

$(COUNT)/gds/inputs.stamp: $(COUNT)/eco/drawknife.def FORCE
	$(call stamp,$< flow/gds.py)

count-gds: $(COUNT)/gds/drawknife.gds
$(COUNT)/gds/drawknife.gds: $(COUNT)/gds/inputs.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(COUNT)/eco/drawknife.def -rd out_file=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd top=drawknife > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	@grep 'gds.py:' $(@D)/gds.log

$(COUNT)/views/inputs.stamp: $(COUNT)/eco/drawknife.def FORCE
	$(call stamp,$< $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl flow/views.tcl flow/lef_supplies.tcl \
	    eco/count/views.tcl eco/count/derate_model.py)

# The same set as make views, from the ECO layout, with the models' delay
# arcs derated as sign-off times the block; eco/count/views.tcl says how.
count-views: $(COUNT)/views/drawknife_ff.lib $(COUNT)/gds/drawknife.gds
$(COUNT)/views/drawknife_ff.lib: $(COUNT)/views/inputs.stamp
	cp $(COUNT)/eco/drawknife.odb $(COUNT)/eco/drawknife.def $(@D)/
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(@D)/drawknife_views.sdc
	for corner in ss ff tt; do \
	    FLOW_IN=$(COUNT)/eco FLOW_OUT=$(@D) VIEW_CORNER=$$corner \
	        $(LAYOUT) eco/count/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	        || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	@cat $(@D)/clock_slew_*.rpt
	@grep -h -E 'lef_supplies:|derate_model.py:' $(@D)/views_ss.log $(@D)/views_ff.log $(@D)/views_tt.log
	@ls -l $(@D)
