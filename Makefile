THREADS ?= 4
BUILD_DIR ?= build
CONSTRAINTS_DIR ?= constraints
PYTHON ?= python3
OPENROAD ?= openroad

include tools/tools.mk
include tools/pnr.mk
include tools/equiv.mk

LEVELS := bf_partition whitby_bf

# CLOCK PERIOD
# The layouts are built at the clock of release 1.2's grade, 666.667 ps (1.5 GHz), and signed off there and at the
# specification's 740.7 ps. The constraints read the period from CLK_PERIOD_PS (constraints/period.sdc). The
# stamp below changes only with the number, and synthesis and every floorplan stage depend on it.
CLK_PERIOD_PS ?= 666.667
export CLK_PERIOD_PS
CORNERS := SS TT FF
ROOT := $(CURDIR)
BUILD := $(BUILD_DIR)

# RTL
RTL_FILES ?= rtl/bf_pkg.sv $(filter-out rtl/bf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES_bf_partition ?= $(RTL_FILES)
RTL_FILES_whitby_bf ?= $(RTL_FILES)

# LEVEL INPUTS
netlist = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth/synth.v)
sdc = $(CONSTRAINTS_DIR)/$(1).func.sdc $(CONSTRAINTS_DIR)/common.sdc $(CONSTRAINTS_DIR)/period.sdc $(SDC_$(1)) $(PERIOD_STAMP)
SDC_whitby_bf := $(CONSTRAINTS_DIR)/crossing.sdc
ABSTRACT := $(BUILD)/bf_partition/abstract
ABSTRACT_FILES := $(ABSTRACT)/bf_partition.lef $(foreach corner,$(CORNERS),$(ABSTRACT)/bf_partition_$(corner).lib)
BLOCKS_bf_partition :=
BLOCKS_whitby_bf := $(ABSTRACT_FILES)
ENV_whitby_bf := BLOCK_LEFS="$(abspath $(ABSTRACT)/bf_partition.lef)" \
    $(foreach corner,$(CORNERS),BLOCK_LIBS_$(corner)="$(abspath $(ABSTRACT)/bf_partition_$(corner).lib)")
FLOW_COMMON := flow/common.tcl $(PNR_HOOKS)

# ECO INPUTS
# The top's ECO reads flat timing of the final partition and the routed top, one list a corner.
ECO_FLAT := $(BUILD)/whitby_bf/eco_flat
ECO_FLAT_CORNERS := SS FF
ECO_FLAT_ENDPOINTS := $(foreach corner,$(ECO_FLAT_CORNERS),$(ECO_FLAT)/$(corner)/endpoints.txt)
ECO_INPUTS_whitby_bf := $(ECO_FLAT_ENDPOINTS)
ENV_whitby_bf_eco = FLAT_ENDPOINTS="$(abspath $(ECO_FLAT_ENDPOINTS))"
comma := ,

.PHONY: all place FORCE $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) check-$(level) early-$(level))
.PHONY: $(foreach level,$(LEVELS),cts-$(level) grt-$(level) drt-$(level) eco-$(level) leakage-$(level) final-$(level))
.PHONY: abstract-bf_partition test-check-floorplan
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%.image.sha256 $(BUILD)/%.png

all: place test-check-floorplan
place: place-bf_partition place-whitby_bf

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so dates alone never start a stage.
PERIOD_STAMP := $(BUILD)/clock_period.txt
$(PERIOD_STAMP): FORCE
	@mkdir -p $(@D)
	@echo "CLK_PERIOD_PS $(CLK_PERIOD_PS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "clock period changed: $(CLK_PERIOD_PS) ps"; fi

