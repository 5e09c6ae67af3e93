# ==========================================================================
# lp.mk
# Release 1.2: memory clock gates on the grade's bank field
# ==========================================================================

LP             := $(BUILD)/lp
LP_SRC         := $(LP)/src
LP_REF_SRC     := $(LP)/ref
LP_PATCH       := lp/rtl.patch
LP_RTL          = $(addprefix $(LP_SRC)/,$(sort $(RTL) rtl/bank_slice.sv))
LP_REF_RTL      = $(addprefix $(LP_REF_SRC)/,$(RTL))
LP_SDC         := constraints/func.sdc
LP_HOOKS       := tools/lp_hooks.tcl
LP_COMMON      := $(FAST_COMMON) lp/settings.tcl $(LP_HOOKS)
LP_SCENES      := $(FAST_SCENES) lp/settings.tcl $(LP_HOOKS) $(LP_SDC)
LP_STAGE        = FLOW_HOOKS=$(LP_HOOKS) /usr/bin/time -f '%e' -o $(@D)/runtime.txt

.PHONY: lp-sources lp-synth lp-floorplan lp-place lp-cts lp-route lp-eco

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

# Release 1.2's RTL is the grade's with the gated memory wrappers. The
# same patch on release 1.1's copy gives the reference of the first proof
# of sameness, which has no crossbar slices.
$(LP)/sources.stamp: $(FAST_SRC)/patched FORCE
	$(call stamp,$(FAST_RTL) $(COUNT_RTL) $(LP_PATCH))

lp-sources: $(LP_SRC)/patched
$(LP_SRC)/patched: $(LP)/sources.stamp
	rm -rf $(LP_SRC) $(LP_REF_SRC)
	mkdir -p $(LP_SRC) $(LP_REF_SRC)
	cp -r $(FAST_SRC)/rtl $(LP_SRC)/
	cp -r $(COUNT_SRC)/rtl $(LP_REF_SRC)/
	patch -s -p1 -d $(LP_SRC) < $(LP_PATCH)
	patch -s -p1 -d $(LP_REF_SRC) < $(LP_PATCH)
	@touch $@

# --------------------------------------------------------------------------
# Stamps
# --------------------------------------------------------------------------

$(LP)/synth/inputs.stamp: $(LP_SRC)/patched FORCE
	$(call stamp,$(LP_RTL) $(LP_SDC) $(SYNTH_SCRIPT) tools/tools.mk)

$(LP)/floorplan/inputs.stamp: $(LP)/synth/drawknife.v FORCE
	$(call stamp,$< $(LP_SDC) $(LP_COMMON) $(FAST_FLOORPLAN))

$(LP)/place/inputs.stamp: $(LP)/floorplan/drawknife.def FORCE
	$(call stamp,$< $(LP_SDC) $(LP_COMMON) $(FAST_PLACE))

$(LP)/cts/inputs.stamp: $(LP)/place/drawknife.def FORCE
	$(call stamp,$< $(LP_SCENES) lp/cts.tcl $(REPORTS))

$(LP)/route/inputs.stamp: $(LP)/cts/drawknife.def FORCE
	$(call stamp,$< $(LP_SCENES) fast/route.tcl $(REPORTS))

