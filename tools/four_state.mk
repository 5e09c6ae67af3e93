# ==========================================================================
# four_state.mk
# Tool command of the four-state bench runs
# ==========================================================================

# $(1) is the file list, $(2) the log, $(3) the plusargs and $(4) the
# compile cache folder. Poppy simulates in four states and exits 1 on
# $error or a failed assertion; the status is Poppy's, or 124 after 15
# minutes.
four_state_simulate = timeout 900 poppy sim -f $(1) --top drawknife_tb --timescale 1ns/1ps --seed 1 \
                      --threads 4 --build-threads 4 --cache $(4) $(3) > $(2) 2>&1
