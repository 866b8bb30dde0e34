# Sardine-AFD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include tools/back_end.mk

# Design
TOP := afd_top
CH_PAR ?= 2
RTL_FILES := rtl/afd_pkg.sv $(filter-out rtl/afd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_ACQ := constraints/acq.sdc
SDC_MON := constraints/mon.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_DIR := /opt/signoff

# Threads
THREADS := 4
LAYOUT_THREADS := 8
SIGNOFF_THREADS := 8

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_SLOW := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
# and2_0 draws its npc layer at the cell edge and breaks npc.2 beside decap and o21ai cells.
DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__and2_0

# Build folders
BUILD := build/afd
VIEWS := $(BUILD)/views
MACRO_LIBS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram)_TT_1p8V_25C.lib)
MACRO_LEFS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef)

export TOP CH_PAR THREADS TECH_LEF CELL_LEF LIB_SLOW MACRO_LIBS MACRO_LEFS PLATFORM_DIR SDC_DIR
export SDC_ACQ SDC_MON SDC_SHIFT

.PHONY: all synth floorplan pdn scan place cts route finish eco final signoff views ci equivalence cell-counts clean FORCE
all: place

# Write a content hash of the inputs, touched only when it changes
# $(1) files, $(2) settings
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "build: inputs of $(@D) changed"; fi
endef

# Macro views for the layout tools
# The SRAM Liberty sets a 0.04 ns slew limit on address and mask pins that no
# cell meets, which stops design repair, so the run-time copy drops it and the
# constraints set the limit instead. The SRAM LEF has no antenna figures, so
# the copy gives every input pin a gate area for the router's antenna repair.
$(VIEWS)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '/^ *PIN /{pin=1} /DIRECTION INPUT/{print; if (pin) print "      ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}' $< > $@

