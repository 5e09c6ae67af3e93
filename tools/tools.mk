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

EQUIV_JOB        := tools/equiv.yaml
EQUIV_LIBS        = $(filter-out %SRAM% %FAKE%, \
                      $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*))

# $(1) is the run folder by its real path, $(2) the RTL. eqcheck refuses
# paths through links and inputs in its working folder, so the job runs in
# the real folder with its inputs one level down; only exit 0 passes.
define equiv_check
	gatesyn ref --top drawknife $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --blackbox fakeram7_64x256 fakeram7_64x28 --remove-port scan_out \
	    -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	for lib in $(EQUIV_LIBS); do zcat -f $$lib > $(1)/in/lib/$$(basename $$lib .gz); done
	cp $(EQUIV_JOB) $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > check.log 2>&1; status=$$?; tail -8 $(1)/check.log; exit $$status
endef
