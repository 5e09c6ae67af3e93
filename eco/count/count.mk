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

# The placed-design check of make check, on the ECO layout: chains from
# scan_in to scan_out within one flop of each other, with every scan flop.
.PHONY: count-check
count-check: $(COUNT)/eco/drawknife.def
	CHECK_STAGE=place CHECK_DEF=$< $(LAYOUT) flow/check_floorplan.tcl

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

# --------------------------------------------------------------------------
# Layout ECO
# --------------------------------------------------------------------------

# The count logic goes into 1.0's final routed database: the cones of the
# new and changed registers are copied from the patched netlist, placed
# beside their loads with every 1.0 cell held, and only touched nets are
# routed again.
COUNT_ECO      := $(COUNT)/eco
COUNT_HOOKS    := tools/count_hooks.tcl
COUNT_LAYOUT   := eco/count/layout.tcl eco/count/scan_enable_slew.tcl eco/count/cones.py flow/scan_swap.tcl $(COUNT_HOOKS)

.PHONY: count-eco count-eco-figure

$(COUNT_ECO)/inputs.stamp: $(BUILD)/eco/drawknife.def $(COUNT)/synth/drawknife.v FORCE
	$(call stamp,$(BUILD)/eco/drawknife.def $(BUILD)/eco/drawknife.odb $(BUILD)/synth/drawknife.v \
	    $(COUNT)/synth/drawknife.v $(SCENES) $(REPORTS) $(COUNT_LAYOUT))

count-eco: $(COUNT_ECO)/drawknife.def
$(COUNT_ECO)/drawknife.def: $(COUNT_ECO)/inputs.stamp
	python3 eco/count/cones.py $(BUILD)/synth/drawknife.v $(COUNT)/synth/drawknife.v \
	    $(FLOW_HOME)/platforms/asap7 $(@D) > $(@D)/cones.log 2>&1 || { tail -20 $(@D)/cones.log; exit 1; }
	FLOW_IN=$(BUILD)/eco FLOW_OUT=$(@D) COUNT_CONES=$(@D)/cones.tcl COUNT_HOOKS=$(COUNT_HOOKS) \
	    $(STAGE) $(LAYOUT) eco/count/layout.tcl > $(@D)/layout.log 2>&1 || { tail -20 $(@D)/layout.log; exit 1; }
	@cat $(@D)/routing.rpt $(@D)/scenes.rpt $(@D)/scan_chains.rpt $(@D)/timing_round.rpt $(@D)/scan_enable.rpt
	@sed -n '1,/^clock slew/p' $(@D)/clocks.rpt

# The ECO's cells on the layout, coloured by function group; the committed
# figure is drawn coarse to stay small.
count-eco-figure: $(COUNT_ECO)/drawknife.def eco/count/eco_image.tcl flow/png_note.tcl
	@mkdir -p doc/figures
	IMAGE_DEF=$< IMAGE_TABLE=$(COUNT_ECO)/eco_cells.rpt IMAGE_OUT=$(abspath doc/figures/eco_cells.png) \
	    IMAGE_RESOLUTION=0.4 $(PICTURE) eco/count/eco_image.tcl > $(COUNT_ECO)/figure.log 2>&1 \
	    || { tail -20 $(COUNT_ECO)/figure.log; exit 1; }
	@grep 'eco_image.tcl:' $(COUNT_ECO)/figure.log
	@test -s doc/figures/eco_cells.png

# --------------------------------------------------------------------------
# Equivalence of release 1.1
# --------------------------------------------------------------------------

# The ECO's final netlist against the patched netlist, and that against the
# patched RTL, as 1.0's equiv does, in the real folder behind build/.
COUNT_EQUIV    := $(COUNT)/equiv

.PHONY: count-equiv

count-equiv: $(COUNT_ECO)/drawknife.def
	rm -rf $(COUNT_EQUIV)
	mkdir -p $(COUNT_EQUIV)/in/lib
	FLOW_IN=$(COUNT_ECO) FLOW_OUT=$(COUNT_EQUIV)/in/net.v \
	    $(LAYOUT) flow/equiv_netlist.tcl > $(COUNT_EQUIV)/netlist.log 2>&1 || { tail -20 $(COUNT_EQUIV)/netlist.log; exit 1; }
	FLOW_NETLIST=$(COUNT)/synth/drawknife.v FLOW_OUT=$(COUNT_EQUIV)/in/synth.v \
	    $(LAYOUT) flow/equiv_netlist.tcl > $(COUNT_EQUIV)/synth_netlist.log 2>&1 || { tail -20 $(COUNT_EQUIV)/synth_netlist.log; exit 1; }
	cp -r $(COUNT)/synth/stages $(COUNT_EQUIV)/in/stages
	$(call equiv_check,$(realpath $(COUNT))/equiv,$(COUNT_RTL))

# --------------------------------------------------------------------------
# Pictures of release 1.1
# --------------------------------------------------------------------------

.PHONY: count-layout-figure

# The README's picture, as make layout_figure draws release 1.0's. Cells
# of the ECO carry no unit in their names and take the unit of the cells
# around them.
count-layout-figure: $(COUNT)/eco/drawknife.def flow/units.tcl flow/unit_table.tcl flow/unit_image.py
	@mkdir -p doc/figures
	IMAGE_DEF=$< IMAGE_TABLE=$(COUNT)/eco/cell_units.txt openroad -exit -no_splash -threads 4 \
	    flow/unit_table.tcl > $(COUNT)/eco/cell_units.log 2>&1 || { tail -20 $(COUNT)/eco/cell_units.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/unit_image.py -rd table=$(COUNT)/eco/cell_units.txt \
	    -rd out_file=doc/figures/layout_count.png > $(COUNT)/eco/layout_figure.log 2>&1 \
	    || { tail -20 $(COUNT)/eco/layout_figure.log; exit 1; }
	@grep 'unit_image.py:' $(COUNT)/eco/layout_figure.log