# Synthesis
SYNTH_DIR := $(BUILD)/synth
synth: $(SYNTH_DIR)/afd.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,$(RTL_FILES) $(wildcard constraints/*) tools/synth.tcl tools/tools.mk,CH_PAR=$(CH_PAR) THREADS=$(THREADS) DONT_USE=$(DONT_USE))

$(SYNTH_DIR)/afd.v: $(SYNTH_DIR)/inputs.sha256 $(MACRO_LIBS) $(MACRO_LEFS)
	@echo "build: synthesis of $(TOP) with CH_PAR=$(CH_PAR)"
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SDC_SYNTH=$(SDC_ACQ) \
	  SRAM_LIBS="$(MACRO_LIBS)" SRAM_LEFS="$(MACRO_LEFS)" DONT_USE="$(DONT_USE)" \
	  $(call synthesis_run,$(SYNTH_DIR)) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Layout stages: $(1) stage, $(2) input database, $(3) threads, $(4) further inputs
define layout_stage
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	$$(call hash_inputs,$(2) $(4) flow/$(1).tcl flow/settings/common.tcl flow/settings/$(1).tcl $(MACRO_LIBS) $(MACRO_LEFS) $(wildcard constraints/*),THREADS=$(3))

$(BUILD)/$(1)/afd.odb: $(BUILD)/$(1)/inputs.sha256
	@echo "build: $(1) stage"
	STAGE_DIR=$(BUILD)/$(1) STAGE_INPUT=$(2) NETLIST=$(SYNTH_DIR)/afd.v KEPT_CELLS=$(SYNTH_DIR)/kept_cells.txt \
	  $$(call layout_run,$(3),$(BUILD)/$(1)/$(1).log,flow/$(1).tcl) > /dev/null
	@test -s $$@
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/afd.v,$(THREADS)))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan/afd.odb,$(THREADS)))
$(eval $(call layout_stage,scan,$(BUILD)/pdn/afd.odb,$(LAYOUT_THREADS)))
$(eval $(call layout_stage,place,$(BUILD)/scan/afd.odb,$(LAYOUT_THREADS),flow/spares.tcl))

floorplan: $(BUILD)/floorplan/afd.odb
pdn: $(BUILD)/pdn/afd.odb
scan: $(BUILD)/scan/afd.odb
place: $(BUILD)/place/afd.odb $(BUILD)/place/timing-acq.rpt $(BUILD)/place/timing-mon.rpt $(BUILD)/place/timing-shift.rpt $(BUILD)/place/afd.png

# Time the placed design in each mode
$(BUILD)/place/reports.sha256: $(BUILD)/place/afd.odb FORCE
	$(call hash_inputs,$(BUILD)/place/afd.odb flow/timing.tcl flow/picture.tcl flow/settings/common.tcl $(wildcard constraints/*),THREADS=$(THREADS))

$(BUILD)/place/timing-%.rpt: $(BUILD)/place/reports.sha256
	STAGE_DIR=$(BUILD)/place STAGE_INPUT=$(BUILD)/place/afd.odb MODE=$* \
	  $(call layout_run,$(THREADS),$(BUILD)/place/timing-$*.log,flow/timing.tcl) > /dev/null
	@test -s $@

# Draw the placed block
$(BUILD)/place/afd.png: $(BUILD)/place/reports.sha256
	$(call picture_run,$(BUILD)/place,flow/picture.tcl,$(BUILD)/place/picture.log)
	@test -s $@

# Cell counts for the three lane counts
# Each lane count is built through placement in a folder of its own.
cell-counts:
	@for lanes in 1 2 3; do \
	  $(MAKE) --no-print-directory $(BUILD)/ch$$lanes/place/afd.odb CH_PAR=$$lanes BUILD=$(BUILD)/ch$$lanes SYNTH_DIR=$(BUILD)/ch$$lanes/synth || exit 1; \
	  echo "cell-counts: CH_PAR=$$lanes $$(grep -h '^place: .* instances' $(BUILD)/ch$$lanes/place/place.log)"; \
	done

# Continuous integration
# Every step runs even when an earlier one fails, and the target fails at the
# end if any step did.
CI_DIR := $(BUILD)/ci
.PHONY: ci-signoff ci-structure ci-structure-faults ci-early ci-floorplan check-gating check-gating-faults
ci:
	@mkdir -p $(CI_DIR)
	@failed=""; \
	for step in ci-signoff place ci-structure ci-structure-faults equivalence ci-early ci-floorplan check-gating-faults; do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "ci: $$step passed"; else echo "ci: $$step FAILED"; failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: passed"

ci-signoff:
	signoff run signoff/afd.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/afd.ci

ci-structure: place
	@mkdir -p $(CI_DIR)
	PLACE_DIR=$(BUILD)/place STAGE_INPUT=$(BUILD)/place/afd.odb \
	  $(call layout_run,$(THREADS),$(CI_DIR)/check.log,flow/check.tcl) > /dev/null

# The structure check fails on spoiled copies of the shift timing report
ci-structure-faults: place
	LAYOUT="$(LAYOUT)" THREADS=$(THREADS) tests/check_structure_faults.sh $(BUILD)/place $(CI_DIR)/structure_faults

ci-early: place
	signoff run signoff/afd.toml -j $(THREADS) --early $(BUILD)/place/afd.def --out build/signoff/afd.early

ci-floorplan: place
	@mkdir -p $(CI_DIR)
	PLACED_ODB=$(BUILD)/place/afd.odb PLACED_DEF=$(BUILD)/place/afd.def SCAN_CHAINS=$(BUILD)/scan/chains.txt \
	  $(call layout_run,$(THREADS),$(CI_DIR)/check_floorplan.log,scripts/check_floorplan.tcl) > /dev/null

# Equivalence of the placed netlist with the RTL
# The checker refuses inputs in its own folder and paths through links, so it
# runs in the real folder of the build with the inputs one folder below.
EQUIV_DIR := $(BUILD)/equivalence
equivalence: $(BUILD)/place/afd.odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call reference_run,$(EQUIV_DIR)/in/reference.v,$(RTL_FILES)) > $(EQUIV_DIR)/reference.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e '/^ *output *\[7:0\] *scan_out *;/d' -e '/^ *assign *scan_out\[/d' $(BUILD)/place/afd.v > $(EQUIV_DIR)/in/placed.v
	! grep -n 'scan_out' $(EQUIV_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	tools/equivalence_job.sh $(LIB_SLOW) $(MACRO_LIBS) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(call equivalence_run,job.yaml,equivalence.log) || \
	  { tail -20 equivalence.log; echo "ci: equivalence not proved"; exit 1; }
	@tail -3 $(EQUIV_DIR)/equivalence.log

# Back-end stages: $(1) stage, $(2) input database, $(3) script, $(4) settings
# besides the common ones, $(5) further inputs
define backend_stage
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	$$(call hash_inputs,$(2) $(5) flow/$(3).tcl flow/session.tcl $(foreach settings,common $(4),flow/settings/$(settings).tcl) \
	  $(MACRO_LIBS) $(MACRO_LEFS) $(wildcard constraints/*),THREADS=$(LAYOUT_THREADS) CTS_ARGS=$(CTS_ARGS))

$(BUILD)/$(1)/afd.odb: $(BUILD)/$(1)/inputs.sha256
	@echo "build: $(1) stage"
	STAGE_DIR=$(BUILD)/$(1) STAGE_INPUT=$(2) $$(call layout_run,$(LAYOUT_THREADS),$(BUILD)/$(1)/$(1).log,flow/$(3).tcl) > /dev/null
	@test -s $$@
endef

# The ECO repairs the routed block on the parasitics of the finish stage. Its
# own routing moves some clock leaves, so its result is extracted again with
# the finish script (eco_check) and the ECO runs once more on those parasitics
# (eco_again). The final stage checks and extracts the result.
FINISH_SPEFS := $(foreach corner,ss tt ff,$(BUILD)/finish/afd_$(corner).spef)
ECO_CHECK_SPEFS := $(foreach corner,ss tt ff,$(BUILD)/eco_check/afd_$(corner).spef)
FINAL_SPEFS := $(foreach corner,ss tt ff,$(BUILD)/final/afd_$(corner).spef)
$(eval $(call backend_stage,cts,$(BUILD)/place/afd.odb,cts,cts,flow/clock_tree.tcl))
$(eval $(call backend_stage,route,$(BUILD)/cts/afd.odb,route,cts route,flow/clock_tree.tcl))
$(eval $(call backend_stage,finish,$(BUILD)/route/afd.odb,finish,finish,))
$(eval $(call backend_stage,eco,$(BUILD)/finish/afd.odb,eco,cts route eco,$(FINISH_SPEFS) flow/clock_tree.tcl \
  flow/antenna_check.tcl tools/back_end.mk))
$(eval $(call backend_stage,eco_check,$(BUILD)/eco/afd.odb,finish,finish,))
$(eval $(call backend_stage,eco_again,$(BUILD)/eco_check/afd.odb,eco,cts route eco,$(ECO_CHECK_SPEFS) \
  flow/clock_tree.tcl flow/antenna_check.tcl tools/back_end.mk))
$(eval $(call backend_stage,final,$(BUILD)/eco_again/afd.odb,finish,finish,))

cts: $(BUILD)/cts/afd.odb
route: $(BUILD)/route/afd.odb
finish: $(BUILD)/finish/afd.odb
eco: $(BUILD)/eco_again/afd.odb
final: $(BUILD)/final/afd.gds $(BUILD)/final/afd.png $(BUILD)/final/afd_routed.png

# Merge the kit's cell and SRAM layouts into the final DEF
$(BUILD)/final/gds.sha256: $(BUILD)/final/afd.odb FORCE
	$(call hash_inputs,$(BUILD)/final/afd.def flow/gds.py $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),)

$(BUILD)/final/afd.gds: $(BUILD)/final/gds.sha256
	@echo "build: GDS"
	$(call gds_merge,$(BUILD)/final/afd.def,$@,$(BUILD)/final/gds.log)
	@tail -3 $(BUILD)/final/gds.log
	@test -s $@

# Draw the final block, cells alone and with the wires
$(BUILD)/final/pictures.sha256: $(BUILD)/final/afd.odb FORCE
	$(call hash_inputs,$(BUILD)/final/afd.def flow/picture.tcl flow/route_picture.tcl $(MACRO_LEFS),)

$(BUILD)/final/afd.png: $(BUILD)/final/pictures.sha256
	$(call picture_run,$(BUILD)/final,flow/picture.tcl,$(BUILD)/final/picture.log)
	@test -s $@

$(BUILD)/final/afd_routed.png: $(BUILD)/final/pictures.sha256
	$(call picture_run,$(BUILD)/final,flow/route_picture.tcl,$(BUILD)/final/route_picture.log)
	@test -s $@

# Copy the routed picture into the documents
.PHONY: doc-picture
doc-picture: $(BUILD)/final/afd_routed.png
	$(call picture_resize,$<,doc/afd_layout.png,700,Routed block drawn by make final and reduced by make doc-picture)

# Hand-off views
# Every timing model is written in a session of its own, with one mode at one
# corner, and so is each mode's stand-alone constraints file and the abstract.
# The netlist, the parasitics and the GDS are copies from the final stage.
HANDOFF := $(VIEWS)/handoff
VIEW_LOGS := $(VIEWS)/logs
VIEW_CHECKS := $(VIEWS)/checks
VIEW_CORNERS := ss tt ff
VIEW_MODES := acq mon shift
SDC_MODES := acq mon shift
HANDOFF_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/afd_top_$(mode)_$(corner).lib))
HANDOFF_SDCS := $(foreach mode,$(SDC_MODES),$(HANDOFF)/afd_$(mode).sdc)
HANDOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/afd_$(corner).spef)
HANDOFF_FILES := $(HANDOFF)/afd_top.gds $(HANDOFF)/afd_top.lef $(HANDOFF_MODELS) $(HANDOFF)/afd.v $(HANDOFF_SPEFS) \
  $(HANDOFF_SDCS) $(HANDOFF)/det_clk_insertion.rpt

$(VIEW_LOGS)/inputs.sha256: $(BUILD)/final/afd.odb FORCE
	$(call hash_inputs,$(BUILD)/final/afd.odb $(FINAL_SPEFS) flow/views.tcl scripts/handoff_sdc.tcl flow/settings/common.tcl \
	  flow/settings/finish.tcl $(MACRO_LIBS) $(wildcard constraints/*) $(SDC_DIR)/sdc.tcl,THREADS=$(THREADS))

# Timing models, one mode at one corner
$(HANDOFF)/afd_top_%.lib: $(VIEW_LOGS)/inputs.sha256
	@echo "build: $* timing model"
	@mkdir -p $(@D)
	STAGE_DIR=$(HANDOFF) STAGE_INPUT=$(BUILD)/final/afd.odb VIEW=model \
	  VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(call layout_run,$(THREADS),$(VIEW_LOGS)/model-$*.log,flow/views.tcl) > /dev/null
	@test -s $@

# Abstract
$(HANDOFF)/afd_top.lef: $(VIEW_LOGS)/inputs.sha256
	@echo "build: abstract"
	@mkdir -p $(@D)
	STAGE_DIR=$(HANDOFF) STAGE_INPUT=$(BUILD)/final/afd.odb VIEW=abstract \
	  $(call layout_run,$(THREADS),$(VIEW_LOGS)/abstract.log,flow/views.tcl) > /dev/null
	@test -s $@

# Constraints of each mode as one file, at the slow corner
$(HANDOFF)/afd_%.sdc: $(VIEW_LOGS)/inputs.sha256
	@echo "build: $* constraints"
	@mkdir -p $(@D)
	STAGE_DIR=$(HANDOFF) STAGE_INPUT=$(BUILD)/final/afd.odb VIEW=constraints VIEW_MODE=$* VIEW_CORNER=ss \
	  $(call layout_run,$(THREADS),$(VIEW_LOGS)/constraints-$*.log,flow/views.tcl) > /dev/null
	@test -s $@

# Copies of the final stage
$(HANDOFF)/afd_top.gds: $(BUILD)/final/afd.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/afd.v: $(BUILD)/final/afd.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final/afd.v $@

$(HANDOFF)/afd_%.spef: $(BUILD)/final/afd.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final/afd_$*.spef $@

# det_clk insertion delay
# The clock tree check measures every mode and corner on the final DEF and its
# parasitics, and its table gives the report. The check fails while the tree
# misses the insertion window, so the report takes the figures of any complete
# run and quotes the check's verdict.
CLOCK_VIEW_DIR := $(VIEWS)/clock-tree
$(CLOCK_VIEW_DIR)/inputs.sha256: $(BUILD)/final/afd.odb FORCE
	$(call hash_inputs,$(BUILD)/final/afd.def $(FINAL_SPEFS) scripts/check_clock_tree.tcl $(wildcard constraints/*) \
	  $(SDC_DIR)/sdc.tcl,)

$(CLOCK_VIEW_DIR)/clock_tree.tsv: $(CLOCK_VIEW_DIR)/inputs.sha256
	@echo "build: det_clk insertion delay"
	@rm -f $(CLOCK_VIEW_DIR)/*.result $(CLOCK_VIEW_DIR)/*.status $(CLOCK_VIEW_DIR)/*.spef $@
	@for pair in $(CLOCK_CORNERS); do \
	  ln -s $(abspath $(BUILD)/final)/afd_$${pair%%:*}.spef $(CLOCK_VIEW_DIR)/afd_$${pair##*:}.spef; \
	done
	CLOCK_OUT=$(CLOCK_VIEW_DIR) CLOCK_DEF=$(BUILD)/final/afd.def CLOCK_SPEF=$(CLOCK_VIEW_DIR)/afd_%CORNER%.spef \
	  $(call clock_check_run,$(CLOCK_VIEW_DIR)/check.log) || echo "build: the clock tree check failed, see $(CLOCK_VIEW_DIR)/check.log"
	@test -s $@

$(HANDOFF)/det_clk_insertion.rpt $(VIEWS)/det_clk_insertion.rst &: $(CLOCK_VIEW_DIR)/clock_tree.tsv scripts/insertion_report.tcl
	@mkdir -p $(HANDOFF)
	tclsh scripts/insertion_report.tcl $< $(CLOCK_VIEW_DIR)/check.log $(HANDOFF)/det_clk_insertion.rpt $(VIEWS)/det_clk_insertion.rst

# Check the abstract against the layout
$(VIEW_CHECKS)/lef.rpt: $(HANDOFF)/afd_top.lef $(BUILD)/final/afd.def scripts/check_lef.tcl
	@mkdir -p $(@D)
	tclsh scripts/check_lef.tcl $(HANDOFF)/afd_top.lef $(BUILD)/final/afd.def > $(VIEW_CHECKS)/lef.log 2>&1 || \
	  { tail -20 $(VIEW_CHECKS)/lef.log; exit 1; }
	@tail -3 $(VIEW_CHECKS)/lef.log
	cp $(VIEW_CHECKS)/lef.log $@

# Check each mode's constraints on the hand-off netlist against the project's own
# The project side times the mode's own constraints on the final database, and
# the hand-off side reads the stand-alone file on the netlist alone.
.SECONDARY: $(foreach mode,$(SDC_MODES),$(VIEW_CHECKS)/project-$(mode).slack)
$(VIEW_CHECKS)/project-%.slack: $(VIEW_LOGS)/inputs.sha256 scripts/check_handoff_sdc.tcl
	@mkdir -p $(@D)
	CHECK_SIDE=project CHECK_MODE=$* CHECK_OUT=$(VIEW_CHECKS) STAGE_INPUT=$(BUILD)/final/afd.odb \
	  $(call layout_run,$(THREADS),$(VIEW_CHECKS)/project-$*.log,scripts/check_handoff_sdc.tcl) > /dev/null
	@test -s $@

$(VIEW_CHECKS)/sdc-%.rpt: $(VIEW_CHECKS)/project-%.slack $(HANDOFF)/afd_%.sdc $(HANDOFF)/afd.v $(HANDOFF)/afd_ss.spef
	CHECK_SIDE=handoff CHECK_MODE=$* CHECK_OUT=$(VIEW_CHECKS) HANDOFF=$(HANDOFF) \
	  $(call layout_run,$(THREADS),$(VIEW_CHECKS)/sdc-$*.log,scripts/check_handoff_sdc.tcl) > /dev/null || \
	  { grep '^check_handoff_sdc\|^SDC CHECK' $(VIEW_CHECKS)/sdc-$*.log | tail -20; exit 1; }
	@grep '^check_handoff_sdc: .* worst setup\|^SDC CHECK' $(VIEW_CHECKS)/sdc-$*.log

# Keep only this set in the hand-off folder
views: $(HANDOFF_FILES) $(VIEW_CHECKS)/lef.rpt $(foreach mode,$(SDC_MODES),$(VIEW_CHECKS)/sdc-$(mode).rpt)
	@for file in $(HANDOFF)/*; do \
	  case " $(HANDOFF_FILES) " in *" $$file "*) ;; *) echo "build: removing $$file, which is not a hand-off view"; rm -rf $$file;; esac; \
	done
	@echo "build: hand-off views in $(HANDOFF)"

# Compare each timing model with flat timing of the hand-off netlist
# One session times the netlist with its parasitics under the mode's stand-alone constraints, another the model as
# the only cell of a top with the same ports, and both write every port's setup, hold and clock-to-output figures.
MODEL_CHECKS := $(VIEW_CHECKS)/models
MODEL_PAIRS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
MODEL_FIGURES := $(foreach side,flat model,$(foreach pair,$(MODEL_PAIRS),$(MODEL_CHECKS)/$(side)-$(pair).tsv))
.SECONDARY: $(MODEL_FIGURES)
.PHONY: views-compare

$(MODEL_CHECKS)/flat-%.tsv: $(HANDOFF)/afd.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) scripts/model_figures.tcl \
  flow/settings/finish.tcl
	@mkdir -p $(@D)
	COMPARE_SIDE=flat COMPARE_MODE=$(word 1,$(subst _, ,$*)) COMPARE_CORNER=$(word 2,$(subst _, ,$*)) \
	  COMPARE_OUT=$(MODEL_CHECKS) HANDOFF=$(HANDOFF) \
	  $(call layout_run,$(THREADS),$(MODEL_CHECKS)/flat-$*.log,scripts/model_figures.tcl) > /dev/null || \
	  { grep '^model_figures\|^MODEL FIGURES\|Error' $(MODEL_CHECKS)/flat-$*.log | tail -5; exit 1; }
	@test -s $@

$(MODEL_CHECKS)/model-%.tsv: $(HANDOFF)/afd_top_%.lib $(HANDOFF)/afd.v $(HANDOFF_SDCS) scripts/model_figures.tcl \
  flow/settings/finish.tcl
	@mkdir -p $(@D)
	COMPARE_SIDE=model COMPARE_MODE=$(word 1,$(subst _, ,$*)) COMPARE_CORNER=$(word 2,$(subst _, ,$*)) \
	  COMPARE_OUT=$(MODEL_CHECKS) HANDOFF=$(HANDOFF) \
	  $(call layout_run,$(THREADS),$(MODEL_CHECKS)/model-$*.log,scripts/model_figures.tcl) > /dev/null || \
	  { grep '^model_figures\|^MODEL FIGURES\|Error' $(MODEL_CHECKS)/model-$*.log | tail -5; exit 1; }
	@test -s $@

# The report gives the worst difference of each mode and corner, and the target fails on any figure beyond its
# tolerance or found on one side only.
views-compare: $(MODEL_FIGURES) scripts/check_models.tcl
	@rm -f $(MODEL_CHECKS)/models.rpt
	tclsh scripts/check_models.tcl $(MODEL_CHECKS) $(MODEL_CHECKS)/models.rpt "$(VIEW_MODES)" "$(VIEW_CORNERS)" \
	  > $(MODEL_CHECKS)/check.log 2>&1 || { grep '^check_models: FAIL' $(MODEL_CHECKS)/check.log | head -20; \
	  cat $(MODEL_CHECKS)/models.rpt; exit 1; }
	@cat $(MODEL_CHECKS)/models.rpt
	@tail -1 $(MODEL_CHECKS)/check.log

# Show that the view checks fail on faulty views
.PHONY: views-self-test
views-self-test: views $(MODEL_CHECKS)/flat-acq_ss.tsv
	tests/views/check_lef_faults.sh $(HANDOFF)/afd_top.lef $(BUILD)/final/afd.def $(VIEW_CHECKS)/lef-faults
	VIEW_SESSION="$(view_session)" tests/views/check_sdc_faults.sh $(HANDOFF) $(VIEW_CHECKS) $(VIEW_CHECKS)/sdc-faults
	tests/views/check_insertion_faults.sh $(CLOCK_VIEW_DIR) $(VIEW_CHECKS)/insertion-faults
	VIEW_SESSION="$(view_session)" tests/views/check_model_faults.sh $(HANDOFF) $(MODEL_CHECKS) $(VIEW_CHECKS)/model-faults

# Sign-off
# Every check runs even when an earlier one fails. Each writes its log to the
# checks folder and one line to the summary, and the target fails at the end
# if any check did. The sign-off command counts as passed only on SIGNOFF PASS,
# since SIGNOFF OPEN still leaves items on the pending list.
CHECK_DIR := $(BUILD)/checks
SIGNOFF_OUT := build/signoff/afd
SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt
FINAL_NETLIST := $(BUILD)/final/afd.v
SCAN_CHAINS := $(BUILD)/scan/chains.txt
SIGNOFF_CHECKS := xprop-rtl xprop-netlist xprop-self-test sram-ports sram-self-test scan-shift scan-self-test clock-tree clock-self-test clock-leg-self-test \
  floorplan floorplan-self-test bench-long switch-rtl switch-netlist switch-netlist-timed switch-timed-self-test views-compare views-self-test \
  power-modes gating gating-faults signoff
.PHONY: $(foreach check,$(SIGNOFF_CHECKS),check-$(check))

signoff: final views
	@mkdir -p $(CHECK_DIR)
	@rm -f $(SIGNOFF_SUMMARY)
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check, log $(CHECK_DIR)/$$check.log"; \
	  if $(MAKE) --no-print-directory check-$$check > $(CHECK_DIR)/$$check.log 2>&1; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; \
	    failed=$$((failed + 1)); \
	  fi; \
	  detail=$$(grep -v '^make' $(CHECK_DIR)/$$check.log | grep -Ei 'pass|fail' | tail -1 || true); \
	  if [ $$verdict = FAIL ]; then \
	    detail="$$detail; $$(grep -v '^make' $(CHECK_DIR)/$$check.log | grep -m1 -E 'FAIL |fail ' | sed 's/^[[:space:]]*//' || true)"; \
	  fi; \
	  printf '%-4s  %-20s %s\n' $$verdict $$check "$$detail" | tee -a $(SIGNOFF_SUMMARY); \
	done; \
	echo "signoff: summary in $(SIGNOFF_SUMMARY)"; \
	if [ $$failed -gt 0 ]; then echo "signoff: $$failed of $(words $(SIGNOFF_CHECKS)) checks failed"; exit 1; fi; \
	echo "signoff: every check passed"

# Run the sign-off command on the final layout
# Pass SIGNOFF_ARGS=--record to renew runs/signoff.csv from this run.
SIGNOFF_ARGS ?=
check-signoff:
	@mkdir -p $(CHECK_DIR)
	signoff run signoff/afd.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) | tee $(CHECK_DIR)/signoff-command.log
	@grep '^SIGNOFF ' $(CHECK_DIR)/signoff-command.log | tail -1 | grep -q '^SIGNOFF PASS '

