# ==========================================================================
# proofs.mk
# Proofs of sameness of release 1.2
# ==========================================================================

include tools/lp_proofs.mk

LP_PROOFS      := $(LP)/proofs
LP_ACTIVITY    := $(LP)/activity
LP_MODELS      := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv
LP_BENCH       := $(COUNT_SRC)/tb/drawknife_tb.sv

# LP_FAULT names a patch of tests/cases/faults (lp_overlay_gate, say), which
# is applied to a copy of release 1.2's RTL under build/lp/proofs/NAME.
# Without it the checks run on build/lp/src in build/lp/proofs/good.
LP_FAULT       ?=
LP_CASE         = $(if $(LP_FAULT),$(basename $(notdir $(LP_FAULT))),good)
LP_RUN          = $(LP_PROOFS)/$(LP_CASE)
LP_RUN_REAL     = $(realpath $(BUILD))/lp/proofs/$(LP_CASE)
LP_RUN_SRC      = $(if $(LP_FAULT),$(LP_RUN)/src/patched,$(LP_SRC)/patched)
LP_RUN_RTL      = $(if $(LP_FAULT),$(LP_RUN)/src/rtl,$(LP_SRC)/rtl)
LP_RUN_FILES    = $(addprefix $(LP_RUN_RTL)/,$(notdir $(LP_RTL)))

.PHONY: lp-wrapper-proof lp-enable-proof lp-wrapper-sim lp-bench lp-activity test-lp-wrappers

$(LP_PROOFS)/%/src/patched: tests/cases/faults/%.patch $(LP_SRC)/patched
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(LP_SRC)/rtl $(@D)/
	patch -s -p1 -d $(@D) < $<
	@touch $@

# --------------------------------------------------------------------------
# Gated wrappers against ungated ones
# --------------------------------------------------------------------------

# The harness of each gated wrapper drives clock_enable with chip_enable or
# a free input (spare), which states that the gate covers chip_enable. The
# ungated harness has the same ports and leaves spare unread. Each width is
# proved both ways round: the ungated RTL against the gated netlist, and
# the gated RTL against the ungated netlist.
lp_ungated = lp/proof/ungated_$(1).sv $(COUNT_SRC)/rtl/sram_64x$(1).sv tb/models/fakeram7_64x$(1).sv
lp_gated   = lp/proof/gated_$(1).sv $(LP_RUN_RTL)/sram_64x$(1).sv $(LP_RUN_RTL)/clock_gate.sv \
             tb/models/fakeram7_64x$(1).sv

LP_NETLIST_JOBS := lp-wrapper-netlist-256 lp-wrapper-netlist-28
LP_RTL_JOBS     := lp-wrapper-rtl-256 lp-wrapper-rtl-28

.PHONY: $(LP_NETLIST_JOBS) $(LP_RTL_JOBS)
$(LP_NETLIST_JOBS): lp-wrapper-netlist-%: $(LP_RUN_SRC) $(COUNT_SRC)/patched
	$(call lp_wrapper_check,$(LP_RUN_REAL)/wrapper/gated_netlist_64x$*,$(call lp_ungated,$*),$(call lp_gated,$*))

$(LP_RTL_JOBS): lp-wrapper-rtl-%: $(LP_RUN_SRC) $(COUNT_SRC)/patched
	$(call lp_wrapper_check,$(LP_RUN_REAL)/wrapper/gated_rtl_64x$*,$(call lp_gated,$*),$(call lp_ungated,$*))

# The four jobs run side by side, and every one runs even when another fails.
lp-wrapper-proof: $(LP_RUN_SRC) $(COUNT_SRC)/patched
	@$(MAKE) --no-print-directory -k -j 4 --output-sync=target $(LP_NETLIST_JOBS) $(LP_RTL_JOBS) \
	    && echo "lp-wrapper-proof: $(LP_CASE): pass" \
	    || { echo "lp-wrapper-proof: $(LP_CASE): FAIL"; exit 1; }

# --------------------------------------------------------------------------
# Gate enables where they are formed
# --------------------------------------------------------------------------