define hash_inputs
	@mkdir -p $(@D)
	@{ $(PNR_VERSION_COMMAND); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# run_pnr(level, stage, script, previous database)
define run_pnr
	cd $(BUILD)/$(1)/$(2) && env LEVEL=$(1) FLOW_DIR=$(ROOT)/flow THREADS=$(THREADS) \
	  NETLIST=$(abspath $(call netlist,$(1))) SDC=$(abspath $(firstword $(call sdc,$(1)))) \
	  PREVIOUS_DB=$(abspath $(4)) $(ENV_$(1)) $(ENV_$(1)_$(2)) \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/$(3) > $(2).log 2>&1 \
	  || { rm -f $(2).odb; tail -n 40 $(2).log; exit 1; }
endef

# stage(level, stage, previous stage, script, extra inputs)
define stage
$(BUILD)/$(1)/$(2)/inputs.sha256: FORCE $(if $(3),$(BUILD)/$(1)/$(3)/$(3).odb) $(5)
	$$(call hash_inputs,$(FLOW_COMMON) $(sort $(wildcard flow/$(1)/*.tcl)) $(4) $(5) $(if $(3),$(BUILD)/$(1)/$(3)/inputs.sha256))

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/inputs.sha256
	$$(call run_pnr,$(1),$(2),$(4),$(if $(3),$(BUILD)/$(1)/$(3)/$(3).odb))
	@grep -h "^\(FLOORPLAN\|SPARES\|SCAN\|PLACE\|CTS\|CLOCK\|ROUTE\|ECO\|LEAKAGE\|FINAL\)" $(BUILD)/$(1)/$(2)/$(2).log || true
	$(if $(filter place,$(2)),@sed -n '/Final congestion report/$(comma)/Total wirelength/p' $(BUILD)/$(1)/$(2)/$(2).log \
	  | tee $(BUILD)/$(1)/$(2)/congestion.rpt | grep -v "^-")
endef

# CLOCK SLEW
# The clock stage's tree is timed again at each corner, in a session with that corner's Liberty alone, because
# one session of several corners mixes their delays. The check fails the stage on a register clock pin above
# the bound at TT, and on a session that ended early or figures that it cannot read.
CLOCK_SLEW_CORNERS := SS TT FF
CLOCK_SLEW_INPUTS := flow/clock_slew.tcl flow/check_clock_slew.py

# clock_slew(LEVEL, STAGE FOLDER)
define clock_slew
rm -f $(2)/clock_slew_*.txt $(2)/clock_slew.rpt; \
for corner in $(CLOCK_SLEW_CORNERS); do \
  ( cd $(2) && env LEVEL=$(1) FLOW_DIR=$(ROOT)/flow THREADS=$(THREADS) CORNER=$$corner FIGURES=clock_slew_$$corner.txt \
    SDC=$(abspath $(firstword $(call sdc,$(1)))) PREVIOUS_DB=$(abspath $(2))/cts.odb $(ENV_$(1)) \
    $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/clock_slew.tcl > clock_slew_$$corner.log 2>&1 ) \
  || echo "clock slew: the $$corner session ended in an error, see $(2)/clock_slew_$$corner.log"; done; \
$(PYTHON) flow/check_clock_slew.py --level $(1) --report $(2)/clock_slew.rpt \
  --figures $(foreach corner,$(CLOCK_SLEW_CORNERS),$(corner)=$(2)/clock_slew_$(corner).txt)
endef

define level_rules
$(call stage,$(1),floorplan,,flow/floorplan.tcl,$(call netlist,$(1)) $(call sdc,$(1)) $(BLOCKS_$(1)))
$(call stage,$(1),macros,floorplan,flow/macros.tcl)
$(call stage,$(1),pins,macros,flow/pins.tcl,flow/$(1)/pin_positions.tsv)
$(call stage,$(1),pdn,pins,flow/pdn.tcl)
$(call stage,$(1),scan,pdn,flow/scan_swap.tcl)
$(call stage,$(1),place,scan,flow/place.tcl,$(call sdc,$(1)) flow/spares.tcl flow/spare_check.tcl flow/$(1)/spare_cells.tsv)
$(call stage,$(1),stitch,place,flow/scan_stitch.tcl,$(call sdc,$(1)) flow/scan_common.tcl flow/$(1)/scan_chains.tsv)
$(call stage,$(1),cts,stitch,flow/cts.tcl,$(call sdc,$(1)) flow/clock_figures.tcl flow/scan_common.tcl flow/scan_restitch.tcl)
$(call stage,$(1),grt,cts,flow/grt.tcl,$(call sdc,$(1)) flow/clock_figures.tcl)
$(call stage,$(1),drt,grt,flow/drt.tcl,$(call sdc,$(1)) flow/clock_figures.tcl)
$(call stage,$(1),eco,drt,flow/eco.tcl,$(call sdc,$(1)) flow/clock_figures.tcl $(ECO_INPUTS_$(1)))
$(call stage,$(1),leakage,eco,flow/leakage.tcl,$(call sdc,$(1)) flow/clock_figures.tcl)
$(call stage,$(1),final,leakage,flow/final.tcl,$(call sdc,$(1)) flow/clock_figures.tcl flow/spare_check.tcl flow/$(1)/spare_cells.tsv)

# The clock slew check only reads the tree, so it is no input of later stages, but global route waits for it.
$(BUILD)/$(1)/cts/clock_slew.sha256: FORCE $(BUILD)/$(1)/cts/cts.odb
	$$(call hash_inputs,$(FLOW_COMMON) $(sort $(wildcard flow/$(1)/*.tcl)) $(CLOCK_SLEW_INPUTS) $(BUILD)/$(1)/cts/inputs.sha256)

$(BUILD)/$(1)/cts/clock_slew.pass: $(BUILD)/$(1)/cts/clock_slew.sha256
	@rm -f $$@
	@$$(call clock_slew,$(1),$(BUILD)/$(1)/cts)
	@touch $$@

$(BUILD)/$(1)/grt/inputs.sha256: $(BUILD)/$(1)/cts/clock_slew.pass

synth-$(1): $(call netlist,$(1))
floorplan-$(1): $(BUILD)/$(1)/scan/scan.odb $(BUILD)/$(1)/pdn/pdn.png
place-$(1): $(BUILD)/$(1)/place/place.odb $(BUILD)/$(1)/place/place.png check-$(1)
cts-$(1): $(BUILD)/$(1)/cts/cts.odb $(BUILD)/$(1)/cts/clock_slew.pass
grt-$(1): $(BUILD)/$(1)/grt/grt.odb
drt-$(1): $(BUILD)/$(1)/drt/drt.odb
eco-$(1): $(BUILD)/$(1)/eco/eco.odb
leakage-$(1): $(BUILD)/$(1)/leakage/leakage.odb
final-$(1): $(BUILD)/$(1)/final/final.odb

early-$(1): $(BUILD)/$(1)/place/place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place/place.def --out $(BUILD)/$(1)/early -j $(THREADS)

check-$(1): $(BUILD)/$(1)/stitch/stitch.odb
	$(PYTHON) flow/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/stitch/stitch.def --chains \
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

$(ABSTRACT)/inputs.sha256: FORCE $(BUILD)/bf_partition/final/final.odb $(call sdc,bf_partition)
	$(call hash_inputs,$(FLOW_COMMON) flow/abstract.tcl flow/bf_partition/settings.tcl $(call sdc,bf_partition) $(BUILD)/bf_partition/final/inputs.sha256)

$(ABSTRACT)/bf_partition.lef: $(ABSTRACT)/inputs.sha256
	$(foreach view,LEF $(CORNERS),$(call run_abstract,$(view)))

$(foreach corner,$(CORNERS),$(ABSTRACT)/bf_partition_$(corner).lib): $(ABSTRACT)/bf_partition.lef ;

define run_abstract
	cd $(ABSTRACT) && env LEVEL=bf_partition FLOW_DIR=$(ROOT)/flow THREADS=$(THREADS) VIEW=$(1) \
	  SDC=$(abspath $(firstword $(call sdc,bf_partition))) PREVIOUS_DB=$(abspath $(BUILD)/bf_partition/final/final.odb) \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/abstract.tcl > abstract_$(1).log 2>&1 \
	  || { tail -n 40 abstract_$(1).log; exit 1; }

endef

# GDS
# The cells' layouts are merged into the final DEF. The memories have no layout and stay empty.
.PHONY: gds-bf_partition gds-whitby_bf
GDS_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS = $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_bf_partition := $(ASAP7_DIR)/lef/fakeram7_128x64.lef
GDS_LEFS_whitby_bf := $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ABSTRACT)/bf_partition.lef
GDS_BLOCKS_bf_partition :=
GDS_BLOCKS_whitby_bf := $(BUILD)/bf_partition/final/final.gds

gds-bf_partition gds-whitby_bf: gds-%: $(BUILD)/%/final/final.gds

$(BUILD)/%/final/final.gds: $(BUILD)/%/final/final.odb flow/merge_gds.py $$(GDS_BLOCKS_$$*)
	cd $(@D) && klayout -zz -r $(ROOT)/flow/merge_gds.py -rd def_file=final.def -rd top=$* \
	  -rd lyt=$(ASAP7_DIR)/KLayout/asap7.lyt -rd out=final.gds \
	  -rd lefs="$(GDS_LEFS) $(abspath $(GDS_LEFS_$*))" \
	  -rd gds_files="$(abspath $(GDS_BLOCKS_$*)) $(GDS_CELLS)" > final_gds.log 2>&1 \
	  || { tail -n 20 final_gds.log; rm -f final.gds; exit 1; }
	@grep "^merge_gds" $(@D)/final_gds.log

# LAYOUT PICTURES
# Each picture is drawn from the level's merged GDS as it stands. A missing GDS stops the target, so that
# the pictures never start the layout flow.
.PHONY: images $(foreach level,$(LEVELS),image-$(level))
IMAGE_DIR ?= doc/images
IMAGE_LEFS := $(filter $(ASAP7_DIR)/%,$(GDS_LEFS_bf_partition) $(GDS_LEFS_whitby_bf))
IMAGE_SIZE_bf_partition := --height 600
IMAGE_SIZE_whitby_bf := --width 1200

images: $(foreach level,$(LEVELS),image-$(level))

$(foreach level,$(LEVELS),image-$(level)): image-%:
	@test -f $(BUILD)/$*/final/final.gds || { echo "no $(BUILD)/$*/final/final.gds, run make gds-$*"; exit 1; }
	@mkdir -p $(IMAGE_DIR)
	$(PYTHON) flow/gds_image.py --gds $(BUILD)/$*/final/final.gds --out $(IMAGE_DIR)/$*.png \
	  --lyp $(ASAP7_DIR)/KLayout/asap7.lyp --lyt $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(IMAGE_LEFS) $(IMAGE_SIZE_$*) --threads $(THREADS) --spares-def $(BUILD)/$*/final/final.def

# CHECK OF THE CHECK
# The floorplan check must reject a layout that breaks the plan.
test-check-floorplan:
	@if $(PYTHON) flow/check_floorplan.py --level bf_partition --settings flow/bf_partition/settings.tcl \
	    --def tests/cases/floorplan_bad_partition.def; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else echo "check_floorplan.py rejected the bad floorplan, as it must"; fi

# The floorplan check must reject a layout with a pin off the frozen pin table: the partition's placed layout with
# the first sample pin moved one track east.
.PHONY: test-pin-table
test-pin-table: $(BUILD)/bf_partition/stitch/stitch.odb
	@mkdir -p $(BUILD)/test_pin_table
	awk '/^    - smp_data\[0\] / { pin = 1 } pin && /\+ (PLACED|FIXED) \(/ { $$4 = $$4 + 144; pin = 0 } { print }' \
	  $(BUILD)/bf_partition/stitch/stitch.def > $(BUILD)/test_pin_table/stitch.def
	@if $(PYTHON) flow/check_floorplan.py --level bf_partition --settings flow/bf_partition/settings.tcl \
	    --def $(BUILD)/test_pin_table/stitch.def > $(BUILD)/test_pin_table/check.log; then \
	  echo "check_floorplan.py passed a pin off its table position"; exit 1; fi
	grep "MISS   pin table: 1 pins off their table position \['smp_data\[0\]'\]" $(BUILD)/test_pin_table/check.log
	@echo "check_floorplan.py rejected a pin off its table position, as it must"

FORCE:

# EQUIVALENCE
# The last netlist of the flow is proved equal to the RTL.
EQUIV_NETLIST_bf_partition ?= $(BUILD)/bf_partition/final/final.v
EQUIV_NETLIST_whitby_bf ?= $(BUILD)/whitby_bf/final/final.v
.PHONY: equiv equiv-bf_partition equiv-whitby_bf test-equiv

$(BUILD)/%/place/place.v: $(BUILD)/%/place/place.odb ;
$(BUILD)/%/final/final.v: $(BUILD)/%/final/final.odb ;

equiv: equiv-bf_partition equiv-whitby_bf

equiv-bf_partition equiv-whitby_bf: equiv-%: $$(EQUIV_NETLIST_$$*)
	$(call equiv,$*,$(EQUIV_NETLIST_$*),$(call equiv_dir,$*))

# The check must find one swapped gate in each level.
test-equiv: $(EQUIV_NETLIST_bf_partition) $(EQUIV_NETLIST_whitby_bf)
	$(call equiv,bf_partition,$(EQUIV_NETLIST_bf_partition),$(call equiv_dir,bf_partition)/mutant,--mutate)
	$(call equiv,whitby_bf,$(EQUIV_NETLIST_whitby_bf),$(call equiv_dir,whitby_bf)/mutant,--mutate)

# UNIT EQUIVALENCE
# Every RTL unit that differs from release 1.1 is listed in tests/equiv/units.txt and proved equal to its
# release 1.1 copy, after the copies are checked against the release commit, or listed in
# tests/equiv/changed.txt as changed on purpose, with the bench that judges it.
UNIT_EQUIV := $(BUILD)/unit_equiv
UNIT_EQUIV_TIMEOUT ?= 900
UNIT_EQUIV_DEPTH ?=
.PHONY: unit-equiv test-unit-equiv

unit-equiv:
	$(PYTHON) tests/equiv/gen_release.py --check
	$(PYTHON) tests/equiv/unit_equiv.py --work $(UNIT_EQUIV)/proofs --threads $(THREADS) \
	  --timeout $(UNIT_EQUIV_TIMEOUT) $(if $(UNIT_EQUIV_DEPTH),--depth $(UNIT_EQUIV_DEPTH))

# Each mutant is a scratch copy of a unit with one gate changed, and the proof must fail at the named output.
# The bounded run of a mutant takes the depth after the colon.
UNIT_EQUIV_MUTANTS := capture_accept capture_gate capture_gate:12
UNIT_EQUIV_FILE_capture_accept := rtl/bf_capture.sv
UNIT_EQUIV_EDIT_capture_accept := s/assign accept = smp_valid \&\& ready;/assign accept = smp_valid || ready;/
UNIT_EQUIV_MISS_capture_accept := beat_valid
UNIT_EQUIV_FILE_capture_gate := rtl/bf_capture.sv
UNIT_EQUIV_EDIT_capture_gate := s/\.enable(ready || !reset_n)/.enable(ready \&\& !reset_n)/
UNIT_EQUIV_MISS_capture_gate := beat_data

# unit_equiv_mutant(NAME, DEPTH)
define unit_equiv_mutant
	@mkdir -p $(UNIT_EQUIV)/mutants/$(1)
	sed -e "$(UNIT_EQUIV_EDIT_$(1))" $(UNIT_EQUIV_FILE_$(1)) > $(UNIT_EQUIV)/mutants/$(1)/$(notdir $(UNIT_EQUIV_FILE_$(1)))
	@test "$$(diff $(UNIT_EQUIV_FILE_$(1)) $(UNIT_EQUIV)/mutants/$(1)/$(notdir $(UNIT_EQUIV_FILE_$(1))) | grep -c '^>')" -eq 1 \
	  || { echo "mutant $(1): the edit did not change exactly one line"; exit 1; }
	@if $(PYTHON) tests/equiv/unit_equiv.py --work $(UNIT_EQUIV)/mutants/$(1)/work$(2) --threads $(THREADS) \
	    --timeout $(UNIT_EQUIV_TIMEOUT) --units $(basename $(notdir $(UNIT_EQUIV_FILE_$(1)))) $(if $(2),--depth $(2)) \
	    --replace $(UNIT_EQUIV_FILE_$(1))=$(UNIT_EQUIV)/mutants/$(1)/$(notdir $(UNIT_EQUIV_FILE_$(1))) \
	    > $(UNIT_EQUIV)/mutants/$(1)$(2).log; then \
	  cat $(UNIT_EQUIV)/mutants/$(1)$(2).log; echo "the unit proof passed mutant $(1)"; exit 1; fi
	@grep ": FAIL .* differs at $(UNIT_EQUIV_MISS_$(1))\b" $(UNIT_EQUIV)/mutants/$(1)$(2).log \
	  || { cat $(UNIT_EQUIV)/mutants/$(1)$(2).log; echo "mutant $(1) failed for another reason"; exit 1; }

endef

# The proof must also fail on the real RTL when beat_data is compared in every cycle, since the data gate now
# opens in cycles without a beat, and the copy check must fail on an edited copy and in a clone without the
# release commit.
test-unit-equiv: unit-equiv
	@mkdir -p $(UNIT_EQUIV)/changed
	grep -v "^whitby_bf " tests/equiv/changed.txt > $(UNIT_EQUIV)/changed/changed.txt
	@if UNIT_EQUIV_CHANGED=$(UNIT_EQUIV)/changed/changed.txt $(PYTHON) tests/equiv/gen_release.py --check \
	    > $(UNIT_EQUIV)/changed.log 2>&1; then echo "the copy check passed a changed unit listed nowhere"; exit 1; fi
	@grep "rtl/whitby_bf.sv differs from release 1.1 and is listed neither" $(UNIT_EQUIV)/changed.log \
	  || { cat $(UNIT_EQUIV)/changed.log; echo "the copy check failed for another reason"; exit 1; }
	$(foreach mutant,$(UNIT_EQUIV_MUTANTS),$(call unit_equiv_mutant,$(firstword $(subst :, ,$(mutant))),$(word 2,$(subst :, ,$(mutant)))))
	@mkdir -p $(UNIT_EQUIV)/unobserved
	sed 's/beat_data:beat_valid$$/-/' tests/equiv/units.txt > $(UNIT_EQUIV)/unobserved/units.txt
	@! cmp -s tests/equiv/units.txt $(UNIT_EQUIV)/unobserved/units.txt || { echo "the observation edit changed nothing"; exit 1; }
	@if $(PYTHON) tests/equiv/unit_equiv.py --list $(UNIT_EQUIV)/unobserved/units.txt --work $(UNIT_EQUIV)/unobserved/work \
	    --threads $(THREADS) --timeout $(UNIT_EQUIV_TIMEOUT) > $(UNIT_EQUIV)/unobserved.log; then \
	  cat $(UNIT_EQUIV)/unobserved.log; echo "the unit proof passed beat_data compared in every cycle"; exit 1; fi
	@grep ": FAIL .* differs at beat_data\b" $(UNIT_EQUIV)/unobserved.log \
	  || { cat $(UNIT_EQUIV)/unobserved.log; echo "the unobserved run failed for another reason"; exit 1; }
	@rm -rf $(UNIT_EQUIV)/clone && mkdir -p $(UNIT_EQUIV)/clone/tests
	cp -r rtl $(UNIT_EQUIV)/clone/ && cp -r tests/equiv $(UNIT_EQUIV)/clone/tests/ && git -C $(UNIT_EQUIV)/clone init -q
	sed -i 's/holdoff <= 3.(SPACING - 1);/holdoff <= 3'"'"'(SPACING - 2);/' $(UNIT_EQUIV)/clone/tests/equiv/release_1_1/bf_capture.sv
	@if $(PYTHON) $(UNIT_EQUIV)/clone/tests/equiv/gen_release.py --check > $(UNIT_EQUIV)/clone.log 2>&1; then \
	  echo "the copy check passed in a folder that is no clone"; exit 1; fi
	@grep "commit 794ca0f of release 1.1 is not in this clone" $(UNIT_EQUIV)/clone.log \
	  || { cat $(UNIT_EQUIV)/clone.log; echo "the copy check failed for another reason"; exit 1; }
	@rm -rf $(UNIT_EQUIV)/edited && mkdir -p $(UNIT_EQUIV)/edited
	cp $(UNIT_EQUIV)/clone/tests/equiv/release_1_1/bf_capture.sv $(UNIT_EQUIV)/edited/
	@! cmp -s tests/equiv/release_1_1/bf_capture.sv $(UNIT_EQUIV)/edited/bf_capture.sv || { echo "the copy edit changed nothing"; exit 1; }
	@if $(PYTHON) tests/equiv/gen_release.py --check --copies $(UNIT_EQUIV)/edited > $(UNIT_EQUIV)/edited.log 2>&1; then \
	  echo "the copy check passed an edited copy"; exit 1; fi
	@grep "release_1_1/bf_capture.sv differs from rtl/bf_capture.sv at 794ca0f" $(UNIT_EQUIV)/edited.log \
	  || { cat $(UNIT_EQUIV)/edited.log; echo "the copy check failed for another reason"; exit 1; }
	@echo "the unit proofs rejected every mutant, beat_data seen in every cycle and a bad copy, as they must"

# MODEL AND VECTORS
.PHONY: model-test cases-check function-bf_partition function-whitby_bf function ci

model-test:
	$(PYTHON) -m unittest discover -s model

cases-check:
	$(PYTHON) tests/gen_cases.py --check
	$(PYTHON) tests/gen_partition_cases.py --check

# SIGN-OFF OF FUNCTION
# Each level's RTL, bench, coverage and mutants, with an out folder of its own.
function-bf_partition function-whitby_bf: function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_runs/$*_function -j $(THREADS)

function: function-bf_partition function-whitby_bf

# CONTINUOUS INTEGRATION
# Model, vectors, function sign-off, the flow as far as it goes, its checks, early sign-off and equivalence.
ci: model-test cases-check bank-latency function final-bf_partition final-whitby_bf check-bf_partition check-whitby_bf test-check-floorplan \
    check-slack early-bf_partition early-whitby_bf equiv test-clamp-parity test-cts-slew test-spare-check test-pin-table test-metal-eco \
    unit-equiv test-unit-equiv grade-designs-check test-grade-designs-check test-flat-annotation hold-census test-hold-census \
    test-power-groups scan-chains-check test-scan-shift axi-handshake test-axi-handshake

# GRADE DESIGN DESCRIPTIONS
# The 1.5 GHz grade's design descriptions are written from the levels' own by designs/make_grade.py.
.PHONY: grade-designs grade-designs-check test-grade-designs-check
grade-designs:
	$(foreach level,$(LEVELS),$(PYTHON) designs/make_grade.py --base designs/$(level).json --out designs/$(level)_grade.json;)

grade-designs-check:
	$(foreach level,$(LEVELS),$(PYTHON) designs/make_grade.py --base designs/$(level).json --out designs/$(level)_grade.json --check &&) true

# The check must refuse a grade description whose clock was edited by hand.
test-grade-designs-check:
	@mkdir -p $(BUILD)/test_grade_designs
	@sed 's/0.666667/0.6667/' designs/bf_partition_grade.json > $(BUILD)/test_grade_designs/bf_partition_grade.json
	@if $(PYTHON) designs/make_grade.py --base designs/bf_partition.json --out $(BUILD)/test_grade_designs/bf_partition_grade.json \
	    --check > $(BUILD)/test_grade_designs/check.log; then echo "the grade check passed an edited clock"; exit 1; fi
	@grep "GRADE DESIGN FAIL" $(BUILD)/test_grade_designs/check.log

.PHONY: check-slack
check-slack: final-bf_partition final-whitby_bf
	$(PYTHON) flow/check_slack.py --pending signoff/pending \
	  $(foreach level,$(LEVELS),$(level)=$(BUILD)/$(level)/final/final.rpt $(level)=$(BUILD)/$(level)/eco/eco.rpt $(level)=$(BUILD)/$(level)/drt/drt.rpt)

# The slack check must reject a pending list without the slack rows.
.PHONY: test-check-slack
test-check-slack:
	@if $(PYTHON) flow/check_slack.py --pending tests/cases/pending_without_slack \
	    $(foreach level,$(LEVELS),$(level)=tests/cases/negative_slack.rpt); then \
	  echo "check_slack.py passed unlisted negative slack"; exit 1; \
	else echo "check_slack.py rejected unlisted negative slack, as it must"; fi

# BANK ACCESS LATENCY
# The unit bench needs the kit's clock gate model, which the kit ships only as RVT: a run-time copy is renamed.
KIT_SEQ_MODEL := $(BUILD)/kit/asap7sc7p5t_SEQ_L.v
PARTITION_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/bf_partition.json'))['files']))")
.PHONY: bank-latency

$(KIT_SEQ_MODEL): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

bank-latency: $(KIT_SEQ_MODEL)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module bank_access_tb -Mdir $(BUILD)/bank_latency $(PARTITION_RTL) models/fakeram7_128x64.v \
	  $(KIT_SEQ_MODEL) tb/bank_access_tb.sv -o sim > $(BUILD)/bank_latency.build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/bank_latency.build.log; exit 1; }
	$(BUILD)/bank_latency/sim | tee $(BUILD)/bank_latency.log
	grep -qx "BENCH PASS" $(BUILD)/bank_latency.log
	! grep -q "BENCH FAIL" $(BUILD)/bank_latency.log

# SPARE CELL CHECK
# The check that the place and final stages run must reject a register out of reach, a spare that moved and a
# spare off the frozen table.
SPARE_TEST := $(BUILD)/spare_test
.PHONY: test-spare-check

# spare_check(case, environment)
define spare_check
	mkdir -p $(SPARE_TEST)/$(1) && cd $(SPARE_TEST)/$(1) && env LEVEL=bf_partition FLOW_DIR=$(ROOT)/flow $(2) \
	  PREVIOUS_DB=$(abspath $(BUILD)/bf_partition/final/final.odb) \
	  $(PNR) -threads 1 -no_init -no_splash -exit $(ROOT)/tests/spare_check_on_db.tcl > check.log 2>&1
endef

test-spare-check: $(BUILD)/bf_partition/final/final.odb
	rm -rf $(SPARE_TEST)
	$(call spare_check,clean,SPARE_PLACED=$(abspath $(BUILD)/bf_partition/place/spares.tsv)) \
	  || { tail -n 5 $(abspath $(SPARE_TEST))/clean/check.log; echo "the spare check failed the final layout"; exit 1; }
	@if $(call spare_check,reach,SPARE_REACH=1.0); then echo "the spare check passed a 1 um reach"; exit 1; fi
	grep -q "from the nearest cluster, over 1.00 um" $(SPARE_TEST)/reach/check.log
	mkdir -p $(SPARE_TEST)/moved
	awk -F'\t' -v OFS='\t' 'NR == 1 { $$3 += 54 } { print }' $(BUILD)/bf_partition/place/spares.tsv > $(SPARE_TEST)/moved/placed.tsv
	@if $(call spare_check,moved,SPARE_PLACED=$(abspath $(SPARE_TEST)/moved/placed.tsv)); then \
	  echo "the spare check passed a moved spare"; exit 1; fi
	grep -q "1 spare cells differ" $(SPARE_TEST)/moved/check.log
	mkdir -p $(SPARE_TEST)/frozen
	awk -F'\t' -v OFS='\t' '/^#/ || $$1 == "cell" { print; next } !done { $$3 = sprintf("%.3f", $$3 + 0.054); done = 1 } { print }' \
	  flow/bf_partition/spare_cells.tsv > $(SPARE_TEST)/frozen/spare_cells.tsv
	@if $(call spare_check,frozen,SPARE_TABLE=$(abspath $(SPARE_TEST)/frozen/spare_cells.tsv)); then \
	  echo "the spare check passed a spare off its table position"; exit 1; fi
	grep -q "1 of 1200 tabled spare cells are missing or off their table position" $(SPARE_TEST)/frozen/check.log
	@echo "the spare check rejected a 1 um reach, a moved spare and a spare off its table, as it must"

# HOLD CELL CENSUS
# Each hold cell of a level's final layout is sorted by the path that it serves and timed on extracted wires in
# both sign-off modes at every corner. The layouts are read where they lie, with no rule to build them, because a
# rule on final.odb starts synthesis again. CI builds them before.
HOLD_CENSUS_MODES := func shift
HOLD_CENSUS_CORNERS := FF SS TT
HOLD_CENSUS_STAGES := cts/cts.v grt/grt.def drt/drt.v eco/eco.def
HOLD_CENSUS_FINAL_bf_partition ?= $(BUILD)/bf_partition/final
HOLD_CENSUS_FINAL_whitby_bf ?= $(BUILD)/whitby_bf/final
HOLD_CENSUS_OPTIONS_whitby_bf := --top
HOLD_CENSUS_TEST := $(BUILD)/hold_census_test
HOLD_CENSUS_TEST_CELL ?= $(shell awk '$$2 ~ /^hold[0-9]+$$/ { print $$2; exit }' $(HOLD_CENSUS_FINAL_bf_partition)/final.v 2>/dev/null)
hold_margin = $(shell awk '$$1 == "set" && $$2 == "hold_margin" { print $$3 }' flow/$(1)/settings.tcl)
.PHONY: hold-census $(foreach level,$(LEVELS),hold-census-$(level)) test-hold-census

# census_session(LEVEL, MODE, DATABASE, OUT FOLDER)
define census_session
(cd $(4) && env LEVEL=$(1) FLOW_DIR=$(ROOT)/flow THREADS=$(THREADS) SDC=$(abspath $(CONSTRAINTS_DIR)/$(1).$(2).sdc) \
	  PREVIOUS_DB=$(abspath $(3)) $(ENV_$(1)) CENSUS_MODE=$(2) CENSUS_CORNERS="$(HOLD_CENSUS_CORNERS)" CENSUS_OUT=. \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/hold_census.tcl > $(2).log 2>&1)
endef

# census_mode(LEVEL, MODE)
define census_mode
	$(call census_session,$(1),$(2),$(HOLD_CENSUS_FINAL_$(1))/final.odb,$(BUILD)/$(1)/census) \
	  || { tail -n 20 $(BUILD)/$(1)/census/$(2).log; exit 1; }
	@grep -h "^CENSUS" $(BUILD)/$(1)/census/$(2).log

endef

# census_summary(LEVEL, NETLIST, FOLDER)
define census_summary
	$(PYTHON) flow/hold_census.py --level $(1) $(HOLD_CENSUS_OPTIONS_$(1)) --netlist $(2) --folder $(3) \
	  --modes $(HOLD_CENSUS_MODES) --corners $(HOLD_CENSUS_CORNERS) --margin $(call hold_margin,$(1)) \
	  $(foreach stage,$(HOLD_CENSUS_STAGES),--stage $(firstword $(subst /, ,$(stage)))=$(BUILD)/$(1)/$(stage)) \
	  --table $(3)/hold_cells.tsv --report $(3)/hold_census.rpt
endef

hold-census: $(foreach level,$(LEVELS),hold-census-$(level))

$(foreach level,$(LEVELS),hold-census-$(level)): hold-census-%:
	@for file in $(HOLD_CENSUS_FINAL_$*)/final.odb $(HOLD_CENSUS_FINAL_$*)/final.v; do \
	  test -f $$file || { echo "CENSUS FAIL: $$file is missing"; exit 1; }; done
	@rm -rf $(BUILD)/$*/census && mkdir -p $(BUILD)/$*/census
	$(foreach mode,$(HOLD_CENSUS_MODES),$(call census_mode,$*,$(mode)))
	$(call census_summary,$*,$(HOLD_CENSUS_FINAL_$*)/final.v,$(BUILD)/$*/census)

# census_reject(CASE, MISS)
define census_reject
	@if $(call census_summary,bf_partition,$(HOLD_CENSUS_TEST)/$(1)/final.v,$(HOLD_CENSUS_TEST)/$(1)) \
	    > $(HOLD_CENSUS_TEST)/$(1).log; then echo "the census passed case $(1)"; exit 1; fi
	@grep -F "CENSUS FAIL: " $(HOLD_CENSUS_TEST)/$(1).log | grep -F "$(2)" \
	  || { cat $(HOLD_CENSUS_TEST)/$(1).log; echo "the census refused case $(1) for another reason"; exit 1; }

endef

# census_case(CASE): a copy of the partition's census files to spoil
define census_case
	@rm -rf $(HOLD_CENSUS_TEST)/$(1) && mkdir -p $(HOLD_CENSUS_TEST)/$(1)
	cp $(BUILD)/bf_partition/census/*.tsv $(HOLD_CENSUS_FINAL_bf_partition)/final.v $(HOLD_CENSUS_TEST)/$(1)/
endef

# The census must refuse a hold cell whose output was left open, a missing section, an unparsed line, a missing
# file and a netlist whose hold cells differ from the ones timed.
test-hold-census: hold-census-bf_partition
	@rm -rf $(HOLD_CENSUS_TEST)/open && mkdir -p $(HOLD_CENSUS_TEST)/open
	cd $(HOLD_CENSUS_TEST)/open && env LEVEL=bf_partition FLOW_DIR=$(ROOT)/flow PREVIOUS_DB=$(abspath $(HOLD_CENSUS_FINAL_bf_partition))/final.odb \
	  OPEN_CELL=$(HOLD_CENSUS_TEST_CELL) OPEN_DB=open.odb $(PNR) -threads 1 -no_init -no_splash -exit $(ROOT)/tests/hold_census_open.tcl > open.log 2>&1 \
	  || { tail -n 20 open.log; exit 1; }
	@if $(call census_session,bf_partition,func,$(HOLD_CENSUS_TEST)/open/open.odb,$(HOLD_CENSUS_TEST)/open); then \
	  echo "the census timed a layout with $(HOLD_CENSUS_TEST_CELL)/Y open"; exit 1; fi
	@grep "CENSUS FAIL: cannot follow $(HOLD_CENSUS_TEST_CELL): $(HOLD_CENSUS_TEST_CELL)/Y drives no load" $(HOLD_CENSUS_TEST)/open/func.log \
	  || { tail -n 20 $(HOLD_CENSUS_TEST)/open/func.log; echo "the census failed the open layout for another reason"; exit 1; }
	$(call census_case,section)
	sed -i '/^# delay cells$$/,/^# end$$/{/^# end$$/!d}' $(HOLD_CENSUS_TEST)/section/topology.shift.tsv
	$(call census_reject,section,the section 'delay cells' is missing)
	$(call census_case,unparsed)
	sed -i '3s/\t[-0-9.]*\t/\tfast\t/' $(HOLD_CENSUS_TEST)/unparsed/paths.func.derated.tsv
	$(call census_reject,unparsed,paths.func.derated.tsv:3: unparsed line)
	$(call census_case,missing)
	rm $(HOLD_CENSUS_TEST)/missing/paths.shift.nominal.tsv
	$(call census_reject,missing,cannot read $(HOLD_CENSUS_TEST)/missing/paths.shift.nominal.tsv)
	$(call census_case,count)
	sed -i 's/ $(HOLD_CENSUS_TEST_CELL) (/ hold_spare (/' $(HOLD_CENSUS_TEST)/count/final.v
	$(call census_reject,count,not in the netlist: ['$(HOLD_CENSUS_TEST_CELL)'])
	@echo "the census refused an open hold cell, a missing section, an unparsed line, a missing file and a wrong count, as it must"

# POWER BY GROUP
# The sign-off's power of each instance, summed into memories, registers and clock gates, the clock network, hold
# cells and the rest, at both clocks. The clock network is traced in the final netlist from the clock ports.
# SIGNOFF_POWER names the folder that holds the sign-off configurations' folders.
SIGNOFF_POWER ?= $(BUILD)/signoff
POWER_GROUPS := $(BUILD)/power_groups
POWER_CLOCKS_bf_partition := clk
POWER_CLOCKS_whitby_bf := clk axi_aclk
POWER_BLOCK_whitby_bf := bf_partition
.PHONY: power-groups test-power-groups

power-groups:
	@mkdir -p $(POWER_GROUPS)
	$(foreach level,$(LEVELS),$(PYTHON) flow/power_groups.py --netlist $(BUILD)/$(level)/final/final.v \
	  $(addprefix --clock ,$(POWER_CLOCKS_$(level))) $(addprefix --block ,$(POWER_BLOCK_$(level))) \
	  $(foreach config,$(SIGNOFF_PAIR_$(level)),--run $(config)=$(SIGNOFF_POWER)/$(config)/power/instances.tsv) \
	  --report $(POWER_GROUPS)/$(level).rpt &&) true

# power_reject(FILE, MISS)
define power_reject
	@if $(PYTHON) flow/power_groups.py --netlist $(BUILD)/bf_partition/final/final.v --clock clk \
	    --run test=$(POWER_GROUPS)/test/$(1) --report $(POWER_GROUPS)/test/report.rpt > $(POWER_GROUPS)/test/$(1).log; then \
	  echo "power_groups.py passed $(1)"; exit 1; fi
	@grep -F "POWER FAIL: " $(POWER_GROUPS)/test/$(1).log | grep -F "$(2)" \
	  || { cat $(POWER_GROUPS)/test/$(1).log; echo "power_groups.py refused $(1) for another reason"; exit 1; }

endef

# The sums must refuse an unparsed line and a missing file.
test-power-groups:
	@rm -rf $(POWER_GROUPS)/test && mkdir -p $(POWER_GROUPS)/test
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nclkbuf_0_clk\tBUFx12f_ASAP7_75t_L\t1e-4\tlow\t0\t1e-4\n' \
	  > $(POWER_GROUPS)/test/unparsed.tsv
	$(call power_reject,unparsed.tsv,unparsed.tsv:2: unparsed line)
	$(call power_reject,missing.tsv,cannot read $(POWER_GROUPS)/test/missing.tsv)
	@echo "power_groups.py refused an unparsed line and a missing file, as it must"

# THRESHOLD VOLTAGE MIX
# Cells are counted by flavour from their names, with SLVT held to a share of the standard cells.
VT_NETLIST_bf_partition ?= $(BUILD)/bf_partition/final/final.v
VT_NETLIST_whitby_bf ?= $(BUILD)/whitby_bf/final/final.v
VT_BLOCKS_whitby_bf := bf_partition
VT_MACROS ?= fakeram*
VT_SLVT_MAX ?= 25
.PHONY: vt vt-bf_partition vt-whitby_bf test-check-vt

vt: vt-bf_partition vt-whitby_bf

vt-bf_partition vt-whitby_bf: vt-%: $$(VT_NETLIST_$$*)
	@mkdir -p $(BUILD)/vt
	$(PYTHON) flow/check_vt.py --netlist $(VT_NETLIST_$*) --slvt-max $(VT_SLVT_MAX) --report $(BUILD)/vt/$*.rpt \
	  --macro '$(VT_MACROS)' $(addprefix --block ,$(VT_BLOCKS_$*))

# vt_reject(NETLIST, REASON)
define vt_reject
	@if $(PYTHON) flow/check_vt.py --netlist $(1) --macro '$(VT_MACROS)' > $(BUILD)/vt/test.log; then \
	  echo "check_vt.py passed $(1)"; exit 1; fi
	@grep "^VT FAIL: .*$(2)" $(BUILD)/vt/test.log \
	  || { cat $(BUILD)/vt/test.log; echo "check_vt.py rejected $(1) for another reason"; exit 1; }

endef

# The check must reject too much SLVT, no standard cells, an unreadable netlist and a missing one.
test-check-vt:
	@mkdir -p $(BUILD)/vt
	@rm -f $(BUILD)/vt/missing.v
	$(PYTHON) flow/check_vt.py --netlist tests/cases/vt_slvt_heavy.v --slvt-max 30 > $(BUILD)/vt/test.log \
	  || { cat $(BUILD)/vt/test.log; exit 1; }
	@tail -n 1 $(BUILD)/vt/test.log
	$(call vt_reject,tests/cases/vt_slvt_heavy.v,above the limit)
	$(call vt_reject,tests/cases/vt_no_standard_cells.v,no standard cells)
	$(call vt_reject,tests/cases/vt_unreadable.v,no connection list)
	$(call vt_reject,$(BUILD)/vt/missing.v,No such file)
	@echo "check_vt.py rejected every bad netlist, as it must"

# RESET X CHECK
# The top's RTL runs from an unknown state through both resets, and its outputs must be known and zero.
include tools/sim.mk

XCHECK := $(BUILD)/xcheck
XCHECK_CYCLES ?= 200
XCHECK_SEED ?= 1
XCHECK_SEEDS ?= 1 2
XCHECK_PLUSARGS ?=
XCHECK_KIT_CELLS := ICGx1 INVx1 AO22x1 TIEHIx1 TIELOx1
XCHECK_KIT_MODELS := $(XCHECK)/kit_cells.v
XCHECK_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/whitby_bf.json'))['files']))")
XCHECK_FILES = $(XCHECK_RTL) $(sort $(wildcard models/*.v)) $(XCHECK_KIT_MODELS) tb/reset_xcheck_tb.sv
.PHONY: reset-xcheck reset-xcheck-random test-reset-xcheck

# The kit has RVT models only, so the cells that the RTL instantiates are cut out and renamed.
# The list of cells is a prerequisite by content, so that a cell added to it rebuilds the models.
$(XCHECK)/kit_cells.list: FORCE
	@mkdir -p $(@D)
	@echo "$(XCHECK_KIT_CELLS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(XCHECK_KIT_MODELS): $(XCHECK)/kit_cells.list $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*RVT*.v)
	@mkdir -p $(@D)
	awk -v cells="$(XCHECK_KIT_CELLS)" \
	  'BEGIN { split(cells, list, " "); for (i in list) wanted[list[i] "_ASAP7_75t_R"] = 1 } \
	   $$1 == "module" && ($$2 in wanted) { keep = 1; delete wanted[$$2] } \
	   $$1 == "primitive" && $$2 == "altos_latch" && !latch++ { keep = 1 } \
	   keep { print } \
	   /^end(module|primitive)/ { keep = 0 }' $(filter %.v,$^) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@.new
	@test "$$(grep -c '^module' $@.new)" -eq $(words $(XCHECK_KIT_CELLS)) \
	  || { echo "kit models: not every one of $(XCHECK_KIT_CELLS) was found"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# xcheck_run(WORK, SEED, OPTIONS)
define xcheck_run
	@mkdir -p $(1)
	@printf '%s\n' $(XCHECK_FILES) > $(1)/files.f
	$(call sim,$(1),$(1)/files.f,reset_xcheck_tb,$(2),+cycles=$(XCHECK_CYCLES) $(XCHECK_PLUSARGS) $(3)) \
	  || { tail -n 25 $(1)/sim.log; exit 1; }
	@grep "^XCHECK PASS" $(1)/sim.log

endef

reset-xcheck: $(XCHECK_KIT_MODELS)
	$(call xcheck_run,$(XCHECK)/four_state,$(XCHECK_SEED))

reset-xcheck-random: $(XCHECK_KIT_MODELS)
	$(foreach seed,$(XCHECK_SEEDS),$(call xcheck_run,$(XCHECK)/random_$(seed),$(seed),$(call sim_random_start,$(seed),whitby_bf)))

# Each mutant is a scratch copy of one RTL file with the reset of a valid flag taken out.
XCHECK_MUTANTS := bvalid_reset flight_reset
XCHECK_FILE_bvalid_reset := rtl/bf_axi_regs.sv
XCHECK_EDIT_bvalid_reset := /if (!reset_n) begin/,/end else begin/{/s_axi_bvalid <= 1'b0;/d}
XCHECK_FILE_flight_reset := rtl/bf_combiner.sv
XCHECK_EDIT_flight_reset := /if (!reset_n) begin/,/end else begin/{/flight <= '0;/d}

# xcheck_mutant(NAME)
define xcheck_mutant
	@mkdir -p $(XCHECK)/$(1)
	sed -e "$(XCHECK_EDIT_$(1))" $(XCHECK_FILE_$(1)) > $(XCHECK)/$(1)/$(notdir $(XCHECK_FILE_$(1)))
	@! cmp -s $(XCHECK_FILE_$(1)) $(XCHECK)/$(1)/$(notdir $(XCHECK_FILE_$(1))) \
	  || { echo "mutant $(1): the edit changed nothing"; exit 1; }
	@printf '%s\n' $(patsubst $(XCHECK_FILE_$(1)),$(XCHECK)/$(1)/$(notdir $(XCHECK_FILE_$(1))),$(XCHECK_FILES)) \
	  > $(XCHECK)/$(1)/files.f
	@if $(call sim,$(XCHECK)/$(1),$(XCHECK)/$(1)/files.f,reset_xcheck_tb,$(XCHECK_SEED),+cycles=$(XCHECK_CYCLES)); then \
	  echo "the reset check passed mutant $(1)"; exit 1; fi
	@grep -m 1 "is unknown" $(XCHECK)/$(1)/sim.log || true
	@grep -m 1 "XCHECK FAIL" $(XCHECK)/$(1)/sim.log \
	  || { tail -n 25 $(XCHECK)/$(1)/sim.log; echo "mutant $(1) ended without a check result"; exit 1; }
	@echo "the reset check rejected mutant $(1), as it must"

endef

test-reset-xcheck: $(XCHECK_KIT_MODELS)
	$(foreach mutant,$(XCHECK_MUTANTS),$(call xcheck_mutant,$(mutant)))

# CLAMP PARITY
# The clamp run must fail on a copy of the RTL in which CLAMP lasts one clk cycle in the core and the AXI
# block keeps it, seeing it only at axi_aclk edges. The real RTL is built and run the same way, and must pass.
CLAMP_PARITY := $(BUILD)/clamp_parity
CLAMP_PARITY_PATCH := tests/patches/clamp_one_cycle.patch
TOP_BENCH_FILES = $(sort $(wildcard models/*.v)) $(XCHECK_KIT_MODELS) tb/whitby_bf_tb.sv
.PHONY: test-clamp-parity

# top_bench(WORK, RTL FILES, TEST)
define top_bench
	@mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module whitby_bf_tb -Mdir $(1)/obj -o sim $(2) $(TOP_BENCH_FILES) > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; exit 1; }
	$(1)/obj/sim +test=$(3) > $(1)/sim.log 2>&1 || { tail -n 20 $(1)/sim.log; exit 1; }
	@grep "^SUMMARY" $(1)/sim.log || { tail -n 20 $(1)/sim.log; echo "$(1): the run ended without a summary"; exit 1; }

endef

test-clamp-parity: $(XCHECK_KIT_MODELS)
	@rm -rf $(CLAMP_PARITY) && mkdir -p $(CLAMP_PARITY)/patched
	cp -r rtl $(CLAMP_PARITY)/patched/
	patch -p1 -d $(CLAMP_PARITY)/patched --forward --batch < $(CLAMP_PARITY_PATCH) > $(CLAMP_PARITY)/patch.log 2>&1 \
	  || { cat $(CLAMP_PARITY)/patch.log; echo "clamp parity: the patch does not apply"; exit 1; }
	@! diff -rq rtl $(CLAMP_PARITY)/patched/rtl > /dev/null || { echo "clamp parity: the patch changed nothing"; exit 1; }
	$(call top_bench,$(CLAMP_PARITY)/real,$(XCHECK_RTL),clamp)
	@grep -qx "BENCH PASS" $(CLAMP_PARITY)/real/sim.log \
	  || { grep "^ERROR" $(CLAMP_PARITY)/real/sim.log; echo "clamp parity: the clamp run fails on the real RTL"; exit 1; }
	$(call top_bench,$(CLAMP_PARITY)/patched,$(addprefix $(CLAMP_PARITY)/patched/,$(XCHECK_RTL)),clamp)
	@if grep -qx "BENCH PASS" $(CLAMP_PARITY)/patched/sim.log; then \
	  echo "the clamp run passed the patched RTL"; exit 1; fi
	@grep -x "BENCH FAIL" $(CLAMP_PARITY)/patched/sim.log
	@grep "^ERROR edge [0-9]*: read of 0004: rdata" $(CLAMP_PARITY)/patched/sim.log \
	  || { echo "the patched run found no STATUS mismatch"; exit 1; }
	@! grep "^ERROR" $(CLAMP_PARITY)/patched/sim.log | grep -v "^ERROR edge [0-9]*: read of 0004: rdata" \
	  || { echo "the patched run failed for another reason as well"; exit 1; }
	@echo "the clamp run rejected the patched RTL, as it must"

# AXI HANDSHAKES AT RESETS
# The bench takes a transfer only at a real handshake around an AXI reset, finds none while the core is in
# reset, and holds read data while rvalid waits. It must pass the RTL and fail a copy of it into which the patch
# puts back both faults of release 1.3 (a transfer taken without a handshake, and a ready raised from the core
# reset of the edge before), and a copy that loads read data in every state, a mutant that the locked testbench
# let survive (run r8).
AXI_HANDSHAKE := $(BUILD)/axi_handshake
AXI_HANDSHAKE_PATCH := tests/patches/axi_handshake_faults.patch
AXI_HANDSHAKE_BENCH := tb/axi_reset_handshake_tb.sv
.PHONY: axi-handshake test-axi-handshake

# axi_handshake_run(WORK, RTL FILES)
define axi_handshake_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(sort $(wildcard models/*.v)) $(XCHECK_KIT_MODELS) $(AXI_HANDSHAKE_BENCH) > $(1)/files.f
	$(call sim,$(1),$(1)/files.f,axi_reset_handshake_tb,1,) || true
	@grep "^AXI_RESET_HANDSHAKE\|^SUMMARY" $(1)/sim.log || { tail -n 20 $(1)/sim.log; echo "$(1): the run ended without a result"; exit 1; }
endef

axi-handshake: $(XCHECK_KIT_MODELS)
	$(call axi_handshake_run,$(AXI_HANDSHAKE)/real,$(XCHECK_RTL))
	@grep -qx "SUMMARY: 3 passed, 0 failed" $(AXI_HANDSHAKE)/real/sim.log || { echo "the AXI handshake bench fails"; exit 1; }

test-axi-handshake: $(XCHECK_KIT_MODELS)
	@rm -rf $(AXI_HANDSHAKE)/patched && mkdir -p $(AXI_HANDSHAKE)/patched
	cp -r rtl $(AXI_HANDSHAKE)/patched/
	patch -p1 -d $(AXI_HANDSHAKE)/patched --forward --batch < $(AXI_HANDSHAKE_PATCH) > $(AXI_HANDSHAKE)/patch.log 2>&1 \
	  || { cat $(AXI_HANDSHAKE)/patch.log; echo "AXI handshake: the patch does not apply"; exit 1; }
	$(call axi_handshake_run,$(AXI_HANDSHAKE)/patched,$(addprefix $(AXI_HANDSHAKE)/patched/,$(XCHECK_RTL)))
	@grep -q "^AXI_RESET_HANDSHAKE FAIL write_at_axi_reset: " $(AXI_HANDSHAKE)/patched/sim.log \
	  || { echo "the bench passed a transfer taken without a handshake"; exit 1; }
	@grep -q "^AXI_RESET_HANDSHAKE FAIL ready_in_core_reset: .* handshake at clk edge [0-9]* in core reset" $(AXI_HANDSHAKE)/patched/sim.log \
	  || { echo "the bench passed a handshake in core reset"; exit 1; }
	@rm -rf $(AXI_HANDSHAKE)/mutant && mkdir -p $(AXI_HANDSHAKE)/mutant/rtl
	sed -e 's/assign read_load = ((state == READ_EXECUTE) \&\& !read_request)/assign read_load = (1'"'"'b1 \&\& !read_request)/' \
	  rtl/bf_axi_regs.sv > $(AXI_HANDSHAKE)/mutant/rtl/bf_axi_regs.sv
	@! cmp -s rtl/bf_axi_regs.sv $(AXI_HANDSHAKE)/mutant/rtl/bf_axi_regs.sv || { echo "AXI handshake: the mutant edit changed nothing"; exit 1; }
	$(call axi_handshake_run,$(AXI_HANDSHAKE)/mutant,$(patsubst rtl/bf_axi_regs.sv,$(AXI_HANDSHAKE)/mutant/rtl/bf_axi_regs.sv,$(XCHECK_RTL)))
	@grep -q "^AXI_RESET_HANDSHAKE FAIL read_held: read of FRAME: rdata" $(AXI_HANDSHAKE)/mutant/sim.log \
	  || { echo "the bench passed read data that changes while rvalid waits"; exit 1; }
	@echo "the AXI handshake bench rejected both faults and the read data mutant, as it must"

# CLOCK SLEW CHECK
# The clock slew check must stop the top's clock stage when two focus tables hang on one register leaf, as
# they did before the fix of run so11. The stage is rebuilt in a scratch folder from the stitched database,
# with a copy of the flow whose cts.tcl is patched, and the check must fail on a register clock pin at TT. Its
# worst pin must lie on the leaf that carries the two tables, which may be a table port register or another
# register of that leaf, depending on the placement.
CTS_SLEW_TEST := $(BUILD)/test_cts_slew
CTS_SLEW_PATCH := tests/patches/cts_two_memories_one_leaf.patch
CTS_SLEW_STAGE := $(CTS_SLEW_TEST)/whitby_bf/cts
.PHONY: test-cts-slew

test-cts-slew: $(BUILD)/whitby_bf/cts/clock_slew.pass
	@rm -rf $(CTS_SLEW_TEST) && mkdir -p $(CTS_SLEW_TEST)/patched $(CTS_SLEW_STAGE)
	@date +%s > $(CTS_SLEW_TEST)/start
	cp -r flow $(CTS_SLEW_TEST)/patched/
	patch -p1 -d $(CTS_SLEW_TEST)/patched --forward --batch < $(CTS_SLEW_PATCH) > $(CTS_SLEW_TEST)/patch.log 2>&1 \
	  || { cat $(CTS_SLEW_TEST)/patch.log; echo "clock slew test: the patch does not apply"; exit 1; }
	@! cmp -s flow/cts.tcl $(CTS_SLEW_TEST)/patched/flow/cts.tcl || { echo "clock slew test: the patch changed nothing"; exit 1; }
	cd $(CTS_SLEW_STAGE) && env LEVEL=whitby_bf FLOW_DIR=$(abspath $(CTS_SLEW_TEST))/patched/flow THREADS=$(THREADS) \
	  NETLIST=$(abspath $(call netlist,whitby_bf)) SDC=$(abspath $(firstword $(call sdc,whitby_bf))) \
	  PREVIOUS_DB=$(abspath $(BUILD)/whitby_bf/stitch/stitch.odb) $(ENV_whitby_bf) \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(abspath $(CTS_SLEW_TEST))/patched/flow/cts.tcl > cts.log 2>&1 \
	  || { tail -n 40 cts.log; echo "clock slew test: the patched clock stage ended in an error"; exit 1; }
	@grep "^CTS .* on clknet_" $(CTS_SLEW_STAGE)/cts.log
	@test -n "$$(sed -n 's/^CTS .* on \(clknet_[^,]*\),.*/\1/p' $(CTS_SLEW_STAGE)/cts.log | sort | uniq -d)" \
	  || { echo "clock slew test: the patched stage hung no two tables on one leaf"; exit 1; }
	@if $(call clock_slew,whitby_bf,$(CTS_SLEW_STAGE)) > $(CTS_SLEW_TEST)/check.log 2>&1; then \
	  cat $(CTS_SLEW_TEST)/check.log; echo "the clock slew check passed two tables on one leaf"; exit 1; fi
	@cat $(CTS_SLEW_TEST)/check.log
	@grep -q "^CLOCK SLEW FAIL whitby_bf:" $(CTS_SLEW_TEST)/check.log \
	  || { echo "clock slew test: the check ended without its verdict"; exit 1; }
	@grep -q "^MISS: TT clk: [0-9.]* ps at gen_table\[[0-3]\]\.u_table_port\.[^ ]*/CLK, above" $(CTS_SLEW_STAGE)/clock_slew.rpt \
	  || { echo "clock slew test: the check failed for another reason"; exit 1; }
	@leaf=$$(sed -n 's/^CTS .* on \(clknet_[^,]*\),.*/\1/p' $(CTS_SLEW_STAGE)/cts.log | sort | uniq -d | head -n 1); \
	  pin=$$(grep "^MISS:" $(CTS_SLEW_STAGE)/clock_slew.rpt | sort -t ' ' -k4 -rn | head -n 1 | sed -n 's|.* ps at \(.*\)/CLK, above.*|\1|p'); \
	  test -n "$$leaf" -a -n "$$pin" && grep -F -- "$$pin " $(CTS_SLEW_STAGE)/cts.v | grep -qF ".CLK($$leaf)" \
	  || { echo "clock slew test: the worst pin ($$pin) is not on the leaf with two tables ($$leaf)"; exit 1; }
	@echo "the clock slew check rejected two tables on one leaf, as it must ($$(( $$(date +%s) - $$(cat $(CTS_SLEW_TEST)/start) )) s)"
	@mkdir -p $(CTS_SLEW_TEST)/figures
	head -n -1 $(BUILD)/whitby_bf/cts/clock_slew_TT.txt > $(CTS_SLEW_TEST)/figures/clock_slew_TT.txt
	$(call clock_slew_reject,TT=$(CTS_SLEW_TEST)/figures/clock_slew_TT.txt,ends before its last figure)
	sed '5s/ [0-9.]* / fast /' $(BUILD)/whitby_bf/cts/clock_slew_TT.txt > $(CTS_SLEW_TEST)/figures/clock_slew_TT.txt
	$(call clock_slew_reject,TT=$(CTS_SLEW_TEST)/figures/clock_slew_TT.txt,cannot read 'pin)
	$(call clock_slew_reject,TT=$(CTS_SLEW_TEST)/figures/missing.txt,cannot read)
	@echo "the clock slew check rejected figures cut short, unreadable and missing, as it must"

# clock_slew_reject(TT FIGURES, MISS)
define clock_slew_reject
	@if $(PYTHON) flow/check_clock_slew.py --level whitby_bf --report $(CTS_SLEW_TEST)/figures/check.rpt \
	    --figures SS=$(BUILD)/whitby_bf/cts/clock_slew_SS.txt $(1) FF=$(BUILD)/whitby_bf/cts/clock_slew_FF.txt \
	    > /dev/null; then echo "check_clock_slew.py passed $(1)"; exit 1; fi
	@grep -F "MISS: corner TT: " $(CTS_SLEW_TEST)/figures/check.rpt | grep -F "$(2)"

endef

# SCAN SHIFT
# Every chain of the final netlist is flushed, before and after one capture clock.
# The kit's Verilog models come in RVT only and compile slowly, so the cells are modelled from the Liberty functions.
# The clock gates have no function there (a state table) and keep the kit's model, renamed for each flavour.
SCAN := $(BUILD)/scan
SCAN_KIT_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_*.lib*))
SCAN_KIT := $(SCAN)/kit/cells.v
SCAN_NETLIST_bf_partition ?= $(BUILD)/bf_partition/final/final.v
SCAN_NETLIST_whitby_bf ?= $(BUILD)/whitby_bf/final/final.v
SCAN_BLOCKS_bf_partition :=
SCAN_BLOCKS_whitby_bf = $(SCAN_NETLIST_bf_partition)
SCAN_DEFINES_whitby_bf := +define+WHITBY_BF
SCAN_SEED ?= 1
.PHONY: scan-shift-bf_partition scan-shift-whitby_bf test-scan-shift

$(SCAN_KIT): $(SCAN_LIBERTY) $(SCAN_KIT_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SCAN_KIT_DIR)/empty.v
	@mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@.new" > /dev/null
	awk '$$1 == "primitive" && $$2 == "altos_latch" && !latch++ { print_line = 1 } \
	   $$1 == "module" && $$2 ~ /^ICG/ { gate = 1 } \
	   print_line { print } gate { gates = gates $$0 "\n" } \
	   /^end(module|primitive)/ { print_line = 0; gate = 0 } \
	   END { n = split("R L SL", flavours, " "); \
	     for (i = 1; i <= n; i++) { text = gates; gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavours[i], text); printf "%s", text } }' \
	  $(SCAN_KIT_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $@.new
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/" $(SCAN_KIT_DIR)/empty.v; done >> $@.new
	@test "$$(grep -c '^module ICGx1_ASAP7_75t_L\b' $@.new)" -eq 1 || { echo "kit models: no clock gate"; exit 1; }
	@mv $@.new $@

# scan_build(WORK, LEVEL, NETLIST, BLOCK NETLISTS)
# The C++ is compiled without optimisation, which took a fraction of the time on these netlists.
define scan_build
	@mkdir -p $(1)
	@echo "scan shift: compiling $(3) $(4)"
	/usr/bin/time -f "compile %e s, %M kB" -o $(1)/build.time \
	  verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique $(SCAN_DEFINES_$(2)) --top-module scan_shift_tb -Mdir $(1)/obj -o sim \
	  $(foreach level,FAST SLOW GLOBAL,-MAKEFLAGS OPT_$(level)=-O0) \
	  $(SCAN_KIT) $(sort $(wildcard models/*.v)) $(4) $(3) tb/scan_shift_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; exit 1; }
	@cat $(1)/build.time

endef

# scan_run(WORK, PLUSARGS FILE)
define scan_run
	/usr/bin/time -f "simulation %e s, %M kB" -o $(1)/sim.time \
	  $(1)/obj/sim +verilator+seed+$(SCAN_SEED) +verilator+rand+reset+2 $$(cat $(2)) > $(1)/sim.log 2>&1
endef

scan-shift-bf_partition scan-shift-whitby_bf: scan-shift-%: $(SCAN_KIT)
	@mkdir -p $(SCAN)/$*
	$(PYTHON) flow/scan_chains.py --netlist $(SCAN_NETLIST_$*) $(addprefix --block ,$(SCAN_BLOCKS_$*)) \
	  --expect flow/$*/scan_chains.tsv --report $(SCAN)/$*/chains.rpt --plusargs $(SCAN)/$*/chains.args
	$(call scan_build,$(SCAN)/$*,$*,$(SCAN_NETLIST_$*),$(SCAN_BLOCKS_$*))
	$(call scan_run,$(SCAN)/$*,$(SCAN)/$*/chains.args) || { tail -n 30 $(SCAN)/$*/sim.log; exit 1; }
	@grep "^SCAN chain" $(SCAN)/$*/sim.log
	@cat $(SCAN)/$*/sim.time
	@grep -x "SCAN PASS: [0-9]* chains" $(SCAN)/$*/sim.log

# Each level's chains against its frozen chain table (release 1.2's own registers, length and parity of each chain),
# from the final netlists as they lie; the scan shift check runs the same comparison before it simulates.
.PHONY: scan-chains-check
scan-chains-check:
	$(PYTHON) flow/scan_chains.py --netlist $(SCAN_NETLIST_bf_partition) --expect flow/bf_partition/scan_chains.tsv
	$(PYTHON) flow/scan_chains.py --netlist $(SCAN_NETLIST_whitby_bf) --block $(SCAN_NETLIST_bf_partition) \
	  --expect flow/whitby_bf/scan_chains.tsv

# The mutant swaps the SI nets of two scan flops in a copy of the partition netlist. The trace must reject it, and
# the bench, given the chain table of the real netlist, must fail on mismatches rather than on a build or a table.
SCAN_MUTANT := $(SCAN)/mutant
SCAN_MUTANT_FLOPS ?= 1000 3000
TCLSH ?= tclsh

test-scan-shift: $(SCAN_KIT)
	@mkdir -p $(SCAN_MUTANT)
	$(PYTHON) flow/scan_chains.py --netlist $(SCAN_NETLIST_bf_partition) --plusargs $(SCAN_MUTANT)/chains.args
	awk -v first=$(word 1,$(SCAN_MUTANT_FLOPS)) -v second=$(word 2,$(SCAN_MUTANT_FLOPS)) \
	  'FNR == 1 { pass++; count = 0 } \
	   /^ *SDF/ { count++ } \
	   (count == first || count == second) && match($$0, /\.SI\([^)]*\)/) { \
	     if (pass == 1) si[count] = substr($$0, RSTART, RLENGTH); \
	     else sub(/\.SI\([^)]*\)/, count == first ? si[second] : si[first]) } \
	   pass == 2 { print }' $(SCAN_NETLIST_bf_partition) $(SCAN_NETLIST_bf_partition) > $(SCAN_MUTANT)/final.v
	@test "$$(diff $(SCAN_NETLIST_bf_partition) $(SCAN_MUTANT)/final.v | grep -c '^>.*\.SI(')" -eq 2 \
	  || { echo "mutant: two SI connections were not swapped"; exit 1; }
	@diff $(SCAN_NETLIST_bf_partition) $(SCAN_MUTANT)/final.v || true
	@if $(PYTHON) flow/scan_chains.py --netlist $(SCAN_MUTANT)/final.v; then \
	  echo "scan_chains.py passed a netlist with two chain links swapped"; exit 1; fi
	awk -F'\t' -v OFS='\t' '$$1 == "0" { $$2++; $$3++; $$4 = 1 - $$4 } $$1 == "1" { $$2--; $$3--; $$4 = 1 - $$4 } { print }' \
	  flow/bf_partition/scan_chains.tsv > $(SCAN_MUTANT)/scan_chains.tsv
	@if $(PYTHON) flow/scan_chains.py --netlist $(SCAN_NETLIST_bf_partition) --expect $(SCAN_MUTANT)/scan_chains.tsv \
	  > $(SCAN_MUTANT)/expect.log; then echo "scan_chains.py passed chains that differ from the chain table"; exit 1; fi
	@test "$$(grep -c '^SCAN FAIL: chain [01]: ' $(SCAN_MUTANT)/expect.log)" -eq 6 \
	  || { cat $(SCAN_MUTANT)/expect.log; echo "the chain table check did not name the six misses"; exit 1; }
	@grep "^SCAN FAIL" $(SCAN_MUTANT)/expect.log
	$(TCLSH) tests/scan_bands.tcl
	$(call scan_build,$(SCAN_MUTANT),bf_partition,$(SCAN_MUTANT)/final.v,)
	@if $(call scan_run,$(SCAN_MUTANT),$(SCAN_MUTANT)/chains.args); then \
	  echo "the scan shift check passed a netlist with two chain links swapped"; exit 1; fi
	@grep "^SCAN chain" $(SCAN_MUTANT)/sim.log
	@grep -m 1 "^SCAN MISMATCH" $(SCAN_MUTANT)/sim.log
	@grep "SCAN FAIL: [0-9]* of" $(SCAN_MUTANT)/sim.log \
	  || { tail -n 20 $(SCAN_MUTANT)/sim.log; echo "the mutant ended without a check result"; exit 1; }
	@echo "the scan shift check rejected the mutant, as it must"

# FLAT TIMING
# Both levels' final layouts are timed as one design, the partition from its routed netlist and
# wires, one session a corner. The layouts are read as the final stage left them and never rebuilt here.
FLAT := $(BUILD)/flat
FLAT_CORNERS := SS FF
FLAT_FINAL_bf_partition ?= $(BUILD)/bf_partition/final
FLAT_FINAL_whitby_bf ?= $(BUILD)/whitby_bf/final
FLAT_CLOCKS := clk,axi_aclk
FLAT_PORT_LEVELS := clk:top,clk:u_part0,clk:u_part1,clk:u_part2,clk:u_part3,axi_aclk:top
FLAT_INSERTION_MAX ?= 650
FLAT_SKEW_MAX ?= 120
FLAT_PORT_SPREAD_MAX ?= 25
FLAT_PARTITION_SPEF ?= bf_partition.spef
FLAT_LAYOUTS = $(foreach level,$(LEVELS),$(FLAT_FINAL_$(level))/final.odb $(FLAT_FINAL_$(level))/final.v)
.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_CORNERS)) test-flat-timing

# flat_session(FOLDER, CORNER, LOG, SETTINGS)
flat_session = cd $(1) && env FLOW_DIR=$(ROOT)/flow CORNER=$(2) $(4) \
  $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/flat_timing.tcl > $(3) 2>&1 \
  || { tail -n 20 $(3); echo "flat timing $(2): $(3) ended in an error"; exit 1; }

# Each level's parasitics come from OpenROAD's extraction of its DEF, which gives sign-off's SPEF.
# flat_extract(FOLDER, LEVEL, DEF)
flat_extract = cd $(1) && env FLOW_HOME=$(FLOW_HOME) LEFS="$(GDS_LEFS) $(abspath $(GDS_LEFS_$(2)))" DEF=$(abspath $(3)) \
  SPEF=$(2).spef $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/extract.tcl > extract_$(2).log 2>&1 \
  || { tail -n 20 extract_$(2).log; echo "flat timing: extraction of $(2) ended in an error"; exit 1; }

# flat_run(CORNER, FOLDER, REPORT)
define flat_run
	@rm -rf $(2) $(3) && mkdir -p $(2)
	@for file in $(FLAT_LAYOUTS); do test -s $$file || { echo "flat timing $(1): $$file is missing"; exit 1; }; done
	@date +%s > $(2)/start
	@sha256sum $(abspath $(FLAT_LAYOUTS)) > $(2)/layouts.sha256
	$(foreach level,$(LEVELS),$(call flat_extract,$(2),$(level),$(FLAT_FINAL_$(level))/final.def)
	)
	$(call flat_session,$(2),$(1),timing.log,LEVEL=whitby_bf \
	  PARTITION_NETLIST=$(abspath $(FLAT_FINAL_bf_partition))/final.v TOP_NETLIST=$(abspath $(FLAT_FINAL_whitby_bf))/final.v \
	  PARTITION_SPEF=$(FLAT_PARTITION_SPEF) TOP_SPEF=whitby_bf.spef \
	  SDC=$(abspath $(firstword $(call sdc,whitby_bf))) FIGURES=figures.txt)
	@sha256sum --check --quiet $(2)/layouts.sha256 || { echo "flat timing $(1): a layout changed during the run"; exit 1; }
	@echo "flat timing $(1): $$(( $$(date +%s) - $$(cat $(2)/start) )) s" | tee $(2)/elapsed
	$(PYTHON) flow/check_flat.py --figures $(2)/figures.txt --reports $(2) --report $(3) --corner $(1) \
	  --clocks $(FLAT_CLOCKS) --port-levels $(FLAT_PORT_LEVELS) --insertion-max $(FLAT_INSERTION_MAX) \
	  --skew-max $(FLAT_SKEW_MAX) --port-spread-max $(FLAT_PORT_SPREAD_MAX) \
	  --spef bf_partition=$(if $(filter /%,$(FLAT_PARTITION_SPEF)),,$(2)/)$(FLAT_PARTITION_SPEF) --spef whitby_bf=$(2)/whitby_bf.spef
endef

# Flat timing ahead of the top's ECO, from the final partition and the routed top
$(ECO_FLAT)/%/endpoints.txt: $(BUILD)/bf_partition/final/final.odb $(BUILD)/whitby_bf/drt/drt.odb flow/flat_timing.tcl flow/extract.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call flat_extract,$(@D),bf_partition,$(BUILD)/bf_partition/final/final.def)
	$(call flat_extract,$(@D),whitby_bf,$(BUILD)/whitby_bf/drt/drt.def)
	$(call flat_session,$(@D),$*,timing.log,LEVEL=whitby_bf \
	  PARTITION_NETLIST=$(abspath $(BUILD)/bf_partition/final/final.v) TOP_NETLIST=$(abspath $(BUILD)/whitby_bf/drt/drt.v) \
	  PARTITION_SPEF=bf_partition.spef TOP_SPEF=whitby_bf.spef SDC=$(abspath $(firstword $(call sdc,whitby_bf))) \
	  FIGURES=figures.txt ENDPOINTS=endpoints.txt.new)
	@mv $@.new $@
	@echo "flat timing $* ahead of the ECO: $$(($$(wc -l < $@) - 1)) endpoints below the margins"

# PIN SKEW
# The skew between the clk and axi_aclk pins that the paths between the two clocks tolerate each way, on top of
# the specification's 25 ps of setup and 10 ps of hold uncertainty, timed on the parasitics of each top sign-off
# run at SS and FF. Each must reach the budget that crossing.sdc times and the integration notes give.
PIN_SKEW := $(BUILD)/pin_skew
PIN_SKEW_BUDGET_PS ?= 20
PIN_SKEW_CORNERS := SS FF
PIN_SKEW_RUNS := whitby_bf:740.7 whitby_bf_grade:666.667
PIN_SKEW_SIGNOFF ?= $(BUILD)/signoff
PIN_SKEW_UNCERTAINTY := SETUP_UNCERTAINTY=25 HOLD_UNCERTAINTY=10
.PHONY: pin-skew test-pin-skew

# pin_skew_session(CONFIGURATION, PERIOD, CORNER)
define pin_skew_session
	@test -s $(PIN_SKEW_SIGNOFF)/$(1)/parasitics/$(3).spef \
	  || { echo "pin skew: no sign-off parasitics $(PIN_SKEW_SIGNOFF)/$(1)/parasitics/$(3).spef"; exit 1; }
	cd $(PIN_SKEW) && env LEVEL=whitby_bf FLOW_DIR=$(ROOT)/flow THREADS=$(THREADS) CORNER=$(3) CLK_PERIOD_PS=$(2) $(PIN_SKEW_UNCERTAINTY) \
	  SDC=$(abspath $(firstword $(call sdc,whitby_bf))) PREVIOUS_DB=$(abspath $(BUILD)/whitby_bf/final/final.odb) \
	  SPEF=$(abspath $(PIN_SKEW_SIGNOFF)/$(1)/parasitics/$(3).spef) $(ENV_whitby_bf) \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/pin_skew.tcl > $(1)_$(3).log 2>&1 \
	  || { tail -n 20 $(PIN_SKEW)/$(1)_$(3).log; exit 1; }

endef

pin-skew: $(BUILD)/whitby_bf/final/final.odb
	@mkdir -p $(PIN_SKEW)
	$(foreach run,$(PIN_SKEW_RUNS),$(foreach corner,$(PIN_SKEW_CORNERS),$(call pin_skew_session,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(corner))))
	$(PYTHON) flow/check_pin_skew.py --budget $(PIN_SKEW_BUDGET_PS) --report $(PIN_SKEW)/pin_skew.rpt \
	  $(foreach run,$(PIN_SKEW_RUNS),$(foreach corner,$(PIN_SKEW_CORNERS),$(word 1,$(subst :, ,$(run)))_$(corner)=$(PIN_SKEW)/$(word 1,$(subst :, ,$(run)))_$(corner).log))

# The check must refuse a budget that the layout misses, a log without its figures, and an unparsed line.
test-pin-skew:
	@test -s $(PIN_SKEW)/pin_skew.rpt || { echo "test-pin-skew: run make pin-skew first"; exit 1; }
	@mkdir -p $(PIN_SKEW)/test
	@if $(PYTHON) flow/check_pin_skew.py --budget 1000 --report $(PIN_SKEW)/test/budget.rpt \
	    whitby_bf_SS=$(PIN_SKEW)/whitby_bf_SS.log > /dev/null; then echo "the check passed a budget of 1000 ps"; exit 1; fi
	@grep "^PIN_SKEW" $(PIN_SKEW)/whitby_bf_SS.log | grep -v tolerated > $(PIN_SKEW)/test/short.log
	@if $(PYTHON) flow/check_pin_skew.py --budget 0 --report $(PIN_SKEW)/test/short.rpt \
	    whitby_bf_SS=$(PIN_SKEW)/test/short.log > /dev/null; then echo "the check passed a log without its tolerances"; exit 1; fi
	@{ grep "^PIN_SKEW" $(PIN_SKEW)/whitby_bf_SS.log; echo "PIN_SKEW SS 740.700 something else"; } > $(PIN_SKEW)/test/odd.log
	@if $(PYTHON) flow/check_pin_skew.py --budget 0 --report $(PIN_SKEW)/test/odd.rpt \
	    whitby_bf_SS=$(PIN_SKEW)/test/odd.log > /dev/null 2>&1; then echo "the check passed an unparsed line"; exit 1; fi
	@echo "the pin skew check refused all three, as it must"

# Every corner runs, and the target fails after the last if any missed.
flat-timing:
	@status=0; for corner in $(FLAT_CORNERS); do \
	  $(MAKE) --no-print-directory flat-timing-$$corner || status=1; done; exit $$status

$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%:
	$(call flat_run,$*,$(FLAT)/$*,$(FLAT)/$*.rpt)

# The check must miss an insertion limit of 100 ps, and stop on a missing partition SPEF and on empty figures.
test-flat-timing:
	@mkdir -p $(FLAT)
	@if $(MAKE) --no-print-directory flat-timing-SS FLAT=$(FLAT)/test_insertion FLAT_INSERTION_MAX=100 \
	    > $(FLAT)/test_insertion.log 2>&1; then \
	  echo "flat timing passed an insertion limit of 100 ps"; exit 1; fi
	@grep "MISS: insertion_clk_max_ps" $(FLAT)/test_insertion.log \
	  || { tail -n 20 $(FLAT)/test_insertion.log; echo "flat timing failed for another reason"; exit 1; }
	@if $(MAKE) --no-print-directory flat-timing-SS FLAT=$(FLAT)/test_spef FLAT_PARTITION_SPEF=missing.spef \
	    > $(FLAT)/test_spef.log 2>&1; then \
	  echo "flat timing passed without the partition's SPEF"; exit 1; fi
	@grep "timing.log ended in an error" $(FLAT)/test_spef.log \
	  || { tail -n 20 $(FLAT)/test_spef.log; echo "flat timing failed for another reason"; exit 1; }
	@test ! -e $(FLAT)/test_spef/SS.rpt
	@mkdir -p $(FLAT)/test_empty && : > $(FLAT)/test_empty/figures.txt
	@if $(PYTHON) flow/check_flat.py --figures $(FLAT)/test_empty/figures.txt --reports $(FLAT)/test_empty \
	    --report $(FLAT)/test_empty/SS.rpt --corner SS --clocks $(FLAT_CLOCKS) --port-levels $(FLAT_PORT_LEVELS); then \
	  echo "check_flat.py passed empty figures"; exit 1; fi
	@echo "flat timing rejected every bad input, as it must"

# The extracted SPEFs must pass the annotation checks. A partition SPEF without one net must fail them, with
# the net named: one whose loads are inside the partition leaves its driver unannotated in every partition,
# and one that only a port loads is found by the SPEF's count against the layout alone. Only the annotation
# is judged, because the slack of the layouts is flat-timing's to judge.
FLAT_ANNOTATION_TEST := $(FLAT)/test_annotation
FLAT_PARTITION_INSTANCES := u_part0 u_part1 u_part2 u_part3
.PHONY: test-flat-annotation

# flat_dropped(CASE, OPTION): flat timing at SS with the clean partition SPEF less one net
define flat_dropped
	$(PYTHON) tests/spef_drop_net.py --spef $(FLAT_ANNOTATION_TEST)/clean/SS/bf_partition.spef $(2) \
	  --out $(FLAT_ANNOTATION_TEST)/$(1).spef > $(FLAT_ANNOTATION_TEST)/$(1).net
	@if $(MAKE) --no-print-directory flat-timing-SS FLAT=$(FLAT_ANNOTATION_TEST)/$(1) \
	    FLAT_PARTITION_SPEF=$(abspath $(FLAT_ANNOTATION_TEST))/$(1).spef > $(FLAT_ANNOTATION_TEST)/$(1).log 2>&1; then \
	  echo "flat timing passed a partition SPEF without net $$(cat $(FLAT_ANNOTATION_TEST)/$(1).net)"; exit 1; fi
	@grep -Fx "FLAT SS MISS: spef_missing_nets_bf_partition 1: nets of the layout without parasitics: $$(cat $(FLAT_ANNOTATION_TEST)/$(1).net)" \
	  $(FLAT_ANNOTATION_TEST)/$(1).log \
	  || { tail -n 20 $(FLAT_ANNOTATION_TEST)/$(1).log; echo "flat timing did not name the net missing from the SPEF"; exit 1; }
endef

test-flat-annotation: $(BUILD)/bf_partition/final/final.odb $(BUILD)/whitby_bf/final/final.odb
	@rm -rf $(FLAT_ANNOTATION_TEST) && mkdir -p $(FLAT_ANNOTATION_TEST)
	@$(MAKE) --no-print-directory flat-timing-SS FLAT=$(FLAT_ANNOTATION_TEST)/clean \
	  > $(FLAT_ANNOTATION_TEST)/clean.log 2>&1 || grep "^FLAT SS" $(FLAT_ANNOTATION_TEST)/clean.log || true
	@grep -E "^(unannotated_|partially_|spef_)" $(FLAT_ANNOTATION_TEST)/clean/SS.rpt \
	  || { tail -n 20 $(FLAT_ANNOTATION_TEST)/clean.log; echo "flat timing ended without its annotation figures"; exit 1; }
	@if grep -E "MISS: (unannotated|partially|spef)_" $(FLAT_ANNOTATION_TEST)/clean.log; then \
	  echo "flat timing found parasitics missing from the extracted SPEFs"; exit 1; fi
	$(call flat_dropped,inside,)
	@net=$$(cat $(FLAT_ANNOTATION_TEST)/inside.net); for instance in $(FLAT_PARTITION_INSTANCES); do \
	  grep "MISS: unannotated_loaded_drivers $(words $(FLAT_PARTITION_INSTANCES)):" $(FLAT_ANNOTATION_TEST)/inside.log \
	    | grep -qF " on $$instance/$$net," || { echo "no unannotated driver with loads on $$instance/$$net"; exit 1; }; done
	@grep "MISS: unannotated_loaded_drivers" $(FLAT_ANNOTATION_TEST)/inside.log
	$(call flat_dropped,port,--port)
	@grep -x "unannotated_loaded_drivers [0-9]*" $(FLAT_ANNOTATION_TEST)/port/SS.rpt
	@echo "flat timing rejected partition SPEFs without net $$(cat $(FLAT_ANNOTATION_TEST)/inside.net)" \
	  "and without net $$(cat $(FLAT_ANNOTATION_TEST)/port.net), as it must"

# HAND-OFF
# The views that the chip receives for whitby_bf, all from the final databases of both levels, in one set
# for each clock that release 1.2 signs off. The layout's views are written once into build/handoff/layout
# and linked into every set. The timing views and the SDC of a set are written at its own CLK_PERIOD_PS,
# every one in a session of its own, one corner and one mode each.
HANDOFF := $(BUILD)/handoff
HANDOFF_SETS := spec grade
HANDOFF_PERIOD_spec := 740.7
HANDOFF_PERIOD_grade := 666.667
HANDOFF_CLOCK_spec := the specification's clock, 1.35 GHz
HANDOFF_CLOCK_grade := the 1.5 GHz grade of release 1.2
HANDOFF_MODES := func shift
HANDOFF_FINAL_bf_partition ?= $(BUILD)/bf_partition/final
HANDOFF_FINAL_whitby_bf ?= $(BUILD)/whitby_bf/final
HANDOFF_LAYOUT := $(HANDOFF)/layout
HANDOFF_LAYOUT_VIEWS := whitby_bf.gds whitby_bf.lef $(foreach level,$(LEVELS),$(level).v $(level).spef) bf_partition.lef
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),whitby_bf.$(mode).$(corner).sdc))
HANDOFF_TIMING_VIEWS := $(foreach corner,$(CORNERS),whitby_bf_$(corner).lib whitby_bf_shift_$(corner).lib) \
  $(HANDOFF_SDC) whitby_bf.ocv.sdc whitby_bf.view.sdc $(foreach corner,$(CORNERS),bf_partition_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_TIMING_VIEWS)