# Measure power and static IR drop in monitor and scan shift
check-power-modes:
	$(MAKE) --no-print-directory power-modes

# Compare the timing models with flat timing, and show the view checks failing on faulty views
check-views-compare:
	$(MAKE) --no-print-directory views-compare

check-views-self-test:
	$(MAKE) --no-print-directory views-self-test

# Check that no control output is unknown after reset
check-xprop-rtl:
	scripts/check_xprop.sh --out $(CHECK_DIR)/xprop-rtl

check-xprop-netlist:
	scripts/check_xprop.sh --netlist $(FINAL_NETLIST) --out $(CHECK_DIR)/xprop-netlist

check-xprop-self-test:
	scripts/check_xprop.sh --self-test --out $(CHECK_DIR)/xprop-self-test

# Drive the SRAM wrappers against the open-row rule of the macros
check-sram-ports:
	scripts/check_sram_ports.sh --out $(CHECK_DIR)/sram-ports

check-sram-self-test:
	scripts/check_sram_ports.sh --self-test --out $(CHECK_DIR)/sram-self-test

# Prove each unit with register clock gates equal to its ungated reference
# The proofs take about three minutes, so CI runs only the fault test.
check-gating:
	scripts/check_gating_equivalence.sh --out $(CHECK_DIR)/gating --jobs $(THREADS)