$(LP)/eco/inputs.stamp: $(LP)/route/drawknife.def FORCE
	$(call stamp,$< $(LP_SCENES) fast/eco.tcl fast/lvt_swap.tcl flow/port_buffers.tcl $(REPORTS))

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# Synthesis is release 1.0's, at its own effort for 680 ps.
lp-synth: $(LP)/synth/drawknife.v
$(LP)/synth/drawknife.v: $(LP)/synth/inputs.stamp
	$(SYNTHESIS) $(SYNTH_SCRIPT) $(@D) $(LP_SDC) $(LP_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log

lp-floorplan: $(LP)/floorplan/drawknife.def
$(LP)/floorplan/drawknife.def: $(LP)/floorplan/inputs.stamp
	FLOW_HOOKS=$(LP_HOOKS) FLOW_NETLIST=$(LP)/synth/drawknife.v FLOW_OUT=$(@D) \
	    $(LAYOUT) fast/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	@cat $(@D)/outline.rpt $(@D)/regions.rpt

lp-place: $(LP)/place/drawknife.def
$(LP)/place/drawknife.def: $(LP)/place/inputs.stamp
	FLOW_HOOKS=$(LP_HOOKS) FLOW_IN=$(LP)/floorplan FLOW_OUT=$(@D) \
	    $(LAYOUT) fast/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	@cat $(@D)/timing.rpt

lp-cts: $(LP)/cts/drawknife.def
$(LP)/cts/drawknife.def: $(LP)/cts/inputs.stamp
	FLOW_IN=$(LP)/place FLOW_OUT=$(@D) \
	    $(LP_STAGE) $(LAYOUT) lp/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	@cat $(@D)/scenes.rpt $(@D)/macro_clocks.rpt
	@sed -n '1,/^clock slew/p' $(@D)/clocks.rpt

lp-route: $(LP)/route/drawknife.def
$(LP)/route/drawknife.def: $(LP)/route/inputs.stamp
	FLOW_IN=$(LP)/cts FLOW_OUT=$(@D) \
	    $(LP_STAGE) $(LAYOUT) fast/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@cat $(@D)/routing.rpt $(@D)/scenes.rpt
	@sed -n '1,/^clock slew/p' $(@D)/clocks.rpt

lp-eco: $(LP)/eco/drawknife.def
$(LP)/eco/drawknife.def: $(LP)/eco/inputs.stamp
	FLOW_IN=$(LP)/route FLOW_OUT=$(@D) \
	    $(LP_STAGE) $(LAYOUT) fast/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@cat $(@D)/eco.rpt $(@D)/routing.rpt $(@D)/scenes.rpt

# --------------------------------------------------------------------------
# Memory clock gate sizes
# --------------------------------------------------------------------------

.PHONY: lp-gate-size
lp-gate-size:
	@mkdir -p $(LP)/gate_size
	for corner in ss tt; do \
	    GATE_CORNER=$$corner GATE_SIZE_OUT=$(LP)/gate_size/gate_size_$$corner.rpt \
	        openroad -exit -no_splash lp/gate_size.tcl > $(LP)/gate_size/gate_size_$$corner.log 2>&1 \
	        || { tail -20 $(LP)/gate_size/gate_size_$$corner.log; exit 1; }; \
	done
	@cat $(LP)/gate_size/gate_size_ss.rpt $(LP)/gate_size/gate_size_tt.rpt
# --------------------------------------------------------------------------
# Equivalence and early sign-off
# --------------------------------------------------------------------------

LP_EQUIV      := $(LP)/equiv
LP_SIGNOFF    := signoff run signoff/drawknife_lp.toml -j 8

.PHONY: lp-equiv lp-equiv-rtl lp-early test-lp-flow test-lp-floorplan test-lp-lanes test-lp-early test-lp-equiv

# The newest netlist against the synthesized one, and that against release
# 1.2's RTL, as the grade's fast-equiv does.
lp-equiv: $(LP)/place/drawknife.def
	rm -rf $(LP_EQUIV)
	mkdir -p $(LP_EQUIV)/in/lib
	FLOW_IN=$(dir $(LP_FINAL)) FLOW_OUT=$(LP_EQUIV)/in/net.v \
	    $(LAYOUT) flow/equiv_netlist.tcl > $(LP_EQUIV)/netlist.log 2>&1 || { tail -20 $(LP_EQUIV)/netlist.log; exit 1; }
	FLOW_NETLIST=$(LP)/synth/drawknife.v FLOW_OUT=$(LP_EQUIV)/in/synth.v \
	    $(LAYOUT) flow/equiv_netlist.tcl > $(LP_EQUIV)/synth_netlist.log 2>&1 || { tail -20 $(LP_EQUIV)/synth_netlist.log; exit 1; }
	cp -r $(LP)/synth/stages $(LP_EQUIV)/in/stages
	$(call equiv_check,$(realpath $(LP))/equiv,$(LP_RTL))

# The first proof of sameness: release 1.2's synthesized netlist against
# release 1.1's RTL with the gated wrappers and their enables, the macros
# boxed, so that every box pin is driven alike in both.
lp-equiv-rtl: $(LP)/synth/drawknife.v
	rm -rf $(LP)/equiv_rtl
	mkdir -p $(LP)/equiv_rtl/in/lib
	FLOW_NETLIST=$< FLOW_OUT=$(LP)/equiv_rtl/in/synth.v \
	    $(LAYOUT) flow/equiv_netlist.tcl > $(LP)/equiv_rtl/netlist.log 2>&1 || { tail -20 $(LP)/equiv_rtl/netlist.log; exit 1; }
	cp -r $(LP)/synth/stages $(LP)/equiv_rtl/in/stages
	$(call equiv_rtl_check,$(realpath $(LP))/equiv_rtl,$(LP_REF_RTL))

# The sign-off's constraint and tap checks on the placed layout.
lp-early: $(LP)/place/drawknife.def
	$(LP_SIGNOFF) --early $< --out $(BUILD)/signoff/lp-early

test-lp-flow: lp-route

test-lp-floorplan: lp-place
	$(MAKE) --no-print-directory lp-check

test-lp-lanes: lp-place
	$(MAKE) --no-print-directory lp-check-lanes

test-lp-early: lp-early

test-lp-equiv: lp-place
	$(MAKE) --no-print-directory lp-equiv lp-equiv-rtl

# --------------------------------------------------------------------------
# GDS, views and feed points
# --------------------------------------------------------------------------

# As the grade's, from release 1.2's ECO layout. Release 1.2 is timed with
# release 1.0's constraints, so release 1.1's views script serves as it is.
.PHONY: lp-gds lp-views lp-power-sources

$(LP)/gds/inputs.stamp: $(LP)/eco/drawknife.def FORCE
	$(call stamp,$< flow/gds.py)

lp-gds: $(LP)/gds/drawknife.gds
$(LP)/gds/drawknife.gds: $(LP)/gds/inputs.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(LP)/eco/drawknife.def -rd out_file=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd top=drawknife > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	@grep 'gds.py:' $(@D)/gds.log

$(LP)/views/inputs.stamp: $(LP)/eco/drawknife.def FORCE
	$(call stamp,$< $(LP_SDC) $(SHIFT_SDC) flow/settings.tcl flow/views.tcl flow/lef_supplies.tcl \
	    eco/count/views.tcl eco/count/derate_model.py)

lp-views: $(LP)/views/drawknife_ff.lib $(LP)/gds/drawknife.gds
$(LP)/views/drawknife_ff.lib: $(LP)/views/inputs.stamp
	cp $(LP)/eco/drawknife.odb $(LP)/eco/drawknife.def $(@D)/
	grep -v '^set_driving_cell' $(LP_SDC) > $(@D)/drawknife_views.sdc
	for corner in ss ff tt; do \
	    FLOW_IN=$(LP)/eco FLOW_OUT=$(@D) VIEW_CORNER=$$corner \
	        $(LAYOUT) eco/count/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	        || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	@cat $(@D)/clock_slew_*.rpt
	@grep -h -E 'lef_supplies:|derate_model.py:' $(@D)/views_ss.log $(@D)/views_ff.log $(@D)/views_tt.log
	@ls -l $(@D)

# The views read back against the flat layout, flat and through the
# models at SS and FF, by release 1.1's read-back, since both are timed at
# 680 ps with release 1.0's constraints.
.PHONY: lp-views-readback
lp-views-readback: $(LP)/views/drawknife_ff.lib
	rm -rf $(LP)/views_readback
	mkdir -p $(LP)/views_readback
	for corner in ss ff; do \
	    for source in flat model; do \
	        FLOW_IN=$(LP)/views FLOW_OUT=$(LP)/views_readback VIEW_CORNER=$$corner PORT_TIMING=$$source \
	            $(LAYOUT) eco/count/port_timing.tcl > $(LP)/views_readback/$${source}_$$corner.log 2>&1 \
	            || { tail -20 $(LP)/views_readback/$${source}_$$corner.log; exit 1; }; \
	    done; \
	done
	python3 eco/count/port_compare.py $(LP)/views_readback

lp-power-sources: $(LP)/eco/drawknife.def flow/power_sources.tcl
	FLOW_HOOKS=$(LP_HOOKS) FLOW_IN=$(LP)/eco FLOW_OUT=lp/power_sources.toml \
	    $(LAYOUT) flow/power_sources.tcl > $(LP)/eco/power_sources.log 2>&1 || { tail -20 $(LP)/eco/power_sources.log; exit 1; }
	@grep -c M9 lp/power_sources.toml

# --------------------------------------------------------------------------
# Figure
# --------------------------------------------------------------------------

.PHONY: lp-layout-figure
lp-layout-figure: flow/units.tcl flow/unit_table.tcl flow/unit_image.py
	@test -s $(LP)/route/drawknife.def || { echo "no routed layout in $(LP)/route"; exit 1; }
	@mkdir -p doc/figures
	IMAGE_DEF=$(LP)/route/drawknife.def IMAGE_TABLE=$(LP)/route/cell_units.txt openroad -exit -no_splash -threads 4 \
	    flow/unit_table.tcl > $(LP)/route/cell_units.log 2>&1 || { tail -20 $(LP)/route/cell_units.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/unit_image.py -rd table=$(LP)/route/cell_units.txt \
	    -rd out_file=doc/figures/layout_lp.png > $(LP)/route/layout_figure.log 2>&1 \
	    || { tail -20 $(LP)/route/layout_figure.log; exit 1; }
	@grep 'unit_image.py:' $(LP)/route/layout_figure.log

# --------------------------------------------------------------------------
# Memory gate timing from the sign-off
# --------------------------------------------------------------------------

# After a whole sign-off of release 1.2: the setup slack of each gate's
# enable at SS and the worst hold at each macro's inputs at FF, as the
# sign-off timed them, and the slew at each macro clock pin on the
# sign-off's layout and parasitics at all three corners.
LP_SIGNOFF_DIR ?= $(BUILD)/signoff/drawknife_lp

.PHONY: lp-gate-report
lp-gate-report:
	@mkdir -p $(LP)/gate_report
	python3 lp/gate_report.py $(LP_SIGNOFF_DIR) > $(LP)/gate_report/gate_timing.rpt
	for corner in SS FF TT; do \
	    SLEW_CORNER=$$corner SLEW_SIGNOFF=$(LP_SIGNOFF_DIR) SLEW_OUT=$(LP)/gate_report/clock_pin_slew_$$corner.rpt \
	        openroad -exit -no_splash lp/clock_pin_slew.tcl > $(LP)/gate_report/clock_pin_slew_$$corner.log 2>&1 \
	        || { tail -20 $(LP)/gate_report/clock_pin_slew_$$corner.log; exit 1; }; \
	done
	@cat $(LP)/gate_report/gate_timing.rpt $(LP)/gate_report/clock_pin_slew_*.rpt

include lp/checks.mk
include lp/proofs.mk