.PHONY: handoff handoff-check test-handoff-check $(addprefix handoff-check-,$(HANDOFF_SETS))

handoff: $(foreach set,$(HANDOFF_SETS),$(HANDOFF)/$(set)/contents.sha256)

# handoff_session(STEP, LOG, LEVEL, SETTINGS, FOLDER)
define handoff_session
	@mkdir -p $(5)
	cd $(5) && env LEVEL=$(3) FLOW_DIR=$(ROOT)/flow THREADS=$(THREADS) HANDOFF_STEP=$(1) $(4) \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/handoff.tcl > $(2) 2>&1 \
	  || { tail -n 20 $(2); echo "hand-off: $(5)/$(2) ended in an error"; exit 1; }
endef
HANDOFF_TOP_DB = PREVIOUS_DB=$(abspath $(HANDOFF_FINAL_whitby_bf))/final.odb

# LAYOUT VIEWS
# The final layouts and the partition's abstract are read as they stand, never rebuilt here, and their
# contents enter the stamp, so that the views follow any later change to them.
HANDOFF_LAYOUTS = $(addprefix $(HANDOFF_FINAL_whitby_bf)/,final.odb final.v final.gds) \
  $(addprefix $(HANDOFF_FINAL_bf_partition)/,final.odb final.v) $(ABSTRACT_FILES)
