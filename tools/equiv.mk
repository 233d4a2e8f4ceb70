# EQUIVALENCE CHECK
PYTHON ?= python3
EQUIV_THREADS ?= 2
EQUIV_WALL ?= 1800
EQUIV_MEMORY ?= 8
EQUIV_SCAN ?= auto
EQUIV_CLOCKS_bf_partition ?= clk
EQUIV_CLOCKS_whitby_bf ?= clk axi_aclk

# The partitions stay black boxes at the top even when synthesis reads their timing view.
EQUIV_BLACKBOXES_bf_partition ?=
EQUIV_BLACKBOXES_whitby_bf ?= bf_partition

# Repair may give a register another flavour, so every flavour's sequential cells are read.
EQUIV_CELL_LIBS = $(SYNTH_CELL_LIBS) $(foreach vt,$(filter-out $(SYNTH_PRIMARY_VT),$(SYNTH_VTS)),$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(SYNTH_CORNER)_nldm_220123.lib)

equiv_dir = $(BUILD_DIR)/$(1)/equiv
equiv_stages = $(BUILD_DIR)/$(1)/synth/stages

# equiv(LEVEL, NETLIST, WORK, OPTIONS): the RTL of LEVEL against NETLIST, run in WORK
define equiv
$(PYTHON) $(TOOLS_DIR)/equiv.py --level $(1) --netlist $(2) --work $(3) \
	  --files "$(RTL_FILES_$(1))" --libs "$(EQUIV_CELL_LIBS)" \
	  --macros "$(foreach macro,$(SYNTH_MACROS_$(1)),$(ASAP7_LIB_DIR)/$(macro).lib)" \
	  --blackboxes "$(EQUIV_BLACKBOXES_$(1))" --clocks "$(EQUIV_CLOCKS_$(1))" \
	  --stages $(call equiv_stages,$(1)) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) \
	  --memory $(EQUIV_MEMORY) --scan $(EQUIV_SCAN) $(4)
endef
