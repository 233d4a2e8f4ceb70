# Place-and-route tool, for the layout flow's make rules
PNR ?= laypnr
PNR_VERSION_COMMAND ?= $(PNR) --version

# Router commands that OpenROAD lacks, sourced by flow/common.tcl
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS_FILE := $(abspath $(PNR_HOOKS))
