# SYNTHESIS TOOL
GATESYN ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
BUILD_DIR ?= build
CONSTRAINTS_DIR ?= constraints
TOOLS_DIR ?= tools

# THRESHOLD VOLTAGE MIX
# A higher leak_price makes leaky cells dearer, which holds SLVT under its share of the cells.
SYNTH_FIGURES ?= leak_price 0.1
SYNTH_SLVT_MAX ?= 25

# ASAP7 VIEWS
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR = $(ASAP7_DIR)/lef
SYNTH_CORNER ?= SS
SYNTH_VTS ?= LVT RVT SLVT
SYNTH_PRIMARY_VT = $(firstword $(SYNTH_VTS))

# Registers and clock gates come from the first flavour alone.
asap7_logic_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(SYNTH_CORNER)_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(SYNTH_CORNER)_nldm_220122.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(SYNTH_CORNER)_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(SYNTH_CORNER)_nldm_211120.lib.gz
SYNTH_CELL_LIBS = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(SYNTH_PRIMARY_VT)_$(SYNTH_CORNER)_nldm_220123.lib \
                  $(foreach vt,$(SYNTH_VTS),$(call asap7_logic_libs,$(vt)))

asap7_lef_flavour = $(patsubst LVT,L,$(patsubst RVT,R,$(patsubst SLVT,SL,$(1))))
SYNTH_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
             $(foreach vt,$(SYNTH_VTS),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(call asap7_lef_flavour,$(vt))_1x_220121a.lef)
SYNTH_RC = $(ASAP7_DIR)/setRC.tcl

# BARRED CELLS
# The platform's weak cells, flops without a scan twin (SDFH has QN only), falling-edge and
# asynchronous flops, latches and scan cells.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDF*
# The top's core reset synchroniser has a falling-edge second stage, which stays out of the chains.
SYNTH_DONT_USE_whitby_bf ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASR* DHL* DLL* SDF*

# LEVELS
SYNTH_MACROS_bf_partition ?= fakeram7_128x64
SYNTH_MACROS_whitby_bf ?= fakeram_256x128
SYNTH_PARTITION_LIB ?=
SYNTH_LIBS_whitby_bf ?= $(SYNTH_PARTITION_LIB)
SYNTH_BLACKBOXES_whitby_bf ?= $(if $(SYNTH_PARTITION_LIB),,bf_partition)
SYNTH_SDC_COMMON = $(CONSTRAINTS_DIR)/common.sdc $(CONSTRAINTS_DIR)/period.sdc
SYNTH_SDC_whitby_bf = $(CONSTRAINTS_DIR)/crossing.sdc
func_sdc = $(CONSTRAINTS_DIR)/$(1).func.sdc
# A level's synthesis-only constraints, where it has them, source its func SDC and add to it.
synth_sdc = $(or $(wildcard $(CONSTRAINTS_DIR)/$(1).synth.sdc),$(call func_sdc,$(1)))
synth_dir = $(BUILD_DIR)/$(1)/synth

# synth(LEVEL): netlist, reports, stages and log in $(BUILD_DIR)/LEVEL/synth from $(RTL_FILES_LEVEL)
define synth
	@mkdir -p $(call synth_dir,$(1))
	cp $(call synth_sdc,$(1)) $(call synth_dir,$(1))/synth.sdc
	cp $(SYNTH_SDC_COMMON) $(SYNTH_SDC_$(1)) $(call func_sdc,$(1)) $(call synth_dir,$(1))/
	$(GATESYN) --run-record $(call synth_dir,$(1))/run.json $(TOOLS_DIR)/synth.tcl \
	  -top $(1) -out $(call synth_dir,$(1)) -threads $(SYNTH_THREADS) -effort $(SYNTH_EFFORT) \
	  -libs "$(SYNTH_CELL_LIBS)" \
	  -macros "$(foreach macro,$(SYNTH_MACROS_$(1)),$(ASAP7_LIB_DIR)/$(macro).lib) $(SYNTH_LIBS_$(1))" \
	  -lefs "$(SYNTH_LEFS) $(foreach macro,$(SYNTH_MACROS_$(1)),$(ASAP7_LEF_DIR)/$(macro).lef)" \
	  -rc $(SYNTH_RC) -figures "$(SYNTH_FIGURES)" -slvt_max $(SYNTH_SLVT_MAX) \
	  -dont_use "$(or $(SYNTH_DONT_USE_$(1)),$(SYNTH_DONT_USE))" -blackboxes "$(SYNTH_BLACKBOXES_$(1))" \
	  -sdc $(call synth_sdc,$(1)) -sdc_dir /opt/signoff -files "$(RTL_FILES_$(1))" \
	  > $(call synth_dir,$(1))/synth.log 2>&1 \
	  || { tail -n 30 $(call synth_dir,$(1))/synth.log; exit 1; }
	@cat $(call synth_dir,$(1))/vt.rpt
endef

.SECONDEXPANSION:
$(BUILD_DIR)/%/synth/synth.v: $$(RTL_FILES_$$*) $$(call synth_sdc,$$*) $$(call func_sdc,$$*) $$(SYNTH_SDC_COMMON) $$(SYNTH_SDC_$$*) $$(PERIOD_STAMP) \
                              $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk
	$(call synth,$*)
