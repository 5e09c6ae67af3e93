# ==========================================================================
# tools.mk
# Tool commands and versions for the Makefile
# ==========================================================================

SYNTHESIS       := gatesyn
LAYOUT          := laypnr -exit -no_splash -threads 8
SYNTH_SCRIPT    := tools/synth.tcl
LAYOUT_HOOKS    := tools/layout_hooks.tcl

TOOL_VERSIONS    = $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1)

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

EQUIV_JOBS       := tools/equiv.yaml tools/equiv_layout.yaml
EQUIV_LIBS        = $(foreach lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*), \
                      $(if $(findstring _SRAM_,$(lib))$(findstring _FAKE,$(lib)),,$(lib)))
EQUIV_MACRO_LIBS  = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_64x256.lib fakeram7_64x28.lib)

# $(1) is the run folder by its real path, $(2) the RTL. The synthesized
# netlist is proved against the RTL, and the final one against the
# synthesized; a direct proof of the final netlist against the RTL ran out
# of an hour's budget over the layout's rebuilt logic and copied gates.
# eqcheck refuses paths through links and inputs in its working folder, so
# the jobs run in the real folder with their inputs one level down; only
# exit 0 passes.
define equiv_check
	gatesyn ref --top drawknife $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS)) \
	    --blackbox fakeram7_64x256 --blackbox fakeram7_64x28 --remove-port scan_out \
	    -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	for lib in $(EQUIV_LIBS) $(EQUIV_MACRO_LIBS); do zcat -f $$lib > $(1)/in/lib/$$(basename $$lib .gz); done
	cp $(EQUIV_JOBS) $(1)/
	for job in $(notdir $(EQUIV_JOBS)); do \
	    (cd $(1) && eqcheck --config $$job > $${job%.yaml}.out 2>&1); status=$$?; \
	    echo "$$job: exit $$status"; tail -2 $(1)/$${job%.yaml}.out; \
	    [ $$status -eq 0 ] || exit $$status; \
	done
endef

# $(1) is the run folder by its real path and $(2) release 1.1's RTL, which
# the grade's synthesized netlist in $(1)/in is proved against.
define equiv_rtl_check
	gatesyn ref --top drawknife $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS)) \
	    --blackbox fakeram7_64x256 --blackbox fakeram7_64x28 --remove-port scan_out \
	    -o $(1)/in/ref_release.v $(2) > $(1)/ref_release.log 2>&1 || { tail -20 $(1)/ref_release.log; exit 1; }
	for lib in $(EQUIV_LIBS) $(EQUIV_MACRO_LIBS); do zcat -f $$lib > $(1)/in/lib/$$(basename $$lib .gz); done
	cp tools/equiv_rtl.yaml $(1)/
	(cd $(1) && eqcheck --config equiv_rtl.yaml > rtl.out 2>&1); status=$$?; \
	echo "equiv_rtl.yaml: exit $$status"; tail -2 $(1)/rtl.out; \
	[ $$status -eq 0 ]
endef
