THREADS ?= 4
BUILD_DIR ?= build
CONSTRAINTS_DIR ?= constraints
PYTHON ?= python3
OPENROAD ?= openroad

include tools/tools.mk
ifndef PNR
include tools/pnr.mk
endif

LEVELS := bf_partition whitby_bf
CORNERS := SS TT FF
ROOT := $(CURDIR)
BUILD := $(BUILD_DIR)

# RTL
RTL_FILES ?= rtl/bf_pkg.sv $(filter-out rtl/bf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES_bf_partition ?= $(RTL_FILES)
RTL_FILES_whitby_bf ?= $(RTL_FILES)

# LEVEL INPUTS
netlist = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth/synth.v)
sdc = $(CONSTRAINTS_DIR)/$(1).func.sdc $(CONSTRAINTS_DIR)/common.sdc
ABSTRACT := $(BUILD)/bf_partition/abstract
ABSTRACT_FILES := $(ABSTRACT)/bf_partition.lef $(foreach corner,$(CORNERS),$(ABSTRACT)/bf_partition_$(corner).lib)
BLOCKS_bf_partition :=
BLOCKS_whitby_bf := $(ABSTRACT_FILES)
ENV_whitby_bf := BLOCK_LEFS="$(abspath $(ABSTRACT)/bf_partition.lef)" \
    $(foreach corner,$(CORNERS),BLOCK_LIBS_$(corner)="$(abspath $(ABSTRACT)/bf_partition_$(corner).lib)")
FLOW_COMMON := flow/common.tcl
comma := ,

.PHONY: all place FORCE $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) check-$(level) early-$(level))
.PHONY: abstract-bf_partition test-check-floorplan
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%.image.sha256 $(BUILD)/%.png

all: place test-check-floorplan
place: place-bf_partition place-whitby_bf

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so dates alone never start a stage.
define hash_inputs
	@mkdir -p $(@D)
	@{ $(PNR_VERSION_COMMAND); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# run_pnr(level, stage, script, previous database)
define run_pnr
	cd $(BUILD)/$(1)/$(2) && env LEVEL=$(1) FLOW_DIR=$(ROOT)/flow THREADS=$(THREADS) \
	  NETLIST=$(abspath $(call netlist,$(1))) SDC=$(abspath $(firstword $(call sdc,$(1)))) \
	  PREVIOUS_DB=$(abspath $(4)) $(ENV_$(1)) \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/$(3) > $(2).log 2>&1 \
	  || { rm -f $(2).odb; tail -n 40 $(2).log; exit 1; }
endef

# stage(level, stage, previous stage, script, extra inputs)
define stage
$(BUILD)/$(1)/$(2)/inputs.sha256: FORCE $(if $(3),$(BUILD)/$(1)/$(3)/$(3).odb) $(5)
	$$(call hash_inputs,$(FLOW_COMMON) $(sort $(wildcard flow/$(1)/*.tcl)) $(4) $(5) $(if $(3),$(BUILD)/$(1)/$(3)/inputs.sha256))

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/inputs.sha256
	$$(call run_pnr,$(1),$(2),$(4),$(if $(3),$(BUILD)/$(1)/$(3)/$(3).odb))
	@grep -h "^\(FLOORPLAN\|SCAN\|PLACE\)" $(BUILD)/$(1)/$(2)/$(2).log || true
	$(if $(filter place,$(2)),@sed -n '/Final congestion report/$(comma)/Total wirelength/p' $(BUILD)/$(1)/$(2)/$(2).log \
	  | tee $(BUILD)/$(1)/$(2)/congestion.rpt | grep -v "^-")
endef

define level_rules
$(call stage,$(1),floorplan,,flow/floorplan.tcl,$(call netlist,$(1)) $(call sdc,$(1)) $(BLOCKS_$(1)))
$(call stage,$(1),macros,floorplan,flow/macros.tcl)
$(call stage,$(1),pins,macros,flow/pins.tcl)
$(call stage,$(1),pdn,pins,flow/pdn.tcl)
$(call stage,$(1),scan,pdn,flow/scan_swap.tcl)
$(call stage,$(1),place,scan,flow/place.tcl,$(call sdc,$(1)))

synth-$(1): $(call netlist,$(1))
floorplan-$(1): $(BUILD)/$(1)/scan/scan.odb $(BUILD)/$(1)/pdn/pdn.png
place-$(1): $(BUILD)/$(1)/place/place.odb $(BUILD)/$(1)/place/place.png check-$(1)

early-$(1): $(BUILD)/$(1)/place/place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place/place.def --out $(BUILD)/$(1)/early -j $(THREADS)

check-$(1): $(BUILD)/$(1)/place/place.odb
	$(PYTHON) flow/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/place/place.def \
	  --settings flow/$(1)/settings.tcl $(if $(BLOCKS_$(1)),--lef $(ABSTRACT)/bf_partition.lef)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PICTURES
$(BUILD)/%.image.sha256: FORCE $(BUILD)/%.odb
	$(call hash_inputs,flow/image.tcl $(dir $@)inputs.sha256)

$(BUILD)/%.png: $(BUILD)/%.image.sha256
	cd $(@D) && env QT_QPA_PLATFORM=offscreen LEVEL=$(lastword $(filter $(LEVELS),$(subst /, ,$*))) FLOW_DIR=$(ROOT)/flow \
	  DEF=$(abspath $(BUILD)/$*.def) IMAGE=$(abspath $@) \
	  BLOCK_LEFS="$(if $(findstring whitby_bf/,$*),$(abspath $(ABSTRACT)/bf_partition.lef))" \
	  $(OPENROAD) -no_init -no_splash -exit $(ROOT)/flow/image.tcl > $(basename $(@F)).image.log 2>&1 \
	  || { tail -n 20 $(basename $(@F)).image.log; exit 1; }


# PARTITION ABSTRACT
# Each corner's timing view is written in a session of its own, so that no view takes another corner's delays.
abstract-bf_partition: $(ABSTRACT_FILES)

$(ABSTRACT)/inputs.sha256: FORCE $(BUILD)/bf_partition/place/place.odb $(call sdc,bf_partition)
	$(call hash_inputs,$(FLOW_COMMON) flow/abstract.tcl flow/bf_partition/settings.tcl $(call sdc,bf_partition) $(BUILD)/bf_partition/place/inputs.sha256)

$(ABSTRACT)/bf_partition.lef: $(ABSTRACT)/inputs.sha256
	$(foreach view,LEF $(CORNERS),$(call run_abstract,$(view)))

$(foreach corner,$(CORNERS),$(ABSTRACT)/bf_partition_$(corner).lib): $(ABSTRACT)/bf_partition.lef ;

define run_abstract
	cd $(ABSTRACT) && env LEVEL=bf_partition FLOW_DIR=$(ROOT)/flow THREADS=$(THREADS) VIEW=$(1) \
	  SDC=$(abspath $(firstword $(call sdc,bf_partition))) PREVIOUS_DB=$(abspath $(BUILD)/bf_partition/place/place.odb) \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/abstract.tcl > abstract_$(1).log 2>&1 \
	  || { tail -n 40 abstract_$(1).log; exit 1; }

endef

# CHECK OF THE CHECK
# The floorplan check must reject a layout that breaks the plan.
test-check-floorplan:
	@if $(PYTHON) flow/check_floorplan.py --level bf_partition --settings flow/bf_partition/settings.tcl \
	    --def tests/cases/floorplan_bad_partition.def; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else echo "check_floorplan.py rejected the bad floorplan, as it must"; fi

FORCE:
