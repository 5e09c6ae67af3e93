# ==========================================================================
# tools.mk
# Tool commands and versions for the Makefile
# ==========================================================================

SYNTHESIS       := gatesyn
LAYOUT          := laypnr -exit -no_splash -threads 8
SYNTH_SCRIPT    := tools/synth.tcl

TOOL_VERSIONS    = $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1)
