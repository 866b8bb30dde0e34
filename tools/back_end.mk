# Back-end stages: clock tree to hand-off views
# Included after tools.mk. Each run keeps its stages in build/backend/RUN.

BACKEND_RUN ?= main
BACKEND_DIR := build/backend/$(BACKEND_RUN)
BACKEND_THREADS := 8
PLACED_DIR ?= $(BUILD)/place

# Tree builder
# Without a skew bound the tree builder spends skew on timing, so it is bounded well inside the 0.6 ns limit to
# leave room for routing. Its default slew aim at the registers (163 ps at ss) repeats the long wires of this
# die so often that det_clk came out at 5.3 to 6.1 ns; 0.22 ns at ss stays under 150 ps at typical.
CTS_ARGS := -max_skew 0.35 -max_slew 0.22
export CTS_ARGS

# Copy the placement in, so that no back-end run writes into the placement folder
$(BACKEND_DIR)/place/afd.odb:
	@mkdir -p $(@D)
	cp $(PLACED_DIR)/afd.odb $(PLACED_DIR)/afd.def $(PLACED_DIR)/afd.v $(@D)/
	sha256sum $(@D)/afd.odb > $(@D)/afd.odb.sha256

# One back-end stage: $(1) stage, $(2) stage it starts from
define backend_stage
$(BACKEND_DIR)/$(1)/afd.odb: $(BACKEND_DIR)/$(2)/afd.odb flow/$(1).tcl flow/settings/$(1).tcl flow/session.tcl \
  $(wildcard constraints/*) $(MACRO_LIBS) $(MACRO_LEFS)
	@mkdir -p $$(@D)
	@echo "build: $(1) stage of $(BACKEND_RUN)"
	STAGE_DIR=$$(@D) STAGE_INPUT=$$< $$(call layout_run,$(BACKEND_THREADS),$$(@D)/$(1).log,flow/$(1).tcl) > /dev/null
	@test -s $$@
endef

$(eval $(call backend_stage,cts,place))
$(eval $(call backend_stage,route,cts))
$(eval $(call backend_stage,finish,route))
$(eval $(call backend_stage,eco,finish))

# Final database of the ECO, by the same script as the first
$(BACKEND_DIR)/final/afd.odb: $(BACKEND_DIR)/eco/afd.odb flow/finish.tcl flow/settings/finish.tcl flow/session.tcl \
  $(wildcard constraints/*)
	@mkdir -p $(@D)
	@echo "build: final stage of $(BACKEND_RUN)"
	STAGE_DIR=$(@D) STAGE_INPUT=$< $(call layout_run,$(BACKEND_THREADS),$(@D)/finish.log,flow/finish.tcl) > /dev/null
	@test -s $@

# Final database to hand off: the ECO's, or the first with BACKEND_FINAL=finish
BACKEND_FINAL ?= final
FINAL_DIR := $(BACKEND_DIR)/$(BACKEND_FINAL)

# GDS merge with the kit's cell and SRAM layouts
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
$(FINAL_DIR)/afd.gds: $(FINAL_DIR)/afd.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DIR)/afd.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))" -rd gds="$(CELL_GDS) $(SRAM_GDS)" > $(FINAL_DIR)/gds.log 2>&1
	@tail -3 $(FINAL_DIR)/gds.log

# Pictures of the final layout, cells alone and with the wires
$(FINAL_DIR)/afd.png: $(FINAL_DIR)/afd.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(FINAL_DIR) openroad -exit -no_init -no_splash -threads $(BACKEND_THREADS) \
	  flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1

$(FINAL_DIR)/afd_routed.png: $(FINAL_DIR)/afd.odb flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(FINAL_DIR) openroad -exit -no_init -no_splash -threads $(BACKEND_THREADS) \
	  flow/route_picture.tcl > $(FINAL_DIR)/route_picture.log 2>&1

# Hand-off views, one session for each corner
VIEW_DIR := $(BACKEND_DIR)/views
VIEW_CORNERS := ss tt ff
$(VIEW_DIR)/afd_top_%.lib: $(FINAL_DIR)/afd.odb flow/views.tcl flow/settings/finish.tcl
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) STAGE_INPUT=$< VIEW_CORNER=$* \
	  $(call layout_run,$(BACKEND_THREADS),$(@D)/views-$*.log,flow/views.tcl) > /dev/null
	@test -s $@

.PHONY: backend-cts backend-route backend-finish backend-eco backend-final backend-gds backend-views
backend-cts: $(BACKEND_DIR)/cts/afd.odb
backend-route: $(BACKEND_DIR)/route/afd.odb
backend-finish: $(BACKEND_DIR)/finish/afd.odb
backend-eco: $(BACKEND_DIR)/eco/afd.odb
backend-final: $(BACKEND_DIR)/final/afd.odb
backend-gds: $(FINAL_DIR)/afd.gds $(FINAL_DIR)/afd.png $(FINAL_DIR)/afd_routed.png
backend-views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/afd_top_$(corner).lib)
