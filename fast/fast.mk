# ==========================================================================
# fast.mk
# Release 2.0: the 1.6 GHz grade, release 1.1's logic laid out anew
# ==========================================================================

FAST           := $(BUILD)/fast
FAST_SRC       := $(FAST)/src
FAST_PATCHES   := $(sort $(wildcard fast/*.patch))
FAST_RTL        = $(addprefix $(FAST_SRC)/,$(sort $(RTL) rtl/bank_slice.sv))
FAST_SDC       := constraints/fast_func.sdc
FAST_SYNTH     := tools/fast_synth.tcl $(SYNTH_SCRIPT)
FAST_HOOKS     := tools/fast_hooks.tcl
FAST_COMMON    := $(FLOW_COMMON) fast/load.tcl fast/settings.tcl tools/layout_hooks.tcl $(FAST_HOOKS)
FAST_FLOORPLAN := fast/floorplan.tcl fast/regions.tcl fast/field.tcl fast/crossbar_cone.tcl fast/pins.tcl flow/units.tcl \
                  flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
FAST_PLACE     := fast/place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/report_paths.tcl
FAST_SCENES    := flow/settings.tcl fast/settings.tcl flow/corners.tcl flow/modes.tcl flow/rc.tcl \
                  flow/supplies.tcl tools/layout_hooks.tcl $(FAST_HOOKS) $(FAST_SDC) $(SHIFT_SDC)
FAST_STAGE      = FLOW_HOOKS=$(FAST_HOOKS) /usr/bin/time -f '%e' -o $(@D)/runtime.txt

.PHONY: fast-sources fast-synth fast-floorplan fast-place fast-cts fast-route fast-eco

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

# The grade's RTL is release 1.1's patched copy with the grade's own
# patches on top, so that rtl/ and the copy of release 1.1 stay as they are.
# The testbench and model stay release 1.1's.
$(FAST)/sources.stamp: $(COUNT_SRC)/patched FORCE
	$(call stamp,$(COUNT_RTL) $(FAST_PATCHES))

fast-sources: $(FAST_SRC)/patched
$(FAST_SRC)/patched: $(FAST)/sources.stamp
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(COUNT_SRC)/rtl $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SRC) < $$patch || exit 1; done
	@touch $@

# --------------------------------------------------------------------------
# Stamps
# --------------------------------------------------------------------------

$(FAST)/synth/inputs.stamp: $(FAST_SRC)/patched FORCE
	$(call stamp,$(FAST_RTL) $(FAST_SDC) $(FAST_SYNTH) tools/tools.mk)

$(FAST)/floorplan/inputs.stamp: $(FAST)/synth/drawknife.v FORCE
	$(call stamp,$< $(FAST_SDC) $(FAST_COMMON) $(FAST_FLOORPLAN))

$(FAST)/place/inputs.stamp: $(FAST)/floorplan/drawknife.def FORCE
	$(call stamp,$< $(FAST_SDC) $(FAST_COMMON) $(FAST_PLACE))

$(FAST)/cts/inputs.stamp: $(FAST)/place/drawknife.def FORCE
	$(call stamp,$< $(FAST_SCENES) $(CTS))

$(FAST)/route/inputs.stamp: $(FAST)/cts/drawknife.def FORCE
	$(call stamp,$< $(FAST_SCENES) fast/route.tcl $(REPORTS))

$(FAST)/eco/inputs.stamp: $(FAST)/route/drawknife.def FORCE
	$(call stamp,$< $(FAST_SCENES) fast/eco.tcl fast/lvt_swap.tcl flow/port_buffers.tcl $(REPORTS))

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

fast-synth: $(FAST)/synth/drawknife.v
$(FAST)/synth/drawknife.v: $(FAST)/synth/inputs.stamp
	$(SYNTHESIS) tools/fast_synth.tcl $(@D) $(FAST_SDC) $(FAST_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log

fast-floorplan: $(FAST)/floorplan/drawknife.def
$(FAST)/floorplan/drawknife.def: $(FAST)/floorplan/inputs.stamp
	FLOW_HOOKS=$(FAST_HOOKS) FLOW_NETLIST=$(FAST)/synth/drawknife.v FLOW_OUT=$(@D) \
	    $(LAYOUT) fast/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	@cat $(@D)/outline.rpt $(@D)/regions.rpt

fast-place: $(FAST)/place/drawknife.def
$(FAST)/place/drawknife.def: $(FAST)/place/inputs.stamp
	FLOW_HOOKS=$(FAST_HOOKS) FLOW_IN=$(FAST)/floorplan FLOW_OUT=$(@D) \
	    $(LAYOUT) fast/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	@cat $(@D)/timing.rpt

fast-cts: $(FAST)/cts/drawknife.def
$(FAST)/cts/drawknife.def: $(FAST)/cts/inputs.stamp
	FLOW_IN=$(FAST)/place FLOW_OUT=$(@D) \
	    $(FAST_STAGE) $(LAYOUT) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	@cat $(@D)/scenes.rpt $(@D)/macro_clocks.rpt
	@sed -n '1,/^clock slew/p' $(@D)/clocks.rpt

fast-route: $(FAST)/route/drawknife.def
$(FAST)/route/drawknife.def: $(FAST)/route/inputs.stamp
	FLOW_IN=$(FAST)/cts FLOW_OUT=$(@D) \
	    $(FAST_STAGE) $(LAYOUT) fast/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@cat $(@D)/routing.rpt $(@D)/scenes.rpt
	@sed -n '1,/^clock slew/p' $(@D)/clocks.rpt

fast-eco: $(FAST)/eco/drawknife.def
$(FAST)/eco/drawknife.def: $(FAST)/eco/inputs.stamp
	FLOW_IN=$(FAST)/route FLOW_OUT=$(@D) \
	    $(FAST_STAGE) $(LAYOUT) fast/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@cat $(@D)/eco.rpt $(@D)/routing.rpt $(@D)/scenes.rpt

# --------------------------------------------------------------------------
# Equivalence, early sign-off and checks
# --------------------------------------------------------------------------

include fast/checks.mk

# The grade's newest layout: the routed database once it exists, else the
# one with its clock tree, else the placed one.
FAST_FINAL     = $(firstword $(wildcard $(FAST)/eco/drawknife.odb $(FAST)/route/drawknife.odb \
                                        $(FAST)/cts/drawknife.odb) $(FAST)/place/drawknife.odb)
FAST_EQUIV    := $(FAST)/equiv
FAST_SIGNOFF  := signoff run signoff/drawknife_fast.toml -j 8

.PHONY: fast-equiv fast-early test-fast-flow test-fast-floorplan test-fast-lanes test-fast-early test-fast-equiv

# The newest netlist against the synthesized one, and that against the
# patched RTL, as release 1.1's count-equiv does.
fast-equiv: $(FAST)/place/drawknife.def
	rm -rf $(FAST_EQUIV)
	mkdir -p $(FAST_EQUIV)/in/lib
	FLOW_IN=$(dir $(FAST_FINAL)) FLOW_OUT=$(FAST_EQUIV)/in/net.v \
	    $(LAYOUT) flow/equiv_netlist.tcl > $(FAST_EQUIV)/netlist.log 2>&1 || { tail -20 $(FAST_EQUIV)/netlist.log; exit 1; }
	FLOW_NETLIST=$(FAST)/synth/drawknife.v FLOW_OUT=$(FAST_EQUIV)/in/synth.v \
	    $(LAYOUT) flow/equiv_netlist.tcl > $(FAST_EQUIV)/synth_netlist.log 2>&1 || { tail -20 $(FAST_EQUIV)/synth_netlist.log; exit 1; }
	cp -r $(FAST)/synth/stages $(FAST_EQUIV)/in/stages
	$(call equiv_check,$(realpath $(FAST))/equiv,$(FAST_RTL))

# The grade's synthesized netlist against release 1.1's RTL. With
# fast-equiv's proof of the same netlist against the grade's RTL, this shows
# that the crossbar slices change only logic within one stage.
.PHONY: fast-equiv-rtl
fast-equiv-rtl: $(FAST)/synth/drawknife.v
	rm -rf $(FAST)/equiv_rtl
	mkdir -p $(FAST)/equiv_rtl/in/lib
	FLOW_NETLIST=$< FLOW_OUT=$(FAST)/equiv_rtl/in/synth.v \
	    $(LAYOUT) flow/equiv_netlist.tcl > $(FAST)/equiv_rtl/netlist.log 2>&1 || { tail -20 $(FAST)/equiv_rtl/netlist.log; exit 1; }
	cp -r $(FAST)/synth/stages $(FAST)/equiv_rtl/in/stages
	$(call equiv_rtl_check,$(realpath $(FAST))/equiv_rtl,$(COUNT_RTL))

# The sign-off's constraint and tap checks on the placed layout.
fast-early: $(FAST)/place/drawknife.def
	$(FAST_SIGNOFF) --early $< --out $(BUILD)/signoff/fast-early

test-fast-flow: fast-route

test-fast-floorplan: fast-place
	$(MAKE) --no-print-directory fast-check

test-fast-lanes: fast-place
	$(MAKE) --no-print-directory fast-check-lanes

test-fast-early: fast-early

test-fast-equiv: fast-place
	$(MAKE) --no-print-directory fast-equiv

# --------------------------------------------------------------------------
# Track budget
# --------------------------------------------------------------------------

# Routing demand against free tracks across the bank field, and each lane's
# bank read wire, from the placed layout or any other database in TRACK_DB.
TRACK_DB       ?= $(FAST)/place/drawknife.odb
TRACK_BUDGET   := $(FAST)/track_budget

.PHONY: fast-track-budget
fast-track-budget:
	@mkdir -p $(TRACK_BUDGET)
	@rm -f $(TRACK_BUDGET)/track_budget.rpt
	TRACK_DB=$(TRACK_DB) TRACK_REPORT=$(TRACK_BUDGET)/track_budget.rpt \
	    $(LAYOUT) fast/track_budget.tcl > $(TRACK_BUDGET)/track_budget.log 2>&1 \
	    || { tail -20 $(TRACK_BUDGET)/track_budget.log; exit 1; }
	@cat $(TRACK_BUDGET)/track_budget.rpt

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# The grade's GDS and hand-off views come from its ECO layout, as release
# 1.1's do: the same scripts, with the grade's hooks and
# constraints, and the models' delay arcs derated as the sign-off times the
# block.
.PHONY: fast-gds fast-views

$(FAST)/gds/inputs.stamp: $(FAST)/eco/drawknife.def FORCE
	$(call stamp,$< flow/gds.py)

fast-gds: $(FAST)/gds/drawknife.gds
$(FAST)/gds/drawknife.gds: $(FAST)/gds/inputs.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(FAST)/eco/drawknife.def -rd out_file=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd top=drawknife > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	@grep 'gds.py:' $(@D)/gds.log

$(FAST)/views/inputs.stamp: $(FAST)/eco/drawknife.def FORCE
	$(call stamp,$< $(FAST_SDC) $(SHIFT_SDC) flow/settings.tcl fast/settings.tcl $(FAST_HOOKS) flow/views.tcl \
	    flow/lef_supplies.tcl fast/views.tcl eco/count/views.tcl eco/count/derate_model.py)

fast-views: $(FAST)/views/drawknife_ff.lib $(FAST)/gds/drawknife.gds
$(FAST)/views/drawknife_ff.lib: $(FAST)/views/inputs.stamp
	cp $(FAST)/eco/drawknife.odb $(FAST)/eco/drawknife.def $(@D)/
	grep -v '^set_driving_cell' $(FAST_SDC) > $(@D)/drawknife_views.sdc
	for corner in ss ff tt; do \
	    FLOW_IN=$(FAST)/eco FLOW_OUT=$(@D) VIEW_CORNER=$$corner \
	        $(LAYOUT) fast/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	        || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	@cat $(@D)/clock_slew_*.rpt
	@grep -h -E 'lef_supplies:|derate_model.py:' $(@D)/views_ss.log $(@D)/views_ff.log $(@D)/views_tt.log
	@ls -l $(@D)

# Supply feed points of the grade's sign-off, from its final grid by
# release 1.0's generator.
.PHONY: fast-power-sources
fast-power-sources: $(FAST)/eco/drawknife.def flow/power_sources.tcl
	FLOW_IN=$(FAST)/eco FLOW_OUT=fast/power_sources.toml \
	    $(LAYOUT) flow/power_sources.tcl > $(FAST)/eco/power_sources.log 2>&1 || { tail -20 $(FAST)/eco/power_sources.log; exit 1; }
	@grep -c M9 fast/power_sources.toml

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

# The README's picture of the grade, as make layout_figure draws release
# 1.0's, from the grade's newest routed layout as it stands (the route stage
# writes it before extraction, also where the router left violations).
.PHONY: fast-layout-figure
fast-layout-figure: flow/units.tcl flow/unit_table.tcl flow/unit_image.py
	@test -s $(FAST)/route/drawknife.def || { echo "no routed layout in $(FAST)/route"; exit 1; }
	@mkdir -p doc/figures
	IMAGE_DEF=$(FAST)/route/drawknife.def IMAGE_TABLE=$(FAST)/route/cell_units.txt openroad -exit -no_splash -threads 4 \
	    flow/unit_table.tcl > $(FAST)/route/cell_units.log 2>&1 || { tail -20 $(FAST)/route/cell_units.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/unit_image.py -rd table=$(FAST)/route/cell_units.txt \
	    -rd out_file=doc/figures/layout_fast.png > $(FAST)/route/layout_figure.log 2>&1 \
	    || { tail -20 $(FAST)/route/layout_figure.log; exit 1; }
	@grep 'unit_image.py:' $(FAST)/route/layout_figure.log

# --------------------------------------------------------------------------
# IR estimate
# --------------------------------------------------------------------------

# Static drop of both rails on a placed layout at SS, vectorless, fed at
# the sign-off's M9 points: for comparing grids on one placement, while the
# sign-off judges the drop on its workload.
.PHONY: fast-ir-estimate

FAST_FLOORPLAN += fast/pdn.tcl
FAST_IR_DB     ?= $(FAST)/place/drawknife.odb
FAST_IR_OUT    ?= $(FAST)/ir_estimate
FAST_IR_FEED   ?=

fast-ir-estimate:
	mkdir -p $(FAST_IR_OUT)
	FLOW_HOOKS=$(FAST_HOOKS) IR_DB=$(FAST_IR_DB) IR_SOURCES=$(FAST_IR_FEED) FLOW_OUT=$(FAST_IR_OUT) \
	    $(LAYOUT) fast/ir_estimate.tcl > $(FAST_IR_OUT)/ir_estimate.log 2>&1 \
	    || { tail -20 $(FAST_IR_OUT)/ir_estimate.log; exit 1; }
	@cat $(FAST_IR_OUT)/ir_estimate.rpt
