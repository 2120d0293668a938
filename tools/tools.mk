# ==============================================================================
# tools.mk
# Tool names and command lines for the Makefile
# ==============================================================================

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTH         := gatesyn
SYNTH_VERSION  = $(shell $(SYNTH) --version)

# Synthesis repeats exactly only at a fixed thread count. A build whose checks
# run at fewer threads passes the count it was synthesized at.
SYNTH_THREADS ?= $(THREADS)

# $(call synthesize,OUT_DIR,SDC)
# The run record makes a failed SDC command end the run, where it would else
# only warn (SDC-002). The stage folder guides equivalence.
synthesize = rm -rf $(1)/stages && env SYNTH_TOP='$(TOP)' SYNTH_DIR='$(1)' SYNTH_SDC='$(2)' \
                 SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_LIBS='$(SLOW_LIBS) $(SRAM_LIB)' \
                 SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)' \
                 SYNTH_FILES='$(RTL_FILES)' SYNTH_INCLUDES='$(RTL_INCLUDES)' \
             $(SYNTH) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
             || { grep -E 'ERROR|FLOW-04|SDC-' $(1)/synth.log | tail -n 20; exit 1; }

# $(call synthesize_patch,SOURCE,TOP,NETLIST,CELLS)
# A metal-fix patch in the given cells alone, from the slow corner's views
synthesize_patch = env PATCH_TOP='$(2)' PATCH_NETLIST='$(3)' PATCH_LIBS='$(SLOW_LIBS)' PATCH_KINDS='$(4)' \
                       PATCH_FILE='$(1)' \
                   $(SYNTH) --run-record $(3).json tools/patch_synth.tcl > $(3).log 2>&1 \
                   || { grep -E 'ERROR' $(3).log | tail -n 20; exit 1; }

# ==============================================================================
# Layout
# ==============================================================================

PNR         := laypnr
PNR_VERSION  = $(shell $(PNR) --version)

# Patterns of its messages that the layout scripts read
FLOW_MESSAGES := tools/messages.tcl

# Steps of its own that the layout scripts call by name (run_hook)
FLOW_HOOK_DIR := tools/hooks

# $(call place_and_route,SCRIPT,LOG)
place_and_route = $(PNR) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)

# ==============================================================================
# Simulation
# ==============================================================================

SIM         := poppy
SIM_VERSION  = $(shell $(SIM) --version)

# Netlists run without their timing checks; threads follow the checks' count.
SIM_GATE_FLAGS   = -nospecify
SIM_THREAD_FLAGS = --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# $(call simulate,FILE_LIST,BENCH_TOP,SEED)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# ==============================================================================
# Equivalence
# ==============================================================================

EQUIV         := eqcheck
EQUIV_VERSION  = $(shell $(EQUIV) --version)

# $(call prove,WORK_DIR,NETLIST,SCAN)
# SCAN is 1 for a netlist with stitched chains, whose scan_en is held at 0 and
# whose scan outputs are taken off both designs.
prove = env EQUIV_TOP='$(TOP)' EQUIV_THREADS='$(THREADS)' EQUIV_WALL_S='$(EQUIV_WALL_S)' \
            EQUIV_LIBS='$(SLOW_LIBS) $(SRAM_LIB)' EQUIV_STAGES='$(SYNTH_DIR)/stages' \
            EQUIV_FILES='$(RTL_FILES)' EQUIV_INCLUDES='$(RTL_INCLUDES)' \
        tools/equiv.sh $(1) $(2) $(3)

EQUIV_WALL_S ?= 1800

# $(call prove_mutant,WORK_DIR,PATCH,UNIT)
# The RTL against a copy with PATCH applied, both from a reset of both pins.
# UNIT, if given, is a wrapper that becomes the top of the proof.
prove_mutant = env EQUIV_TOP='$(TOP)' EQUIV_THREADS='$(THREADS)' EQUIV_WALL_S='$(EQUIV_WALL_S)' \
                   EQUIV_LIBS='$(SLOW_LIBS) $(SRAM_LIB)' EQUIV_FILES='$(RTL_FILES)' \
               tools/mutant_equiv.sh $(1) $(2) $(3)

# Sign-off mutants that change no pin behaviour after a reset
.PHONY: mutant-proofs
mutant-proofs: $(SRAM_LIB)
	$(call prove_mutant,$(EQUIV_DIR)/mutant_97,tests/cases/mutants/mutant_97.patch,tests/cases/mutants/config_unit.sv)