check-gating-faults:
	tests/equivalence/check_gating_faults.sh --out $(CHECK_DIR)/gating-faults

# Write a level macro bit cell in SPICE with port 1's row open and closed
# Outside CI and sign-off. The open-row results are reported. The target fails
# when a run cannot be read or when a write is lost with port 1 closed.
SRAM_OPEN_ROW_PULSES ?= 0.3 0.6 0.9 1.2 1.5
.PHONY: sram-open-row
sram-open-row:
	scripts/run_sram_open_row.sh --jobs $(THREADS) --pulses "$(SRAM_OPEN_ROW_PULSES)" --out $(CHECK_DIR)/sram-open-row

# Shift through every chain of the final netlist
check-scan-shift:
	scripts/check_scan_shift.sh --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECK_DIR)/scan-shift

check-scan-self-test:
	scripts/check_scan_shift.sh --self-test --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECK_DIR)/scan-self-test

# Measure the det_clk tree on the final DEF and its extracted parasitics
# The check names each SPEF by the full corner name. It holds the tree to the
# release's window, which lies inside the specification's 3.0 to 3.6 ns.
CLOCK_CHECK_DIR := $(CHECK_DIR)/clock-tree
CLOCK_CORNERS := ss:ss_100C_1v60 tt:tt_025C_1v80 ff:ff_n40C_1v95
CLOCK_TARGET_WINDOW := 3.06 3.54
check-clock-tree:
	@rm -rf $(CLOCK_CHECK_DIR) && mkdir -p $(CLOCK_CHECK_DIR)
	@for pair in $(CLOCK_CORNERS); do \
	  test -s $(BUILD)/final/afd_$${pair%%:*}.spef; \
	  ln -s $(abspath $(BUILD)/final)/afd_$${pair%%:*}.spef $(CLOCK_CHECK_DIR)/afd_$${pair##*:}.spef; \
	done
	CLOCK_OUT=$(CLOCK_CHECK_DIR) CLOCK_DEF=$(BUILD)/final/afd.def CLOCK_SPEF=$(CLOCK_CHECK_DIR)/afd_%CORNER%.spef \
	  CLOCK_WINDOW="$(CLOCK_TARGET_WINDOW)" \
	  $(call clock_check_run,$(CLOCK_CHECK_DIR)/check.log) || { tail -40 $(CLOCK_CHECK_DIR)/check.log; exit 1; }
	@grep -v "^check_clock_tree: sram " $(CLOCK_CHECK_DIR)/check.log | tail -30

check-clock-self-test:
	tests/clock/cut_sram_clock.sh $(BUILD)/final/afd.def $(CHECK_DIR)/clock-self-test

check-clock-leg-self-test:
	tests/clock/slow_crystal_leg.sh $(BUILD)/final/afd.def $(CHECK_DIR)/clock-leg-self-test

# Hold the placed block and the settings to the floorplan and scan targets
check-floorplan:
	$(MAKE) --no-print-directory ci-floorplan
	@tail -25 $(CI_DIR)/check_floorplan.log

check-floorplan-self-test: $(BUILD)/place/afd.odb
	tests/check_floorplan_faults.sh $(BUILD)/place/afd.def $(CHECK_DIR)/floorplan-faults

# Run the bench runs that are too long for the sign-off set
check-bench-long:
	AFD_BUILD=$(CHECK_DIR)/bench-long scripts/run_bench.sh --long

# Switch the clock source at random phases, on the RTL and on the final netlist
# The netlist run measures det_clk at the output net of the det_clk test mux,
# whose name the final netlist gives.
SWITCH_NETLIST_DIR := $(CHECK_DIR)/switch-netlist
check-switch-rtl:
	AFD_BUILD=$(CHECK_DIR)/switch-rtl scripts/run_switch.sh

check-switch-netlist:
	@rm -rf $(SWITCH_NETLIST_DIR) && mkdir -p $(SWITCH_NETLIST_DIR)
	realpath $(FINAL_NETLIST) > $(SWITCH_NETLIST_DIR)/netlist.f
	root=$$(gawk '/[\\]u_clocks[.]u_det_tmux[.]u_nand_out / { found = 1 } \
	  found && match($$0, /[.]Y[(]([A-Za-z_][A-Za-z0-9_$$]*)[)]/, net) { print net[1]; exit }' $(FINAL_NETLIST)); \
	test -n "$$root" || { echo "switch: no plain net name on the det_clk test mux output in $(FINAL_NETLIST)"; exit 1; }; \
	echo "switch: det_clk root net $$root"; \
	AFD_BUILD=$(SWITCH_NETLIST_DIR) scripts/run_switch.sh --netlist $(SWITCH_NETLIST_DIR)/netlist.f --probe dut.$$root

# Switch the clock source on the final netlist with the routed delays of each corner
# A session of its own writes each corner's delay file from the final database
# and that corner's parasitics. The slow corner simulates its late delays and
# the fast corner its early ones. Both corners run even when one fails.
SWITCH_TIMED_DIR := $(CHECK_DIR)/switch-netlist-timed
SWITCH_TIMED_CORNERS := ss:max ff:min
SWITCH_TIMED_TARGETS := $(foreach pair,$(SWITCH_TIMED_CORNERS),switch-timed-$(firstword $(subst :, ,$(pair))))
.PHONY: $(SWITCH_TIMED_TARGETS)

# Write a corner's delay file: $(call write_sdf,CORNER,FOLDER)
define write_sdf
	@echo "switch: writing the $(1) delays of the final layout"
	SDF_CORNER=$(1) SDF_DATABASE=$(BUILD)/final/afd.odb SDF_SPEF=$(BUILD)/final/afd_$(1).spef SDF_OUT=$(2)/afd_$(1).sdf \
	  $(call layout_run,$(THREADS),$(2)/sdf.log,scripts/write_sdf.tcl) > /dev/null
	@grep -q '^write_sdf: written ' $(2)/sdf.log && test -s $(2)/afd_$(1).sdf
endef

$(SWITCH_TIMED_TARGETS): switch-timed-%:
	@rm -rf $(SWITCH_TIMED_DIR)/$* && mkdir -p $(SWITCH_TIMED_DIR)/$*
	$(call write_sdf,$*,$(SWITCH_TIMED_DIR)/$*)
	scripts/check_switch_timed.sh --netlist $(FINAL_NETLIST) --sdf $(SWITCH_TIMED_DIR)/$*/afd_$*.sdf --corner $* \
	  --delays $(lastword $(subst :, ,$(filter $*:%,$(SWITCH_TIMED_CORNERS)))) --out $(SWITCH_TIMED_DIR)/$* \
	  | tee $(SWITCH_TIMED_DIR)/$*/check.log

check-switch-netlist-timed:
	@failed=""; \
	for target in $(SWITCH_TIMED_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $${target#switch-timed-}"; \
	done; \
	grep -h '^check_switch_timed: .* \(shortest\|took\)' $(foreach pair,$(SWITCH_TIMED_CORNERS),$(SWITCH_TIMED_DIR)/$(firstword $(subst :, ,$(pair)))/check.log) 2> /dev/null || true; \
	if [ -n "$$failed" ]; then echo "switch: timed netlist FAIL at$$failed"; exit 1; fi; \
	echo "switch: timed netlist PASS at $(foreach pair,$(SWITCH_TIMED_CORNERS),$(firstword $(subst :, ,$(pair))))"

# Show the timed check failing on a delay file with a slowed clock mux leg
SWITCH_FAULT_DIR := $(CHECK_DIR)/switch-timed-self-test
check-switch-timed-self-test:
	@rm -rf $(SWITCH_FAULT_DIR) && mkdir -p $(SWITCH_FAULT_DIR)
	$(call write_sdf,ss,$(SWITCH_FAULT_DIR))
	tests/switch/slow_mux_leg.sh $(FINAL_NETLIST) $(SWITCH_FAULT_DIR)/afd_ss.sdf $(SWITCH_FAULT_DIR)

# Power and static IR drop in monitor and scan shift
# Each mode has its own configuration, which shares every setting but the
# power workload and its power goal with signoff/afd.toml. The goals check
# judges every goal of the configuration, so the bench and placement checks,
# which measure the other two, run with power and ir.
POWER_MODES := mon shift
POWER_TARGETS := $(foreach mode,$(POWER_MODES),power-$(mode))
.PHONY: power-modes $(POWER_TARGETS)
power-modes: $(POWER_TARGETS)

$(POWER_TARGETS): power-%: final
	@mkdir -p build/signoff
	signoff run signoff/afd-power-$*.toml --only bench,placement,power,ir,goals -j $(SIGNOFF_THREADS) --out build/signoff/afd.power-$* \
	  | tee build/signoff/afd.power-$*.log
	@! grep -q '^SIGNOFF \(FAIL\|ERROR\)' build/signoff/afd.power-$*.log

clean:
	rm -rf $(BUILD)
