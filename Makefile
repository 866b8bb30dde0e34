# Sardine-AFD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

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
PLACE_THREADS := 8

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_SLOW := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_*

# Build folders
BUILD := build/afd
VIEWS := $(BUILD)/views
MACRO_LIBS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram)_TT_1p8V_25C.lib)
MACRO_LEFS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef)

export TOP CH_PAR THREADS TECH_LEF CELL_LEF LIB_SLOW MACRO_LIBS MACRO_LEFS PLATFORM_DIR SDC_DIR
export SDC_ACQ SDC_MON SDC_SHIFT

.PHONY: all synth floorplan pdn scan place cts route final signoff views ci equivalence cell-counts clean FORCE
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

# Layout stages: $(1) stage, $(2) input database, $(3) threads
define layout_stage
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	$$(call hash_inputs,$(2) flow/$(1).tcl flow/settings/common.tcl flow/settings/$(1).tcl $(MACRO_LIBS) $(MACRO_LEFS) $(wildcard constraints/*),THREADS=$(3))

$(BUILD)/$(1)/afd.odb: $(BUILD)/$(1)/inputs.sha256
	@echo "build: $(1) stage"
	STAGE_DIR=$(BUILD)/$(1) STAGE_INPUT=$(2) NETLIST=$(SYNTH_DIR)/afd.v KEPT_CELLS=$(SYNTH_DIR)/kept_cells.txt \
	  $$(call layout_run,$(3),$(BUILD)/$(1)/$(1).log,flow/$(1).tcl) > /dev/null
	@test -s $$@
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/afd.v,$(THREADS)))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan/afd.odb,$(THREADS)))
$(eval $(call layout_stage,scan,$(BUILD)/pdn/afd.odb,$(PLACE_THREADS)))
$(eval $(call layout_stage,place,$(BUILD)/scan/afd.odb,$(PLACE_THREADS)))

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
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(BUILD)/place openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl \
	  > $(BUILD)/place/picture.log 2>&1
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
.PHONY: ci-signoff ci-structure ci-early ci-floorplan
ci:
	@mkdir -p $(CI_DIR)
	@failed=""; \
	for step in ci-signoff place ci-structure equivalence ci-early ci-floorplan; do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "ci: $$step passed"; else echo "ci: $$step FAILED"; failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: passed"

ci-signoff:
	signoff run signoff/afd.toml -j $(THREADS) --only lock,design,bench --out build/signoff/afd.ci

ci-structure: place
	@mkdir -p $(CI_DIR)
	PLACE_DIR=$(BUILD)/place STAGE_INPUT=$(BUILD)/place/afd.odb \
	  $(call layout_run,$(THREADS),$(CI_DIR)/check.log,flow/check.tcl) > /dev/null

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

# Later stages
cts route final signoff views:
	@echo "build: the $@ stage is not written yet; the flow ends at placement" >&2
	@exit 1

clean:
	rm -rf $(BUILD)