# enable_check.sv is bound into both wrappers and asserts that chip_enable
# implies clock_enable. Every register, memory, macro and clock gate output
# is cut to a free value, so the SAT proof holds for every state; the
# wrappers' own clocked assertions are dropped, as SAT takes no clock.
LP_ENABLE_MEMORIES := $(foreach bank,0 1 2 3 4 5 6 7,g_av1_bank[$(bank)].u_bank) \
                      $(foreach bank,0 1 2 3,g_hevc_bank[$(bank)].u_bank) \
                      $(foreach lane,0 1 2 3,g_lane[$(lane)].u_lane.u_overlay)

define lp_enable_script
read_slang --top drawknife --blackboxed-module ICGx1_ASAP7_75t_R --blackboxed-module fakeram7_64x256 --blackboxed-module fakeram7_64x28 $(LP_RUN_FILES) $(LP_MODELS) lp/proof/enable_check.sv
hierarchy -top drawknife
flatten
cutpoint -blackbox
cutpoint t:$$*ff* t:$$*dlatch* t:$$mem*
delete t:$$check n:*u_enable_check* %d
chformal -lower
select -assert-count 16 t:$$assert
opt_clean
$(foreach memory,$(LP_ENABLE_MEMORIES),sat -prove $(memory).u_enable_check.covered 1
)sat -prove-asserts -verify
endef

# The script is written as the recipe is expanded, so its folder is made first.
$(LP_PROOFS)/%/enable:
	mkdir -p $@

lp-enable-proof: $(LP_RUN_SRC) | $(LP_RUN)/enable
	rm -f $(LP_RUN)/enable/enable.log
	$(file > $(LP_RUN)/enable/enable.ys,$(lp_enable_script))
	@start=$$(date +%s); \
	yosys -q -l $(LP_RUN)/enable/enable.log -s $(LP_RUN)/enable/enable.ys > /dev/null 2>&1; status=$$?; \
	awk '/Import proof-constraint:/ { name = $$3; sub(/^\\/, "", name); sub(/\.u_enable_check\.covered$$/, "", name) } \
	     /SAT proof finished/ && name != "" { print "  " name ": " ($$0 ~ /SUCCESS/ ? "proved" : "FAILS"); name = "" }' \
	    $(LP_RUN)/enable/enable.log; \
	grep -m1 -h 'ERROR' $(LP_RUN)/enable/enable.log; \
	echo "lp-enable-proof: $(LP_CASE): exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ]

# --------------------------------------------------------------------------
# Random simulation of the wrappers
# --------------------------------------------------------------------------

# The ungated wrappers of release 1.1 are renamed so that both kinds share
# one testbench.
LP_SEEDS       ?= 1 2 3

lp-wrapper-sim: $(LP_RUN_SRC) $(COUNT_SRC)/patched
	rm -rf $(LP_RUN)/sim
	mkdir -p $(LP_RUN)/sim
	for width in 256 28; do \
	    sed "s/^module sram_64x$$width (/module sram_64x$${width}_ungated (/" $(COUNT_SRC)/rtl/sram_64x$$width.sv \
	        > $(LP_RUN)/sim/sram_64x$${width}_ungated.sv; \
	done
	printf '%s\n' $(LP_RUN_RTL)/sram_64x256.sv $(LP_RUN_RTL)/sram_64x28.sv $(LP_RUN_RTL)/clock_gate.sv $(LP_MODELS) \
	    $(LP_RUN)/sim/sram_64x256_ungated.sv $(LP_RUN)/sim/sram_64x28_ungated.sv lp/proof/wrapper_sim.sv \
	    > $(LP_RUN)/sim/files.f
	@failed=0; \
	for seed in $(LP_SEEDS); do \
	    start=$$(date +%s%N); \
	    $(call lp_simulate,$(LP_RUN)/sim/files.f,wrapper_sim,$(LP_RUN)/sim/seed_$$seed.log,$$seed,); status=$$?; \
	    printf 'seed %s: exit %s after %.1f s\n' $$seed $$status $$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	    { grep -h -m1 'differs' $(LP_RUN)/sim/seed_$$seed.log | cut -c1-150; \
	      grep -h -E 'wrapper_sim: (64x[0-9]+ [0-9]+ cycles|PASS|FAIL)' $(LP_RUN)/sim/seed_$$seed.log; } | sed 's/^/  /'; \
	    [ $$status -eq 0 ] || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "lp-wrapper-sim: $(LP_CASE): pass"; \
	else echo "lp-wrapper-sim: $(LP_CASE): FAIL"; exit 1; fi

