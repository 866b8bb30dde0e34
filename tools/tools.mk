# Tool command lines

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck

# Synthesis: $(call synthesis_run,OUTPUT_DIR)
synthesis_run = $(SYNTHESIS) --run-record $(1)/run.json tools/synth.tcl

# Equivalence reference: $(call reference_run,OUTPUT_FILE,SOURCES)
reference_run = $(SYNTHESIS) ref --top $(TOP) -G CH_PAR=$(CH_PAR) --remove-port scan_out \
  --lib $(LIB_SLOW) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) --findings $(1).findings -o $(1) $(2)

# Layout: $(call layout_run,THREADS,LOG,SCRIPT)
layout_run = $(LAYOUT) -exit -no_init -no_splash -threads $(1) -log $(2) $(3)

# Equivalence check: $(call equivalence_run,JOB,LOG)
equivalence_run = $(EQUIVALENCE) --config $(1) > $(2) 2>&1

# Tool versions for the run records
tool_versions = { $(SYNTHESIS) --version; $(LAYOUT) --version; $(EQUIVALENCE) --version; } 2>&1 | grep -v generated-by