HANDOFF_LAYOUT_SESSIONS := $(HANDOFF_LAYOUT)/sessions

$(HANDOFF_LAYOUT)/inputs.sha256: FORCE
	@for file in $(HANDOFF_LAYOUTS); do test -s $$file || { echo "hand-off: $$file is missing"; exit 1; }; done
	$(call hash_inputs,$(FLOW_COMMON) flow/handoff.tcl $(foreach level,$(LEVELS),flow/$(level)/settings.tcl) \
	  $(HANDOFF_LAYOUTS))

$(HANDOFF_LAYOUT)/whitby_bf.gds: $(HANDOFF_LAYOUT)/inputs.sha256
	cp $(HANDOFF_FINAL_whitby_bf)/final.gds $@.new && mv $@.new $@

$(HANDOFF_LAYOUT)/whitby_bf.lef: $(HANDOFF_LAYOUT)/inputs.sha256
	$(call handoff_session,lef,lef.log,whitby_bf,$(HANDOFF_TOP_DB),$(HANDOFF_LAYOUT_SESSIONS))
	mv $(HANDOFF_LAYOUT_SESSIONS)/whitby_bf.lef $@
	@grep "^HANDOFF" $(HANDOFF_LAYOUT_SESSIONS)/lef.log

$(foreach level,$(LEVELS),$(HANDOFF_LAYOUT)/$(level).v): $(HANDOFF_LAYOUT)/%.v: $(HANDOFF_LAYOUT)/inputs.sha256
	cp $(HANDOFF_FINAL_$*)/final.v $@.new && mv $@.new $@

