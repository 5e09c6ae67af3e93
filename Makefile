# ==========================================================================
# Makefile
# Build stages of drawknife from RTL to placed layout
# ==========================================================================

include tools/tools.mk
include tools/four_state.mk
-include checks/checks.mk

SHELL       := /bin/bash
BUILD       := build
RTL_DIR     ?= rtl
RTL         := $(sort $(wildcard $(RTL_DIR)/*.sv))
FUNC_SDC    := constraints/func.sdc
SHIFT_SDC   := constraints/shift.sdc

FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/rc.tcl
FLOORPLAN   := flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE       := flow/place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/report_paths.tcl
GROUTE      := flow/global_route.tcl flow/report_paths.tcl

SCENES      := flow/settings.tcl flow/corners.tcl flow/modes.tcl flow/rc.tcl flow/supplies.tcl \
               $(LAYOUT_HOOKS) $(FUNC_SDC) $(SHIFT_SDC)
REPORTS     := flow/report_paths.tcl flow/report_scenes.tcl flow/report_clocks.tcl flow/report_routing.tcl
CTS         := flow/cts.tcl $(REPORTS)
ROUTE       := flow/route.tcl $(REPORTS)
ECO         := flow/eco.tcl $(REPORTS)

# Each later stage runs with the hooks and records its wall time.
STAGE        = FLOW_HOOKS=$(LAYOUT_HOOKS) /usr/bin/time -f '%e' -o $(@D)/runtime.txt

PICTURE     := QT_QPA_PLATFORM=offscreen openroad -gui -no_splash

include eco/count/count.mk
include fast/fast.mk
include lp/lp.mk

.PHONY: all synth floorplan place global_route cts route eco gds views equiv power_sources images figure layout_figure routed_figure check signoff clean FORCE \
        test test-model test-vectors test-function test-flow test-floorplan test-early test-route test-equiv

all: place

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content and never on new dates.
# Each hash is written to a file of its own first, so that two make runs
# that reach one stamp at once never share or remove each other's file.
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); \
	{ echo "$(TOOL_VERSIONS)"; sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$@: inputs changed"; fi
endef

$(BUILD)/synth/inputs.stamp: FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk)

$(BUILD)/floorplan/inputs.stamp: $(BUILD)/synth/drawknife.v FORCE
	$(call stamp,$< $(FUNC_SDC) $(FLOW_COMMON) $(FLOORPLAN))

$(BUILD)/place/inputs.stamp: $(BUILD)/floorplan/drawknife.def FORCE
	$(call stamp,$< $(FUNC_SDC) $(FLOW_COMMON) $(PLACE))

$(BUILD)/global_route/inputs.stamp: $(BUILD)/place/drawknife.def FORCE
	$(call stamp,$< $(FUNC_SDC) $(FLOW_COMMON) $(GROUTE))

$(BUILD)/cts/inputs.stamp: $(BUILD)/place/drawknife.def FORCE
	$(call stamp,$< $(SCENES) $(CTS))

$(BUILD)/route/inputs.stamp: $(BUILD)/cts/drawknife.def FORCE
	$(call stamp,$< $(SCENES) $(ROUTE))

$(BUILD)/eco/inputs.stamp: $(BUILD)/route/drawknife.def FORCE
	$(call stamp,$< $(SCENES) $(ECO))

$(BUILD)/gds/inputs.stamp: $(BUILD)/eco/drawknife.def FORCE
	$(call stamp,$< flow/gds.py)

$(BUILD)/views/inputs.stamp: $(BUILD)/eco/drawknife.def FORCE
	$(call stamp,$< $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl flow/views.tcl flow/lef_supplies.tcl)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

synth: $(BUILD)/synth/drawknife.v
$(BUILD)/synth/drawknife.v: $(BUILD)/synth/inputs.stamp
	$(SYNTHESIS) $(SYNTH_SCRIPT) $(@D) $(FUNC_SDC) $(RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log

floorplan: $(BUILD)/floorplan/drawknife.def
$(BUILD)/floorplan/drawknife.def: $(BUILD)/floorplan/inputs.stamp
	FLOW_NETLIST=$(BUILD)/synth/drawknife.v FLOW_OUT=$(@D) \
	    $(LAYOUT) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	@cat $(@D)/outline.rpt

place: $(BUILD)/place/drawknife.def
$(BUILD)/place/drawknife.def: $(BUILD)/place/inputs.stamp
	FLOW_IN=$(BUILD)/floorplan FLOW_OUT=$(@D) \
	    $(LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	@cat $(@D)/timing.rpt

global_route: $(BUILD)/global_route/drawknife.guide
$(BUILD)/global_route/drawknife.guide: $(BUILD)/global_route/inputs.stamp
	FLOW_IN=$(BUILD)/place FLOW_OUT=$(@D) \
	    $(LAYOUT) flow/global_route.tcl > $(@D)/global_route.log 2>&1 || { tail -20 $(@D)/global_route.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(@D)/global_route.log | tee $(@D)/overflow.rpt
	@grep -q '^Total' $(@D)/overflow.rpt || { echo "global_route: no whole congestion report in $(@D)/global_route.log"; exit 1; }

cts: $(BUILD)/cts/drawknife.def
$(BUILD)/cts/drawknife.def: $(BUILD)/cts/inputs.stamp
	FLOW_IN=$(BUILD)/place FLOW_OUT=$(@D) \
	    $(STAGE) $(LAYOUT) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	@cat $(@D)/scenes.rpt $(@D)/macro_clocks.rpt
	@sed -n '1,/^clock slew/p' $(@D)/clocks.rpt

route: $(BUILD)/route/drawknife.def
$(BUILD)/route/drawknife.def: $(BUILD)/route/inputs.stamp
	FLOW_IN=$(BUILD)/cts FLOW_OUT=$(@D) \
	    $(STAGE) $(LAYOUT) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@cat $(@D)/routing.rpt $(@D)/scenes.rpt
	@sed -n '1,/^clock slew/p' $(@D)/clocks.rpt

eco: $(BUILD)/eco/drawknife.def
$(BUILD)/eco/drawknife.def: $(BUILD)/eco/inputs.stamp
	FLOW_IN=$(BUILD)/route FLOW_OUT=$(@D) \
	    $(STAGE) $(LAYOUT) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@cat $(@D)/routing.rpt $(@D)/scenes.rpt
	@sed -n '1,/^clock slew/p' $(@D)/clocks.rpt

# The cells keep their own layouts as instances; the fakeram macros have
# none in the platform and stay empty.
gds: $(BUILD)/gds/drawknife.gds
$(BUILD)/gds/drawknife.gds: $(BUILD)/gds/inputs.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/eco/drawknife.def -rd out_file=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd top=drawknife > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	@grep 'gds.py:' $(@D)/gds.log

# Each corner's views come from a session of its own; TT gives the clock
# slew that is held to 60 ps. The routed database goes with them as it
# stands, and the GDS stays where make gds writes it.
views: $(BUILD)/views/drawknife_ff.lib $(BUILD)/gds/drawknife.gds
$(BUILD)/views/drawknife_ff.lib: $(BUILD)/views/inputs.stamp
	cp $(BUILD)/eco/drawknife.odb $(BUILD)/eco/drawknife.def $(@D)/
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(@D)/drawknife_views.sdc
	FLOW_IN=$(BUILD)/eco FLOW_OUT=$(@D) VIEW_CORNER=ss \
	    $(LAYOUT) flow/views.tcl > $(@D)/views_ss.log 2>&1 || { tail -20 $(@D)/views_ss.log; exit 1; }
	FLOW_IN=$(BUILD)/eco FLOW_OUT=$(@D) VIEW_CORNER=ff \
	    $(LAYOUT) flow/views.tcl > $(@D)/views_ff.log 2>&1 || { tail -20 $(@D)/views_ff.log; exit 1; }
	FLOW_IN=$(BUILD)/eco FLOW_OUT=$(@D) VIEW_CORNER=tt \
	    $(LAYOUT) flow/views.tcl > $(@D)/views_tt.log 2>&1 || { tail -20 $(@D)/views_tt.log; exit 1; }
	@cat $(@D)/clock_slew_*.rpt
	@grep 'lef_supplies:' $(@D)/views_ss.log
	@ls -l $(@D)

# The final netlist against the RTL by way of the synthesized one, in the
# real folder behind build/.
equiv: $(BUILD)/eco/drawknife.def
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv/in/lib
	FLOW_IN=$(BUILD)/eco FLOW_OUT=$(BUILD)/equiv/in/net.v \
	    $(LAYOUT) flow/equiv_netlist.tcl > $(BUILD)/equiv/netlist.log 2>&1 || { tail -20 $(BUILD)/equiv/netlist.log; exit 1; }
	FLOW_NETLIST=$(BUILD)/synth/drawknife.v FLOW_OUT=$(BUILD)/equiv/in/synth.v \
	    $(LAYOUT) flow/equiv_netlist.tcl > $(BUILD)/equiv/synth_netlist.log 2>&1 || { tail -20 $(BUILD)/equiv/synth_netlist.log; exit 1; }
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/in/stages
	$(call equiv_check,$(realpath $(BUILD))/equiv,$(RTL))

# Supply feed points for the sign-off configuration, from the final grid.
power_sources: $(BUILD)/eco/drawknife.def flow/power_sources.tcl
	FLOW_IN=$(BUILD)/eco FLOW_OUT=flow/power_sources.toml \
	    $(LAYOUT) flow/power_sources.tcl > $(BUILD)/eco/power_sources.log 2>&1 || { tail -20 $(BUILD)/eco/power_sources.log; exit 1; }
	@grep -c M9 flow/power_sources.toml

# --------------------------------------------------------------------------
# Pictures and checks
# --------------------------------------------------------------------------

images: $(BUILD)/place/placed.png $(BUILD)/global_route/congestion.png

# The committed figure is drawn coarser to stay small.
figure: $(BUILD)/place/drawknife.def flow/image.tcl flow/units.tcl flow/png_note.tcl
	@mkdir -p doc/figures
	IMAGE_DEF=$< IMAGE_OUT=$(abspath doc/figures/placed.png) IMAGE_RESOLUTION=0.4 \
	    $(PICTURE) flow/image.tcl > $(BUILD)/place/figure.log 2>&1
	@test -s doc/figures/placed.png

# The routed layout, signal layers over the cells.
routed_figure: $(BUILD)/eco/drawknife.def flow/layout_image.tcl flow/png_note.tcl
	@mkdir -p doc/figures
	IMAGE_DEF=$< IMAGE_OUT=$(abspath doc/figures/routed.png) IMAGE_RESOLUTION=0.5 \
	    $(PICTURE) flow/layout_image.tcl > $(BUILD)/eco/routed_figure.log 2>&1
	@test -s doc/figures/routed.png

# The README's picture of the final layout: cells coloured by unit, macros
# named by role, a key, no wiring. openroad gives every cell its unit and
# KLayout draws.
layout_figure: $(BUILD)/eco/drawknife.def flow/units.tcl flow/unit_table.tcl flow/unit_image.py
	@mkdir -p doc/figures
	IMAGE_DEF=$< IMAGE_TABLE=$(BUILD)/eco/cell_units.txt openroad -exit -no_splash -threads 4 \
	    flow/unit_table.tcl > $(BUILD)/eco/cell_units.log 2>&1 || { tail -20 $(BUILD)/eco/cell_units.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/unit_image.py -rd table=$(BUILD)/eco/cell_units.txt \
	    -rd out_file=doc/figures/layout.png > $(BUILD)/eco/layout_figure.log 2>&1 \
	    || { tail -20 $(BUILD)/eco/layout_figure.log; exit 1; }
	@grep 'unit_image.py:' $(BUILD)/eco/layout_figure.log

$(BUILD)/place/placed.png: $(BUILD)/place/drawknife.def flow/image.tcl flow/units.tcl flow/png_note.tcl
	IMAGE_DEF=$< IMAGE_OUT=$(abspath $@) $(PICTURE) flow/image.tcl > $(@D)/image.log 2>&1
	@test -s $@

$(BUILD)/global_route/congestion.png: $(BUILD)/place/drawknife.def flow/congestion_image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_OUT=$(abspath $@) $(PICTURE) flow/congestion_image.tcl > $(@D)/image.log 2>&1
	@test -s $@

check:
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/floorplan/drawknife.def $(LAYOUT) flow/check_floorplan.tcl
	CHECK_STAGE=place     CHECK_DEF=$(BUILD)/place/drawknife.def     $(LAYOUT) flow/check_floorplan.tcl

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

SIGNOFF      := signoff run signoff/drawknife.toml -j 8
CI_FUNCTION  := lock,design,bench,coverage,mutants
CI_BENCH     := count-synth test-model test-vectors test-function count-test-model count-test-vectors test-count-function \
                test-four-state
CI_LAYOUT    := test-flow test-floorplan test-early test-route test-equiv test-count-eco test-count-floorplan \
                test-count-route test-count-equiv
CI_FAST      := test-fast-flow test-fast-floorplan test-fast-lanes test-fast-early test-fast-equiv
CI_LP        := test-lp-wrappers test-lp-flow test-lp-floorplan test-lp-early test-lp-equiv
CI_CHECKS    := $(CI_BENCH) $(CI_LAYOUT) $(CI_FAST) $(CI_LP)

# The bench group, the layout group of releases 1.0 and 1.1, the grade's
# group and release 1.2's run side by side, each check after the one before
# it even when that failed; the last line counts them all. A check that
# fails and has a row ci:CHECK in tb/pending counts as open, not failed; one
# that passes while listed fails, since its row must go. The patched
# sources that all four use are made first; the grade's layout and release
# 1.2's run on six threads each (fast/settings.tcl, lp/settings.tcl) beside
# release 1.0's eight.
test:
	@rm -rf $(BUILD)/ci
	@mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory count-sources lp-sources
	@$(MAKE) --no-print-directory -j 4 --output-sync=target ci-bench ci-layout ci-fast ci-lp || true
	@pass=$$(cat $(BUILD)/ci/*.result | grep -c '^pass '); \
	open=$$(grep -h '^open ' $(BUILD)/ci/*.result | cut -d' ' -f2 | tr '\n' ' '); \
	fail=$$(cat $(BUILD)/ci/*.result | grep -c '^fail '); \
	missing=""; \
	for check in $(CI_CHECKS); do grep -q " $$check\$$" $(BUILD)/ci/*.result || missing="$$missing $$check"; done; \
	failed=$$(grep -h '^fail ' $(BUILD)/ci/*.result | cut -d' ' -f2 | tr '\n' ' '); \
	[ -z "$$failed" ] || echo "failed: $$failed"; \
	[ -z "$$open" ] || echo "open, as tb/pending lists: $$open"; \
	[ -z "$$missing" ] || { echo "not run:$$missing"; fail=$$((fail + 1)); }; \
	echo "ci: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

.PHONY: ci-bench ci-layout ci-fast ci-lp
ci_group = $(if $(filter ci-bench,$1),$(CI_BENCH),$(if $(filter ci-layout,$1),$(CI_LAYOUT),$(if $(filter ci-fast,$1),$(CI_FAST),$(CI_LP))))
ci-bench ci-layout ci-fast ci-lp:
	@for check in $(call ci_group,$@); do \
	    echo "=== $$check"; \
	    start=$$(date +%s); \
	    listed=$$(grep -s "^ci:$$check " tb/pending); \
	    if $(MAKE) --no-print-directory $$check; then \
	        if [ -n "$$listed" ]; then echo "fail $$check" >> $(BUILD)/ci/$@.result; \
	            echo "=== $$check passes but tb/pending lists it: remove the row"; \
	        else echo "pass $$check" >> $(BUILD)/ci/$@.result; fi; \
	    elif [ -n "$$listed" ]; then echo "open $$check" >> $(BUILD)/ci/$@.result; \
	        echo "=== $$check fails as tb/pending lists: $$listed"; \
	    else echo "fail $$check" >> $(BUILD)/ci/$@.result; fi; \
	    echo "=== $$check: $$(( $$(date +%s) - start )) s"; \
	done

# The bench's latency and random tests (seed 1) in four states on each
# release's RTL. Poppy fails a run on any failed assertion, which the
# sign-off's two-state bench can't show for an assertion that meets X; a run
# passes only with exit 0 and BENCH PASS.
FOUR_STATE         := $(BUILD)/four_state
FOUR_STATE_TESTS   := latency random
FOUR_STATE_MODELS  := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv
four_state_files    = $(if $(filter 1.0,$1),$(RTL) $(FOUR_STATE_MODELS) tb/drawknife_tb.sv,$(if $(filter 1.1,$1),$(COUNT_RTL),$(if \
                      $(filter 2.0,$1),$(FAST_RTL),$(LP_RTL))) $(FOUR_STATE_MODELS) $(COUNT_SRC)/tb/drawknife_tb.sv)

.PHONY: test-four-state
test-four-state: $(COUNT_SRC)/patched $(FAST_SRC)/patched $(LP_SRC)/patched $(COUNT)/cases/written
	@rm -rf $(FOUR_STATE)
	@$(foreach release,1.0 1.1 2.0 1.2,mkdir -p $(FOUR_STATE)/$(release) && \
	    printf '%s\n' $(call four_state_files,$(release)) > $(FOUR_STATE)/$(release)/files.f;)
	@failed=0; \
	for release in 1.0 1.1 2.0 1.2; do \
	    period=; [ $$release = 2.0 ] && period=+period_ns=0.625; \
	    for test in $(FOUR_STATE_TESTS); do \
	        run=$(FOUR_STATE)/$$release; \
	        $(call four_state_simulate,$$run/files.f,$$run/$$test.log,+test=$$test $$period,$$run/cache); status=$$?; \
	        fired=$$(grep -c 'assertion failed' $$run/$$test.log); \
	        bench=$$(grep -h -m1 -o -E '^BENCH (PASS|FAIL)' $$run/$$test.log); \
	        echo "$$release $$test: exit $$status, $$fired failed assertions, $${bench:-no BENCH line}"; \
	        grep -h -m1 -A1 'assertion failed' $$run/$$test.log | sed 's/^/  /'; \
	        [ $$status -eq 0 ] && [ "$$bench" = "BENCH PASS" ] || failed=1; \
	    done; \
	done; \
	[ $$failed -eq 0 ] && echo "test-four-state: pass" || { echo "test-four-state: FAIL"; exit 1; }

test-model:
	python3 model/test_model.py

test-vectors:
	python3 model/gen_cases.py --check

test-function:
	$(SIGNOFF) --only $(CI_FUNCTION) --out $(BUILD)/signoff/function

test-flow: place

test-floorplan: place
	$(MAKE) --no-print-directory check

test-early: place
	$(SIGNOFF) --early $(BUILD)/place/drawknife.def --out $(BUILD)/signoff/early

# The routed layout must have no router violation, no unrouted net and no
# negative setup or hold slack in any scene, and both reports must be whole.
test-route: eco
	@awk -f checks/routed_layout.awk $(BUILD)/eco/routing.rpt $(BUILD)/eco/scenes.rpt

# The flow's last netlist is proved equal to the RTL.
test-equiv: eco
	$(MAKE) --no-print-directory equiv

# Release 1.1: the patched copy's bench, its ECO layout, the same routed
# layout check and its equivalence.
test-count-function: count-sources count-cases
	signoff run signoff/drawknife_count.toml -j 8 --only $(CI_FUNCTION) --out $(BUILD)/signoff/count-function

test-count-eco: count-eco

test-count-floorplan: count-eco
	$(MAKE) --no-print-directory count-check

test-count-route: count-eco
	@awk -f checks/routed_layout.awk $(COUNT)/eco/routing.rpt $(COUNT)/eco/scenes.rpt
	@awk -f checks/scan_enable.awk $(COUNT)/eco/scan_enable.rpt

test-count-equiv: count-eco
	$(MAKE) --no-print-directory count-equiv

# --------------------------------------------------------------------------
# Later stages
# --------------------------------------------------------------------------

# The whole sign-off of the final layout, then the project's own checks.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_FLAGS       ?=
COUNT_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
FAST_SIGNOFF_FLAGS  ?= $(SIGNOFF_FLAGS)

# Release 1.0's layout is rebuilt and the 1.1 ECO applied to it; the grade
# and release 1.2 are laid out from synthesis, one after the other, beside
# the first two sign-offs. The four are signed off one after the other,
# each followed by the own checks, and every step runs even when one
# before it failed, so a layout that does not close stops only its own
# sign-off. Each part prints its wall time.
LP_SIGNOFF_FLAGS    ?= $(SIGNOFF_FLAGS)

signoff: gds views count-cases count-gds count-views
	@status=0; start=$$(date +%s); \
	part() { echo "signoff: $$1 ended after $$(( $$(date +%s) - start )) s"; }; \
	mkdir -p $(FAST) $(LP); \
	{ $(MAKE) --no-print-directory fast-gds fast-views > $(FAST)/signoff_build.log 2>&1; echo $$? > $(FAST)/signoff_build.status; \
	  $(MAKE) --no-print-directory lp-gds lp-views > $(LP)/signoff_build.log 2>&1; echo $$? > $(LP)/signoff_build.status; } & builds=$$!; \
	signoff run signoff/drawknife.toml -j 8 $(SIGNOFF_FLAGS) || status=1; part "drawknife"; \
	$(MAKE) --no-print-directory check-own || status=1; part "check-own"; \
	signoff run signoff/drawknife_count.toml -j 8 $(COUNT_SIGNOFF_FLAGS) || status=1; part "drawknife_count"; \
	$(MAKE) --no-print-directory count-check-own || status=1; part "count-check-own"; \
	wait $$builds; \
	if [ "$$(cat $(FAST)/signoff_build.status)" = 0 ]; then \
	    cat $(FAST)/signoff_build.log; part "the grade's layout and views"; \
	    signoff run signoff/drawknife_fast.toml -j 8 $(FAST_SIGNOFF_FLAGS) || status=1; part "drawknife_fast"; \
	else tail -20 $(FAST)/signoff_build.log; \
	    echo "signoff: the grade's layout or views could not be built; drawknife_fast not run"; status=1; fi; \
	$(MAKE) --no-print-directory fast-check-own || status=1; part "fast-check-own"; \
	if [ "$$(cat $(LP)/signoff_build.status)" = 0 ]; then \
	    cat $(LP)/signoff_build.log; part "release 1.2's layout and views"; \
	    signoff run signoff/drawknife_lp.toml -j 8 $(LP_SIGNOFF_FLAGS) || status=1; part "drawknife_lp"; \
	else tail -20 $(LP)/signoff_build.log; \
	    echo "signoff: release 1.2's layout or views could not be built; drawknife_lp not run"; status=1; fi; \
	$(MAKE) --no-print-directory lp-check-own || status=1; part "lp-check-own"; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/global_route \
	       $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/gds $(BUILD)/views $(BUILD)/equiv $(COUNT) $(FAST) $(LP)
