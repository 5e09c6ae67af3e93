# ==========================================================================
# lp_proofs.mk
# Tool commands of release 1.2's wrapper proofs and simulations
# ==========================================================================

LP_WRAPPER_JOB  := tools/lp_wrapper.yaml

# --------------------------------------------------------------------------
# Wrapper equivalence
# --------------------------------------------------------------------------

# $(1) is the job folder by its real path, $(2) the sources of the reference
# and $(3) those of the netlist, each with wrapper_harness as top. The
# netlist is synthesized with the memory model built from registers, which
# needs the limit raised from 4,096 to 16,384 bits. eqcheck takes only a
# netlist of library cells as the second design and refuses paths through
# links and inputs in its working folder, so the job runs in the real folder
# with its inputs in in/; only exit 0 passes.
define lp_wrapper_check
	@rm -rf $(1)
	@mkdir -p $(1)/in/lib
	@gatesyn ref --top wrapper_harness $(addprefix --lib ,$(EQUIV_LIBS)) -o $(1)/in/ref.v $(2) \
	    > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@gatesyn --top wrapper_harness --mem-max-bits 16384 $(addprefix --lib ,$(EQUIV_LIBS)) -o $(1)/in/net.v $(3) \
	    > $(1)/net.log 2>&1 || { tail -20 $(1)/net.log; exit 1; }
	@for lib in $(EQUIV_LIBS); do zcat -f $$lib > $(1)/in/lib/$$(basename $$lib .gz); done
	@cp $(LP_WRAPPER_JOB) $(1)/
	@start=$$(date +%s); \
	(cd $(1) && timeout 1200 eqcheck --config $(notdir $(LP_WRAPPER_JOB)) > wrapper.out 2>&1); status=$$?; \
	echo "$(notdir $(1)): eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -h -o 'Verdict: .*' $(1)/wrapper.out || tail -3 $(1)/wrapper.out; \
	grep -h -m1 -o 'diagnosis: points that differ.\{1,120\}' $(1)/wrapper.out; \
	[ $$status -eq 0 ]
endef

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# $(1) is the file list, $(2) the top modules, $(3) the log, $(4) the seed
# and $(5) the plusargs. Poppy exits 1 on $error or a failed assertion; the
# line gives the status of poppy, or 124 after 15 minutes.
lp_simulate = timeout 900 poppy sim -f $(1) $(addprefix --top ,$(2)) --timescale 1ns/1ps --seed $(4) \
              --threads 4 --build-threads 4 --cache $(dir $(3))cache $(5) > $(3) 2>&1