# --------------------------------------------------------------------------
# Locked testbench on the lp RTL
# --------------------------------------------------------------------------

# The bench's tests as lp/design.json lists them (random with its own seed,
# 1), on release 1.2's RTL or a copy with LP_FAULT.
LP_BENCH_TESTS ?= workload burst latency rotation reuse conflicts limits backpressure loads core_reset \
                  apb_reset random

lp-bench: $(LP_RUN_SRC) $(COUNT_SRC)/patched $(COUNT)/cases/written
	rm -rf $(LP_RUN)/bench
	mkdir -p $(LP_RUN)/bench
	printf '%s\n' $(LP_RUN_FILES) $(LP_MODELS) $(LP_BENCH) > $(LP_RUN)/bench/files.f
	@failed=0; \
	for test in $(LP_BENCH_TESTS); do \
	    start=$$(date +%s%N); \
	    $(call lp_simulate,$(LP_RUN)/bench/files.f,drawknife_tb,$(LP_RUN)/bench/$$test.log,1,+test=$$test); status=$$?; \
	    printf '%s: exit %s after %.1f s\n' $$test $$status $$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	    fired=$$(grep -c 'gate_covers_enable' $(LP_RUN)/bench/$$test.log); \
	    [ $$fired -eq 0 ] || echo "  gate_covers_enable failed $$fired times, first in" \
	        "$$(grep -h -m1 -o 'drawknife_tb[^ ]*gate_covers_enable' $(LP_RUN)/bench/$$test.log)"; \
	    grep -h -m1 -E '^BENCH (PASS|FAIL)' $(LP_RUN)/bench/$$test.log | sed 's/^/  /'; \
	    [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(LP_RUN)/bench/$$test.log || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "lp-bench: $(LP_CASE): pass"; \
	else echo "lp-bench: $(LP_CASE): FAIL"; exit 1; fi

# --------------------------------------------------------------------------
# Memory activity
# --------------------------------------------------------------------------

# activity_monitor.sv runs beside the bench as a second top and writes the
# 16 enables at every clk edge; activity.py keeps the edges of the
# workload window that the bench prints.
LP_TRACE       := +test=workload +activity_trace=$(LP_ACTIVITY)/trace.txt

lp-activity: $(LP_SRC)/patched $(COUNT_SRC)/patched $(COUNT)/cases/written
	rm -rf $(LP_ACTIVITY)
	mkdir -p $(LP_ACTIVITY)
	printf '%s\n' $(LP_RTL) $(LP_MODELS) $(LP_BENCH) lp/proof/activity_monitor.sv > $(LP_ACTIVITY)/files.f
	@$(call lp_simulate,$(LP_ACTIVITY)/files.f,drawknife_tb activity_monitor,$(LP_ACTIVITY)/workload.log,1,$(LP_TRACE)) \
	    || { tail -5 $(LP_ACTIVITY)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(LP_ACTIVITY)/workload.log || { tail -5 $(LP_ACTIVITY)/workload.log; exit 1; }
	python3 lp/proof/activity.py $(LP_ACTIVITY)/trace.txt $(LP_ACTIVITY)/workload.log > $(LP_ACTIVITY)/activity.rpt
	@cat $(LP_ACTIVITY)/activity.rpt

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# The three checks run one after the other, each even when one before it
# failed.
test-lp-wrappers:
	@failed=""; \
	for check in lp-wrapper-proof lp-enable-proof lp-wrapper-sim; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "test-lp-wrappers: failed:$$failed"; exit 1; }