# The platform's rules hold a single model, so one SPEF of each level serves every corner and both sets.
$(foreach level,$(LEVELS),$(HANDOFF_LAYOUT)/$(level).spef): $(HANDOFF_LAYOUT)/%.spef: $(HANDOFF_LAYOUT)/inputs.sha256
	$(call handoff_session,spef,spef_$*.log,$*,PREVIOUS_DB=$(abspath $(HANDOFF_FINAL_$*))/final.odb SPEF=$*.spef,$(HANDOFF_LAYOUT_SESSIONS))
	mv $(HANDOFF_LAYOUT_SESSIONS)/$*.spef $@

$(HANDOFF_LAYOUT)/bf_partition.lef: $(HANDOFF_LAYOUT)/inputs.sha256
	cp $(ABSTRACT)/bf_partition.lef $@.new && mv $@.new $@

# SETS
# The SRAMs have a typical view only, so every timing view is marked as an estimate in its header.
HANDOFF_ESTIMATE := Estimate: the SRAM paths inside rest on typical-only memory timing, derated by 10%.
HANDOFF_CONSTRAINTS := $(foreach level,$(LEVELS),$(CONSTRAINTS_DIR)/$(level).func.sdc) $(CONSTRAINTS_DIR)/whitby_bf.shift.sdc \
  $(CONSTRAINTS_DIR)/common.sdc $(CONSTRAINTS_DIR)/period.sdc

