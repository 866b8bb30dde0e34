# Back-end command lines
# Included after tools.mk. Every variable here is expanded at use, so the
# Makefile may set the kit paths after the include.

# Tree builder
# Without a skew bound the tree builder spends skew on timing, so it is bounded well inside the 0.6 ns limit to
# leave room for routing. Its default slew aim at the registers (163 ps at ss) repeats the long wires of this
# die so often that det_clk came out at 5.3 to 6.1 ns; 0.22 ns at ss stays under 150 ps at typical.
CTS_ARGS := -max_skew 0.35 -max_slew 0.22
export CTS_ARGS

# Kit layouts for the GDS merge
SRAM_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

# GDS merge: $(call gds_merge,DEF,GDS,LOG)
gds_merge = klayout -zz -r flow/gds.py -rd def_file=$(1) -rd out=$(2) -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))" -rd gds="$(CELL_GDS) $(SRAM_GDS)" > $(3) 2>&1

# Picture of a stage from its DEF: $(call picture_run,STAGE_DIR,SCRIPT,LOG)
# The layout tool draws no pictures, so OpenROAD draws them.
picture_run = QT_QPA_PLATFORM=offscreen STAGE_DIR=$(1) openroad -exit -no_init -no_splash -threads $(THREADS) $(2) > $(3) 2>&1

# Smaller copy of a picture: $(call picture_resize,INPUT,OUTPUT,HEIGHT,COMMENT), in 64 colours
picture_resize = convert $(1) -resize x$(3) -colors 64 -strip -set comment '$(4)' $(2)

# Antenna check of a routed DEF, which the ECO runs on its result
# The layout tool's own check passed a net into an SRAM address pin that the DEF-based check fails, so this
# session reads the DEF in OpenROAD.
ANTENNA_CHECK := openroad -exit -no_init -no_splash -threads 4
export ANTENNA_CHECK

# Clock tree check: $(call clock_check_run,LOG), with its settings in CLOCK_* variables
# The script starts one session for each mode and corner with the same program.
clock_check_run = openroad -no_init -no_splash -exit -threads 1 scripts/check_clock_tree.tcl > $(1) 2>&1

# Layout tool session for the view checks, with the script appended by the caller
view_session = $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS)