# handoff_set(SET)
define handoff_set
$(HANDOFF)/$(1)/clock_period.txt: FORCE
	@mkdir -p $$(@D)
	@echo "CLK_PERIOD_PS $(HANDOFF_PERIOD_$(1))" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF)/$(1)/inputs.sha256: FORCE $(HANDOFF)/$(1)/clock_period.txt $(HANDOFF_LAYOUT)/inputs.sha256
	$$(call hash_inputs,$(FLOW_COMMON) flow/handoff.tcl flow/abstract.tcl flow/handoff_sdc.py \
	  $(foreach level,$(LEVELS),flow/$(level)/settings.tcl) $(HANDOFF_CONSTRAINTS) $(HANDOFF)/$(1)/clock_period.txt \
	  $(HANDOFF_LAYOUT)/inputs.sha256)

$(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_LAYOUT_VIEWS)): $(HANDOFF)/$(1)/%: $(HANDOFF_LAYOUT)/%
	@mkdir -p $$(@D)
	ln -f $$< $$@ 2> /dev/null || cp $$< $$@

# Partition's timing views, from the partition's final database as its abstract is written
$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/bf_partition_$(corner).lib): $(HANDOFF)/$(1)/bf_partition_%.lib: $(HANDOFF)/$(1)/inputs.sha256
	@mkdir -p $(HANDOFF)/$(1)/sessions
	cd $(HANDOFF)/$(1)/sessions && env LEVEL=bf_partition FLOW_DIR=$(ROOT)/flow THREADS=$(THREADS) VIEW=$$* \
	  CLK_PERIOD_PS=$(HANDOFF_PERIOD_$(1)) SDC=$(abspath $(CONSTRAINTS_DIR)/bf_partition.func.sdc) \
	  PREVIOUS_DB=$(abspath $(HANDOFF_FINAL_bf_partition))/final.odb \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/abstract.tcl > abstract_$$*.log 2>&1 \
	  || { tail -n 20 abstract_$$*.log; echo "hand-off: $(HANDOFF)/$(1)/sessions/abstract_$$*.log ended in an error"; exit 1; }
	sed 's/^  comment : "";$$$$/  comment : "$(HANDOFF_ESTIMATE)";/' $(HANDOFF)/$(1)/sessions/bf_partition_$$*.lib > $$@.new
	@test "$$$$(grep -c '^  comment : "Estimate: ' $$@.new)" -eq 1 || { echo "hand-off: no comment to mark in $$@"; exit 1; }
	mv $$@.new $$@

# Timing views of the top, functional and shift
$(HANDOFF)/$(1)/whitby_bf_%.lib: $(HANDOFF)/$(1)/inputs.sha256 $(HANDOFF)/$(1)/bf_partition_%.lib
	$$(call handoff_session,liberty,liberty_$$*.log,whitby_bf,$(HANDOFF_TOP_DB) CORNER=$$* LIBERTY=whitby_bf_$$*.lib \
	  CLK_PERIOD_PS=$(HANDOFF_PERIOD_$(1)) ESTIMATE="$$(HANDOFF_ESTIMATE)" SDC=$(abspath $(CONSTRAINTS_DIR)/whitby_bf.func.sdc) \
	  BLOCK_LIBS_$$*=$(abspath $(HANDOFF)/$(1))/bf_partition_$$*.lib,$(HANDOFF)/$(1)/sessions)
	mv $(HANDOFF)/$(1)/sessions/whitby_bf_$$*.lib $$@

$(HANDOFF)/$(1)/whitby_bf_shift_%.lib: $(HANDOFF)/$(1)/inputs.sha256 $(HANDOFF)/$(1)/bf_partition_%.lib
	$$(call handoff_session,liberty,liberty_shift_$$*.log,whitby_bf,$(HANDOFF_TOP_DB) CORNER=$$* \
	  LIBERTY=whitby_bf_shift_$$*.lib CLK_PERIOD_PS=$(HANDOFF_PERIOD_$(1)) ESTIMATE="$$(HANDOFF_ESTIMATE)" \
	  SDC=$(abspath $(CONSTRAINTS_DIR)/whitby_bf.shift.sdc) BLOCK_LIBS_$$*=$(abspath $(HANDOFF)/$(1))/bf_partition_$$*.lib,$(HANDOFF)/$(1)/sessions)
	mv $(HANDOFF)/$(1)/sessions/whitby_bf_shift_$$*.lib $$@

# Constraints
# The budgets become numbers after the clock arrivals of the final layout, one file a mode and corner.
$(HANDOFF)/$(1)/arrivals/%.txt: $(HANDOFF)/$(1)/inputs.sha256 $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/bf_partition_$(corner).lib)
	@mkdir -p $$(@D)
	$$(call handoff_session,arrivals,arrivals_$$*.log,whitby_bf,$(HANDOFF_TOP_DB) CORNER=$$(lastword $$(subst ., ,$$*)) \
	  CLK_PERIOD_PS=$(HANDOFF_PERIOD_$(1)) ARRIVALS=$$(abspath $$@) \
	  SDC=$(abspath $(CONSTRAINTS_DIR))/whitby_bf.$$(firstword $$(subst ., ,$$*)).sdc \
	  BLOCK_LIBS_$$(lastword $$(subst ., ,$$*))=$(abspath $(HANDOFF)/$(1))/bf_partition_$$(lastword $$(subst ., ,$$*)).lib,$(HANDOFF)/$(1)/sessions)

$(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_SDC)): $(HANDOFF)/$(1)/whitby_bf.%.sdc: $(HANDOFF)/$(1)/arrivals/%.txt flow/handoff_sdc.py
	$(PYTHON) flow/handoff_sdc.py --sdc $(CONSTRAINTS_DIR)/whitby_bf.$$(firstword $$(subst ., ,$$*)).sdc \
	  --period $(HANDOFF_PERIOD_$(1)) --arrivals $$< --out $$@

$(HANDOFF)/$(1)/whitby_bf.ocv.sdc $(HANDOFF)/$(1)/whitby_bf.view.sdc &: $(HANDOFF)/$(1)/arrivals/func.SS.txt flow/handoff_sdc.py
	$(PYTHON) flow/handoff_sdc.py --sdc $(CONSTRAINTS_DIR)/whitby_bf.func.sdc --period $(HANDOFF_PERIOD_$(1)) --arrivals $$< \
	  --out $(HANDOFF)/$(1)/sessions/ocv_source.sdc --derates $(HANDOFF)/$(1)/whitby_bf.ocv.sdc \
	  --view-derates $(HANDOFF)/$(1)/whitby_bf.view.sdc --view-cell whitby_bf

# Contents
# The README names the set's clocks as its functional SDC gives them.
$(HANDOFF)/$(1)/contents.sha256: $(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_VIEWS))
	axi=$$$$(sed -n 's/^set axi_period //p' $$(@D)/whitby_bf.func.SS.sdc); clk=$$$$(sed -n 's/^set clk_period //p' $$(@D)/whitby_bf.func.SS.sdc); \
	test "$$$$clk" = "$(HANDOFF_PERIOD_$(1))" -a -n "$$$$axi" || { echo "hand-off: the $(1) SDC gives clk '$$$$clk' and axi_aclk '$$$$axi'"; exit 1; }; \
	{ echo "Hand-off views of whitby_bf for clk at $$$$clk ps ($(HANDOFF_CLOCK_$(1))) and axi_aclk at $$$$axi ps."; \
	  echo; \
	  echo "The Liberty views and the SDC files in this folder were written with CLK_PERIOD_PS = $(HANDOFF_PERIOD_$(1)),"; \
	  echo "so they serve this clock alone. The GDS, the LEF files, the netlists and the SPEF are the same in every set."; \
	  echo "contents.sha256 lists every file with its SHA-256."; } > $$(@D)/README
	cd $$(@D) && sha256sum README $(HANDOFF_VIEWS) > contents.sha256
	@echo "hand-off: $(words $(HANDOFF_VIEWS)) views in $$(@D), clk at $(HANDOFF_PERIOD_$(1)) ps"
endef

$(foreach set,$(HANDOFF_SETS),$(eval $(call handoff_set,$(set))))

# READ-BACK
# The views as the chip reads them: whitby_bf as one macro in a wrapper, and both netlists flat with
# their SPEF. For reference, the flat design is also read with the project's SDC, as flat timing reads
# it, and the routed top with the partitions' views, as the top's sign-off reads it. Every reading of a
# set runs at the set's CLK_PERIOD_PS. The single read-back targets below work on HANDOFF_SET.
HANDOFF_SET ?= grade
HANDOFF_CHECK ?= $(HANDOFF)/$(HANDOFF_SET)/check
HANDOFF_CHECK_VIEWS ?= $(HANDOFF)/$(HANDOFF_SET)
HANDOFF_CHECK_PERIOD = $(HANDOFF_PERIOD_$(HANDOFF_SET))
HANDOFF_CHECK_CORNERS := SS TT FF
HANDOFF_CHECK_RUNS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(mode).$(corner)))
HANDOFF_GDS_BLOCKS := bf_partition=4 fakeram_256x128=4
HANDOFF_LIBERTY_func = whitby_bf_$(1).lib
HANDOFF_LIBERTY_shift = whitby_bf_shift_$(1).lib

# readback_session(READING, MODE, CORNER, SETTINGS)
define readback_session
	cd $(HANDOFF_CHECK) && env LEVEL=whitby_bf FLOW_DIR=$(ROOT)/flow READING=$(1) MODE=$(2) CORNER=$(3) \
	  CLK_PERIOD_PS=$(HANDOFF_CHECK_PERIOD) FIGURES=$(1).$(2).$(3).txt PATHS=$(1).$(2).$(3).paths $(4) \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/handoff_check.tcl > $(1).$(2).$(3).log 2>&1 \
	  || { tail -n 20 $(1).$(2).$(3).log; echo "read-back: $(1).$(2).$(3).log ended in an error"; exit 1; }

endef

# readback(MODE, CORNER)
define readback
	$(call readback_session,macro,$(1),$(2),HANDOFF_LEF=$(VIEWS)/whitby_bf.lef \
	  HANDOFF_LIBERTY=$(VIEWS)/$(call HANDOFF_LIBERTY_$(1),$(2)) WRAPPER=wrapper.v WRAPPER_TOP=whitby_bf_wrapper \
	  SDC=$(VIEWS)/whitby_bf.$(1).$(2).sdc VIEW_DERATES=$(VIEWS)/whitby_bf.view.sdc)
	$(call readback_session,flat,$(1),$(2),PARTITION_NETLIST=$(VIEWS)/bf_partition.v TOP_NETLIST=$(VIEWS)/whitby_bf.v \
	  TOP_SPEF=$(VIEWS)/whitby_bf.spef PARTITION_SPEF=$(VIEWS)/bf_partition.spef \
	  SDC=$(VIEWS)/whitby_bf.$(1).$(2).sdc DERATES=$(VIEWS)/whitby_bf.ocv.sdc)
	$(call readback_session,flat_project,$(1),$(2),PARTITION_NETLIST=$(VIEWS)/bf_partition.v \
	  TOP_NETLIST=$(VIEWS)/whitby_bf.v TOP_SPEF=$(VIEWS)/whitby_bf.spef PARTITION_SPEF=$(VIEWS)/bf_partition.spef \
	  SDC=$(ROOT)/$(CONSTRAINTS_DIR)/whitby_bf.$(1).sdc)
	$(call readback_session,top,$(1),$(2),$(HANDOFF_TOP_DB) SDC=$(ROOT)/$(CONSTRAINTS_DIR)/whitby_bf.$(1).sdc \
	  BLOCK_LIBS_$(2)=$(VIEWS)/bf_partition_$(2).lib)
	$(PYTHON) flow/check_handoff.py --mode $(1) --corner $(2) --period $(HANDOFF_CHECK_PERIOD) \
	  $(foreach reading,macro flat flat_project top,--$(subst _,-,$(reading)) $(HANDOFF_CHECK)/$(reading).$(1).$(2).txt) \
	  --report $(HANDOFF_CHECK)/$(1).$(2).rpt > $(HANDOFF_CHECK)/$(1).$(2).check.log \
	  || { cat $(HANDOFF_CHECK)/$(1).$(2).check.log; exit 1; }
	@tail -n 1 $(HANDOFF_CHECK)/$(1).$(2).check.log

endef

# Every set, mode and corner is read, and the target fails after the last if any missed.
handoff-check: handoff
	@status=0; for set in $(HANDOFF_SETS); do \
	  $(MAKE) --no-print-directory handoff-check-$$set HANDOFF_SET=$$set || status=1; done; exit $$status

$(foreach set,$(HANDOFF_SETS),$(eval handoff-check-$(set): HANDOFF_SET = $(set)))
$(addprefix handoff-check-,$(HANDOFF_SETS)): VIEWS = $(abspath $(HANDOFF_CHECK_VIEWS))
$(addprefix handoff-check-,$(HANDOFF_SETS)): handoff-check-%: $(HANDOFF)/%/contents.sha256
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@date +%s > $(HANDOFF_CHECK)/start
	$(PYTHON) flow/handoff_wrapper.py --netlist $(HANDOFF_CHECK_VIEWS)/whitby_bf.v --top whitby_bf \
	  --wrapper whitby_bf_wrapper --out $(HANDOFF_CHECK)/wrapper.v
	@status=0; \
	$(PYTHON) flow/check_handoff_gds.py --gds $(HANDOFF_CHECK_VIEWS)/whitby_bf.gds --lef $(HANDOFF_CHECK_VIEWS)/whitby_bf.lef \
	  $(addprefix --block ,$(HANDOFF_GDS_BLOCKS)) > $(HANDOFF_CHECK)/gds.rpt || { cat $(HANDOFF_CHECK)/gds.rpt; status=1; }; \
	tail -n 1 $(HANDOFF_CHECK)/gds.rpt; \
	$(MAKE) --no-print-directory handoff-check-lef VIEWS=$(VIEWS) HANDOFF_SET=$(HANDOFF_SET) || status=1; \
	for run in $(HANDOFF_CHECK_RUNS); do \
	  $(MAKE) --no-print-directory handoff-check-$$run VIEWS=$(VIEWS) HANDOFF_SET=$(HANDOFF_SET) || status=1; done; \
	echo "read-back of $(HANDOFF_SET) (CLK_PERIOD_PS $(HANDOFF_CHECK_PERIOD)): $$(( $$(date +%s) - $$(cat $(HANDOFF_CHECK)/start) )) s"; \
	exit $$status

$(addprefix handoff-check-,$(HANDOFF_CHECK_RUNS)): handoff-check-%:
	$(call readback,$(firstword $(subst ., ,$*)),$(lastword $(subst ., ,$*)))

# PARTITION LEF
# The hand-off LEF read into the partition's final database, against that layout and against the
# abstract that the top's database holds.
# lef_session(SOURCE, LEVEL, SETTINGS)
define lef_session
	cd $(HANDOFF_CHECK) && env LEVEL=$(2) FLOW_DIR=$(ROOT)/flow SOURCE=$(1) DESCRIPTION=lef.$(1).txt $(3) \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/handoff_lef.tcl > lef.$(1).log 2>&1 \
	  || { tail -n 20 lef.$(1).log; echo "read-back: lef.$(1).log ended in an error"; exit 1; }

endef

.PHONY: handoff-check-lef
handoff-check-lef: VIEWS = $(abspath $(HANDOFF_CHECK_VIEWS))
handoff-check-lef:
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/lef.*
	$(call lef_session,top,whitby_bf,$(HANDOFF_TOP_DB))
	$(call lef_session,layout,bf_partition,PREVIOUS_DB=$(abspath $(HANDOFF_FINAL_bf_partition))/final.odb)
	$(call lef_session,lef,bf_partition,PREVIOUS_DB=$(abspath $(HANDOFF_FINAL_bf_partition))/final.odb \
	  HANDOFF_LEF=$(VIEWS)/bf_partition.lef)
	$(PYTHON) flow/check_handoff_lef.py --lef $(HANDOFF_CHECK)/lef.lef.txt --layout $(HANDOFF_CHECK)/lef.layout.txt \
	  --top $(HANDOFF_CHECK)/lef.top.txt --report $(HANDOFF_CHECK)/lef.rpt > /dev/null \
	  || { cat $(HANDOFF_CHECK)/lef.rpt; exit 1; }
	@tail -n 1 $(HANDOFF_CHECK)/lef.rpt

# The read-back must stop on a LEF that lacks one of the netlist's ports, on a pin off its layer and on
# a Liberty view without one port's arcs, the partition's LEF read-back on a pin moved or missing, a
# wrong size and a file cut short,
# the GDS check must refuse a LEF of another size, and the figure check must refuse a slack off the
# netlists' by more than its tolerance, a negative slack, a blocked M9, a missing supply pin, readings
# at two periods or at another set's, figures with an interface missing and figures of a session that
# ended early. The SDC writer must stop on a command that it has no rule for and on a period that the
# period file refuses. The test works on the views and read-back of HANDOFF_SET.
HANDOFF_TEST := $(HANDOFF)/test
HANDOFF_TEST_VIEWS = $(HANDOFF)/$(HANDOFF_SET)
HANDOFF_TEST_PERIOD := 700
HANDOFF_TEST_PORT := smp_data[5]

# Edits of the macro reading's figures, each with the miss that the check must report (~ for a space)
HANDOFF_TEST_EDITS := s/^setup_beam_out_ps.*/setup_beam_out_ps~180.0/:view~reads \
  s/^hold_sample_in_ps.*/hold_sample_in_ps~-1.0/:hold~of~sample_in~misses~by~1.0 \
  s/^obstructions_M9.*/obstructions_M9~1/:obstructions_M9~is~1 \
  s/^supply_pins_VSS_M9.*/supply_pins_VSS_M9~0/:supply_pins_VSS_M9~is~0 \
  s/^period_clk_ps.*/period_clk_ps~$(HANDOFF_TEST_PERIOD).000/:readings~time~clk~at~different~periods

# Broken copies of the partition's LEF, each with the miss that the LEF read-back must report
HANDOFF_TEST_LEF_PIN := scan_in[3]
HANDOFF_TEST_LEF_CASES := moved missing size cut

# lef_reject(CASE, MISS)
define lef_reject
	@if $(MAKE) --no-print-directory handoff-check-lef VIEWS=$(abspath $(HANDOFF_TEST))/lef/$(1) HANDOFF_SET=$(HANDOFF_SET) \
	    HANDOFF_CHECK=$(HANDOFF_TEST)/lef/$(1)/check > $(HANDOFF_TEST)/lef/$(1).log 2>&1; then \
	  echo "the LEF read-back passed the $(1) case"; exit 1; fi
	@grep -F "$(2)" $(HANDOFF_TEST)/lef/$(1).log \
	  || { tail -n 20 $(HANDOFF_TEST)/lef/$(1).log; echo "the LEF read-back failed the $(1) case for another reason"; exit 1; }

endef

# handoff_reject(EDIT:MISS)
define handoff_reject
	sed '$(subst ~, ,$(firstword $(subst :, ,$(1))))' $(HANDOFF_CHECK)/macro.func.SS.txt > $(HANDOFF_TEST)/figures/edited.txt
	@if $(PYTHON) flow/check_handoff.py --mode func --corner SS --period $(HANDOFF_CHECK_PERIOD) \
	    --macro $(HANDOFF_TEST)/figures/edited.txt \
	    $(foreach reading,flat flat_project top,--$(subst _,-,$(reading)) $(HANDOFF_CHECK)/$(reading).func.SS.txt) \
	    --report $(HANDOFF_TEST)/figures/edited.rpt > /dev/null; then \
	  echo "check_handoff.py passed $(subst ~, ,$(1))"; exit 1; fi
	@grep "MISS: .*$(subst ~, ,$(lastword $(subst :, ,$(1))))" $(HANDOFF_TEST)/figures/edited.rpt

endef

test-handoff-check: handoff-check-$(HANDOFF_SET)
	@rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)/views $(HANDOFF_TEST)/figures
	@for view in $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF_TEST_VIEWS))/$$view $(HANDOFF_TEST)/views/$$view; done
	rm $(HANDOFF_TEST)/views/whitby_bf.lef
	awk -v pin='$(HANDOFF_TEST_PORT)' '$$1 == "PIN" && $$2 == pin { skip = 1 } !skip { print } \
	  $$1 == "END" && $$2 == pin { skip = 0 }' $(HANDOFF_TEST_VIEWS)/whitby_bf.lef > $(HANDOFF_TEST)/views/whitby_bf.lef
	@test "$$(grep -c 'PIN ' $(HANDOFF_TEST_VIEWS)/whitby_bf.lef)" -eq "$$(( $$(grep -c 'PIN ' $(HANDOFF_TEST)/views/whitby_bf.lef) + 1 ))" \
	  || { echo "the bad LEF does not lack exactly one pin"; exit 1; }
	@if $(MAKE) --no-print-directory handoff-check-$(HANDOFF_SET) HANDOFF_CHECK_VIEWS=$(HANDOFF_TEST)/views \
	    HANDOFF_CHECK=$(HANDOFF_TEST)/check > $(HANDOFF_TEST)/port.log 2>&1; then \
	  echo "the read-back passed a LEF without $(HANDOFF_TEST_PORT)"; exit 1; fi
	@grep -F "port $(HANDOFF_TEST_PORT) has no pin in the LEF" $(HANDOFF_TEST)/check/macro.func.SS.log \
	  || { tail -n 20 $(HANDOFF_TEST)/port.log; echo "the read-back failed for another reason"; exit 1; }
	sed 's/^  SIZE 434.592 BY /  SIZE 434.16 BY /' $(HANDOFF_TEST_VIEWS)/whitby_bf.lef > $(HANDOFF_TEST)/narrow.lef
	@if $(PYTHON) flow/check_handoff_gds.py --gds $(HANDOFF_TEST_VIEWS)/whitby_bf.gds --lef $(HANDOFF_TEST)/narrow.lef \
	    > $(HANDOFF_TEST)/gds.rpt; then echo "check_handoff_gds.py passed a LEF of another size"; exit 1; fi
	@grep "MISS: the GDS spans" $(HANDOFF_TEST)/gds.rpt
	@mkdir -p $(addprefix $(HANDOFF_TEST)/lef/,$(HANDOFF_TEST_LEF_CASES))
	awk -v pin='$(HANDOFF_TEST_LEF_PIN)' '$$1 == "PIN" { inside = ($$2 == pin) } \
	  inside && $$1 == "RECT" { $$3 += 0.96; $$5 += 0.96; $$0 = "        " $$0 } { print }' \
	  $(HANDOFF_TEST_VIEWS)/bf_partition.lef > $(HANDOFF_TEST)/lef/moved/bf_partition.lef
	awk '$$1 == "PIN" && $$2 == "psum_valid" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "psum_valid" { skip = 0 }' \
	  $(HANDOFF_TEST_VIEWS)/bf_partition.lef > $(HANDOFF_TEST)/lef/missing/bf_partition.lef
	sed 's/^  SIZE 82.08 BY /  SIZE 82.512 BY /' $(HANDOFF_TEST_VIEWS)/bf_partition.lef > $(HANDOFF_TEST)/lef/size/bf_partition.lef
	head -c 20000 $(HANDOFF_TEST_VIEWS)/bf_partition.lef > $(HANDOFF_TEST)/lef/cut/bf_partition.lef
	@for case in $(HANDOFF_TEST_LEF_CASES); do \
	  cmp -s $(HANDOFF_TEST_VIEWS)/bf_partition.lef $(HANDOFF_TEST)/lef/$$case/bf_partition.lef \
	    && { echo "the $$case LEF equals the hand-off LEF"; exit 1; }; done; true
	$(call lef_reject,moved,MISS: against the final layout$(comma) only in the hand-off LEF: $(HANDOFF_TEST_LEF_PIN) INPUT)
	$(call lef_reject,missing,MISS: pin psum_valid of the final layout is missing from the LEF)
	$(call lef_reject,size,MISS: the LEF is 82.512 by 181.440 um)
	$(call lef_reject,cut,read-back: lef.lef.log ended in an error)
	@mkdir -p $(HANDOFF_TEST)/layer/views $(HANDOFF_TEST)/layer/check
	@for view in $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF_TEST_VIEWS))/$$view $(HANDOFF_TEST)/layer/views/$$view; done
	rm $(HANDOFF_TEST)/layer/views/whitby_bf.lef
	awk '$$1 == "PIN" && $$2 == "smp_valid" { pin = 1 } pin && $$1 == "LAYER" { sub("M5", "M6"); pin = 0 } { print }' \
	  $(HANDOFF_TEST_VIEWS)/whitby_bf.lef > $(HANDOFF_TEST)/layer/views/whitby_bf.lef
	cp $(HANDOFF_CHECK)/wrapper.v $(HANDOFF_TEST)/layer/check/
	@if $(MAKE) --no-print-directory handoff-check-func.SS VIEWS=$(abspath $(HANDOFF_TEST))/layer/views HANDOFF_SET=$(HANDOFF_SET) \
	    HANDOFF_CHECK=$(HANDOFF_TEST)/layer/check > $(HANDOFF_TEST)/layer.log 2>&1; then \
	  echo "the read-back passed smp_valid on M6"; exit 1; fi
	@grep "pin smp_valid is not on the north edge on M5" $(HANDOFF_TEST)/layer/check/macro.func.SS.log \
	  || { tail -n 20 $(HANDOFF_TEST)/layer.log; echo "the read-back failed for another reason"; exit 1; }
	rm $(HANDOFF_TEST)/layer/views/whitby_bf_SS.lib $(HANDOFF_TEST)/layer/views/whitby_bf.lef
	ln -s $(abspath $(HANDOFF_TEST_VIEWS))/whitby_bf.lef $(HANDOFF_TEST)/layer/views/whitby_bf.lef
	awk -v pin='$(HANDOFF_TEST_PORT)' '$$1 == "pin(\"" pin "\")" { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (!depth) skip = 0; next } { print }' \
	  $(HANDOFF_TEST_VIEWS)/whitby_bf_SS.lib > $(HANDOFF_TEST)/layer/views/whitby_bf_SS.lib
	@test "$$(grep -c 'pin("$(HANDOFF_TEST_PORT)")' $(HANDOFF_TEST)/layer/views/whitby_bf_SS.lib)" -eq 0 \
	  || { echo "the bad Liberty view still holds $(HANDOFF_TEST_PORT)"; exit 1; }
	@if $(MAKE) --no-print-directory handoff-check-func.SS VIEWS=$(abspath $(HANDOFF_TEST))/layer/views HANDOFF_SET=$(HANDOFF_SET) \
	    HANDOFF_CHECK=$(HANDOFF_TEST)/layer/check > $(HANDOFF_TEST)/arcs.log 2>&1; then \
	  echo "the read-back passed a Liberty view without the arcs of $(HANDOFF_TEST_PORT)"; exit 1; fi
	@grep -F "MISS: macro reading: 1 ports start or end no timed path" $(HANDOFF_TEST)/layer/check/func.SS.rpt \
	  || { tail -n 20 $(HANDOFF_TEST)/arcs.log; echo "the read-back failed for another reason"; exit 1; }
	$(foreach edit,$(HANDOFF_TEST_EDITS),$(call handoff_reject,$(edit)))
	grep -v "^setup_beam_out_ps " $(HANDOFF_CHECK)/macro.func.SS.txt > $(HANDOFF_TEST)/figures/macro.func.SS.txt
	@if $(PYTHON) flow/check_handoff.py --mode func --corner SS --period $(HANDOFF_CHECK_PERIOD) \
	    $(foreach reading,flat flat_project top,--$(subst _,-,$(reading)) $(HANDOFF_CHECK)/$(reading).func.SS.txt) \
	    --macro $(HANDOFF_TEST)/figures/macro.func.SS.txt --report $(HANDOFF_TEST)/figures/section.rpt > /dev/null; then \
	  echo "check_handoff.py passed figures without setup_beam_out_ps"; exit 1; fi
	@grep "MISS: .*figure setup_beam_out_ps is missing" $(HANDOFF_TEST)/figures/section.rpt
	grep -v "^complete " $(HANDOFF_CHECK)/flat.func.SS.txt > $(HANDOFF_TEST)/figures/flat.func.SS.txt
	@if $(PYTHON) flow/check_handoff.py --mode func --corner SS --period $(HANDOFF_CHECK_PERIOD) \
	    $(foreach reading,macro flat_project top,--$(subst _,-,$(reading)) $(HANDOFF_CHECK)/$(reading).func.SS.txt) \
	    --flat $(HANDOFF_TEST)/figures/flat.func.SS.txt --report $(HANDOFF_TEST)/figures/early.rpt > /dev/null; then \
	  echo "check_handoff.py passed figures of a session that ended early"; exit 1; fi
	@grep "MISS: .*ended before its last figure" $(HANDOFF_TEST)/figures/early.rpt
	@if $(PYTHON) flow/check_handoff.py --mode func --corner SS --period $(HANDOFF_TEST_PERIOD) \
	    $(foreach reading,macro flat flat_project top,--$(subst _,-,$(reading)) $(HANDOFF_CHECK)/$(reading).func.SS.txt) \
	    --report $(HANDOFF_TEST)/figures/period.rpt > /dev/null; then \
	  echo "check_handoff.py passed readings at $(HANDOFF_CHECK_PERIOD) ps for a set at $(HANDOFF_TEST_PERIOD) ps"; exit 1; fi
	@grep "MISS: macro, flat, flat_project, top reading: clk is not at the set's $(HANDOFF_TEST_PERIOD) ps" \
	  $(HANDOFF_TEST)/figures/period.rpt
	@mkdir -p $(HANDOFF_TEST)/constraints
	cp $(CONSTRAINTS_DIR)/common.sdc $(CONSTRAINTS_DIR)/period.sdc $(HANDOFF_TEST)/constraints/
	{ cat $(CONSTRAINTS_DIR)/whitby_bf.func.sdc; echo "set_multicycle_path 2 -setup -from [get_ports smp_valid]"; } \
	  > $(HANDOFF_TEST)/constraints/whitby_bf.func.sdc
	@if $(PYTHON) flow/handoff_sdc.py --sdc $(HANDOFF_TEST)/constraints/whitby_bf.func.sdc --period $(HANDOFF_CHECK_PERIOD) \
	    --arrivals $(HANDOFF_TEST_VIEWS)/arrivals/func.SS.txt --out $(HANDOFF_TEST)/constraints/out.sdc > $(HANDOFF_TEST)/sdc.log; then \
	  echo "handoff_sdc.py passed a command that it has no rule for"; exit 1; fi
	@grep "HANDOFF SDC FAIL: .*no rule for: set_multicycle_path" $(HANDOFF_TEST)/sdc.log
	@if $(PYTHON) flow/handoff_sdc.py --sdc $(CONSTRAINTS_DIR)/whitby_bf.func.sdc --period fast \
	    --arrivals $(HANDOFF_TEST_VIEWS)/arrivals/func.SS.txt --out $(HANDOFF_TEST)/constraints/fast.sdc > $(HANDOFF_TEST)/period.log; then \
	  echo "handoff_sdc.py passed a period that is no number"; exit 1; fi
	@grep "HANDOFF SDC FAIL: .*CLK_PERIOD_PS is not a period in ps: 'fast'" $(HANDOFF_TEST)/period.log
	@echo "the hand-off read-back rejected every bad input, as it must"


# SIGN-OFF
# Both levels to GDS, the sign-off command on the partition and then on the top, and the project's own
# checks. Every step runs, and the target fails at the end if any failed.
SIGNOFF_OWN_CHECKS := flat-timing flat-timing-spec scan-shift-bf_partition scan-shift-whitby_bf reset-xcheck axi-handshake pin-skew vt unit-equiv hold-census

# Each level is signed off at the specification's clocks and at the 1.5 GHz grade. Both partition runs go side by
# side, then both top runs, since each top configuration reads the partition's report at its own clock.
SIGNOFF_PAIR_bf_partition := bf_partition bf_partition_grade
SIGNOFF_PAIR_whitby_bf := whitby_bf whitby_bf_grade

# signoff_pair(LEVEL, OPTIONS, OUT FOLDER OR EMPTY)
define signoff_pair
	@mkdir -p $(BUILD)
	@status=0; jobs=""; \
	for config in $(SIGNOFF_PAIR_$(1)); do \
	  signoff run signoff/$$config.toml $(2) $(if $(3),--out $(3)/$$config) -j $(THREADS) > $(BUILD)/signoff_$${config}$(if $(3),_release).log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for config in $(SIGNOFF_PAIR_$(1)); do tail -n 1 $(BUILD)/signoff_$${config}$(if $(3),_release).log; done; \
	exit $$status
endef

.PHONY: signoff signoff-levels release flat-timing-spec $(foreach level,$(LEVELS),signoff-$(level) release-$(level))
signoff: gds-bf_partition abstract-bf_partition gds-whitby_bf
	@status=0; \
	$(MAKE) --no-print-directory signoff-levels || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; done; \
	exit $$status

signoff-levels:
	@status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory signoff-$$level || status=1; done; exit $$status

$(foreach level,$(LEVELS),signoff-$(level)): signoff-%:
	$(call signoff_pair,$*,--record,)

# Flat timing at the specification's clocks, on the same layouts, in a folder of its own
flat-timing-spec:
	$(MAKE) --no-print-directory flat-timing CLK_PERIOD_PS=740.7 FLAT=$(BUILD)/flat_spec

# The release bars on the layouts that make signoff judged, each configuration in a folder of its own. A level's
# release runs compare their figures with the records that its sign-off runs wrote.
release:
	@status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory release-$$level || status=1; done; exit $$status

$(foreach level,$(LEVELS),release-$(level)): release-%:
	$(call signoff_pair,$*,--release,$(BUILD)/signoff_release)

# METAL-ONLY ECO
# A change file rewires spare and tie cells on a level's final layout, with every cell where and what it
# was. Only the changed nets are routed again, in a session that holds all other wires as they are.
# 'make metal-eco-<level> METAL_ECO=FILE' works on the product's final layout, into build/<level>/metal_eco.
METAL_ECO ?=
REHEARSAL := $(BUILD)/rehearsal
REHEARSALS := $(patsubst tests/eco/%/changes.eco,%,$(wildcard tests/eco/*/changes.eco))
eco_level = $(shell awk '$$1 == "level" { print $$2; exit }' $(1))
.PHONY: $(foreach level,$(LEVELS),metal-eco-$(level)) test-metal-eco
.PHONY: $(foreach name,$(REHEARSALS),rehearsal-$(name) rehearsal-signoff-$(name) rehearsal-signoff-grade-$(name))

# eco_session(LEVEL, FOLDER, SCRIPT, LOG, VARIABLES)
define eco_session
	cd $(2) && env LEVEL=$(1) FLOW_DIR=$(ROOT)/flow THREADS=$(THREADS) \
	  SDC=$(abspath $(firstword $(call sdc,$(1)))) $(ENV_$(1)) $(5) \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/$(3) > $(4) 2>&1 \
	  || { tail -n 20 $(4); exit 1; }
endef

# metal_eco(LEVEL, CHANGES, BASE FOLDER, OUT FOLDER): the stage, from BASE/final.odb and final.def
define metal_eco
	@test "$(call eco_level,$(2))" = "$(1)" || { echo "$(2) names level '$(call eco_level,$(2))', not $(1)"; exit 1; }
	@rm -rf $(4) && mkdir -p $(4)
	@date +%s > $(4)/start_time
	$(call eco_session,$(1),$(4),metal_eco.tcl,patch.log,PREVIOUS_DB=$(abspath $(3))/final.odb ECO_CHANGES=$(abspath $(2)))
	@grep "^METAL ECO" $(4)/patch.log
	$(call eco_session,$(1),$(4),metal_eco_route.tcl,route.log,PATCHED_DEF=patched.def ECO_NETS=eco_nets.txt)
	@grep "^METAL ECO" $(4)/route.log
	$(PYTHON) flow/metal_eco_splice.py --patched $(4)/patched.def --routed $(4)/routed.def --nets $(4)/eco_nets.txt \
	  --base $(3)/final.def --out $(4)/metal_eco.def --report $(4)/def_compare.rpt
	$(call eco_session,$(1),$(4),metal_eco_final.tcl,final.log,ECO_DEF=metal_eco.def ECO_NETS=eco_nets.txt)
	@grep "^METAL\(_\| \)ECO" $(4)/final.log
	cd $(4) && klayout -zz -r $(ROOT)/flow/merge_gds.py -rd def_file=metal_eco.def -rd top=$(1) \
	  -rd lyt=$(ASAP7_DIR)/KLayout/asap7.lyt -rd out=metal_eco.gds \
	  -rd lefs="$(GDS_LEFS) $(abspath $(GDS_LEFS_$(1)))" \
	  -rd gds_files="$(abspath $(GDS_BLOCKS_$(1))) $(GDS_CELLS)" > metal_eco_gds.log 2>&1 \
	  || { tail -n 20 $(4)/metal_eco_gds.log; exit 1; }
	@grep "^merge_gds" $(4)/metal_eco_gds.log
	@cat $(4)/eco_changes.rpt $(4)/def_compare.rpt > $(4)/metal_eco_touched.rpt
	@echo "stage $$(( $$(date +%s) - $$(cat $(4)/start_time) )) s" | tee -a $(4)/metal_eco_touched.rpt
endef

$(foreach level,$(LEVELS),metal-eco-$(level)): metal-eco-%: $(BUILD)/%/final/final.gds
	@test -n "$(METAL_ECO)" || { echo "name the change file: make metal-eco-$* METAL_ECO=FILE"; exit 1; }
	$(call metal_eco,$*,$(METAL_ECO),$(BUILD)/$*/final,$(BUILD)/$*/metal_eco)

# REHEARSALS
# Each folder tests/eco/NAME holds a change file and the RTL patch that it implements. The rehearsal
# copies the level's final layout into build/rehearsal/NAME/base, runs the stage into .../metal_eco,
# synthesizes the patched RTL and writes a sign-off configuration that judges the result against the base.
# rehearsal_rules(NAME, LEVEL)
define rehearsal_rules
rehearsal-$(1): $(BUILD)/$(2)/final/final.gds
	@rm -rf $(REHEARSAL)/$(1) && mkdir -p $(REHEARSAL)/$(1)/base $(REHEARSAL)/$(1)/tree
	cp $(BUILD)/$(2)/final/final.odb $(BUILD)/$(2)/final/final.def $(REHEARSAL)/$(1)/base/
	$$(call metal_eco,$(2),tests/eco/$(1)/changes.eco,$(REHEARSAL)/$(1)/base,$(REHEARSAL)/$(1)/metal_eco)
	cp -r rtl tb tests model $(REHEARSAL)/$(1)/tree/
	patch -p1 -d $(REHEARSAL)/$(1)/tree --forward --batch < tests/eco/$(1)/rtl.patch > $(REHEARSAL)/$(1)/patch.log 2>&1 \
	  || { cat $(REHEARSAL)/$(1)/patch.log; echo "tests/eco/$(1)/rtl.patch does not apply"; exit 1; }
	cmp -s tests/gen_cases.py $(REHEARSAL)/$(1)/tree/tests/gen_cases.py \
	  || $(PYTHON) $(REHEARSAL)/$(1)/tree/tests/gen_cases.py > $(REHEARSAL)/$(1)/cases.log
	files=""; for file in $(RTL_FILES); do \
	  if cmp -s $$$$file $(REHEARSAL)/$(1)/tree/$$$$file; then files="$$$$files $$$$file"; \
	  else files="$$$$files $(REHEARSAL)/$(1)/tree/$$$$file"; fi; done; \
	$(MAKE) --no-print-directory BUILD_DIR=$(REHEARSAL)/$(1) RTL_FILES="$$$$files" $(REHEARSAL)/$(1)/$(2)/synth/synth.v
	$(foreach config,$(2) $(2)_grade,$(PYTHON) flow/metal_eco_signoff.py --level $(2) --folder $(REHEARSAL)/$(1) \
	  --frozen tests/eco/$(1)/frozen.toml --base signoff/$(config).toml && signoff validate $(REHEARSAL)/$(1)/$(config).toml &&) true

rehearsal-signoff-$(1):
	signoff run $(REHEARSAL)/$(1)/$(2).toml --out $(REHEARSAL)/$(1)/signoff -j $(THREADS)

rehearsal-signoff-grade-$(1):
	signoff run $(REHEARSAL)/$(1)/$(2)_grade.toml --out $(REHEARSAL)/$(1)/signoff_grade -j $(THREADS)
endef

$(foreach name,$(REHEARSALS),$(eval $(call rehearsal_rules,$(name),$(call eco_level,tests/eco/$(name)/changes.eco))))

# CHANGE FILES
# The rehearsals' change files and the refused ones name cells and nets of the final layouts, so they are
# written from them by tests/eco/derive.tcl, and must be written again whenever a layout changes.
METAL_ECO_REVISION := 0x02
.PHONY: metal-eco-changes
metal-eco-changes: $(BUILD)/bf_partition/final/final.odb $(BUILD)/whitby_bf/final/final.odb
	@for level in $(LEVELS); do \
	  (cd $(BUILD) && env ECO_DB=$(abspath $(BUILD))/$$level/final/final.odb ECO_TESTS=$(ROOT)/tests/eco \
	    ECO_REVISION=$(METAL_ECO_REVISION) $(PNR) -no_init -no_splash -exit $(ROOT)/tests/eco/derive.tcl \
	    > metal_eco_changes_$$level.log 2>&1) || { tail -n 20 $(BUILD)/metal_eco_changes_$$level.log; exit 1; }; \
	  grep "^METAL ECO CHANGES" $(BUILD)/metal_eco_changes_$$level.log; \
	done

# The stage must refuse every change file in tests/eco/refused, each for its own reason.
METAL_ECO_REFUSED := $(sort $(wildcard tests/eco/refused/*.eco))

test-metal-eco: $(BUILD)/bf_partition/final/final.odb
	@for file in $(METAL_ECO_REFUSED); do \
	  folder=$(BUILD)/metal_eco_refused/$$(basename $$file .eco); rm -rf $$folder; mkdir -p $$folder; \
	  reason=$$(sed -n 's/^# refused: //p' $$file); \
	  if (cd $$folder && env LEVEL=bf_partition FLOW_DIR=$(ROOT)/flow THREADS=$(THREADS) \
	      PREVIOUS_DB=$(abspath $(BUILD)/bf_partition/final/final.odb) ECO_CHANGES=$(abspath $$file) \
	      $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/metal_eco.tcl > patch.log 2>&1); then \
	    echo "the stage took $$file"; exit 1; fi; \
	  grep "^METAL ECO REFUSED: .*$$reason" $$folder/patch.log \
	    || { tail -n 5 $$folder/patch.log; echo "$$file was refused for another reason"; exit 1; }; \
	done
	@echo "the stage refused every bad change file, as it must"
