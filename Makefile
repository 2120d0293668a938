# ==============================================================================
# Makefile
# Build and check targets of Andernach-TPL
# ==============================================================================

TOP       := andernach_tpl
THREADS   ?= 8

# ==============================================================================
# Builds
# ==============================================================================

# The base revision builds in build/. A speed grade builds the same RTL at its
# own clock in a folder of its own, with make GRADE=NAME and any target below.
# A derivative builds the base's function with the SYSREF modes fix in an
# outline of its own, with make DERIVATIVE=NAME.
GRADE       ?=
GRADES      := grade56
DERIVATIVE  ?=
DERIVATIVES := portrait
BUILD       := build$(if $(GRADE),/$(GRADE))$(if $(DERIVATIVE),/$(DERIVATIVE))

ifneq ($(filter-out $(GRADES),$(GRADE)),)
$(error GRADE=$(GRADE) is none of $(GRADES))
endif
ifneq ($(filter-out $(DERIVATIVES),$(DERIVATIVE)),)
$(error DERIVATIVE=$(DERIVATIVE) is none of $(DERIVATIVES))
endif
ifneq ($(and $(GRADE),$(DERIVATIVE)),)
$(error GRADE and DERIVATIVE name two builds)
endif

ifneq ($(DERIVATIVE),)
BUILD_DESIGN   := design_sysref.json
DESIGN         ?= $(BUILD_DESIGN)
SIGNOFF_CONFIG := signoff/$(TOP)_$(DERIVATIVE).toml
FUNC_SDC       := constraints/func.sdc
FUNC_SDC_FILES := $(FUNC_SDC)
FLOW_SETTINGS  := flow/$(DERIVATIVE)/settings.tcl
FLOW_SHAPE     := flow/$(DERIVATIVE)/shape.tcl
FLOW_FLOORPLAN := $(DERIVATIVE)/floorplan
FLOW_SPARES    := $(DERIVATIVE)/spares
FLOW_PICTURE   := runs/$(TOP)_$(DERIVATIVE)_placed.png
FLOW_ROUTED_PICTURE := runs/$(TOP)_$(DERIVATIVE)_routed.png
FLOW_SIGNOFF_DIR := build/signoff/$(TOP)_$(DERIVATIVE)
VIEW_REVISION  := $(DERIVATIVE)
FLOW_FLOORPLAN_CHECK    := scripts/check_floorplan_$(DERIVATIVE).py
FLOW_FLOORPLAN_CASES    := tests/cases/floorplan-$(DERIVATIVE)
FLOW_FLOORPLAN_SETTINGS := flow/settings.tcl $(FLOW_SETTINGS)
# Laid out from the RTL with the SYSREF modes fix alone, with the reset order
# fix then made in metal on the finished layout. The fix's constraints serve
# its timing report alone, so they are not among its stamp's inputs.
FLOW_FIX       := eco/reset/fix_layout.tcl
FLOW_FIX_FILES := $(FLOW_FIX) eco/reset/rewire.tcl eco/reset/mend.tcl
FLOW_FIX_SDC    = $(RESET_SDC)
VIEW_SDC_FILES  = $(RESET_SDC_FILES)
else ifeq ($(GRADE),)
BUILD_DESIGN   := design.json
DESIGN         ?= $(BUILD_DESIGN)
SIGNOFF_CONFIG := signoff/$(TOP).toml
FUNC_SDC       := constraints/func.sdc
FUNC_SDC_FILES := $(FUNC_SDC)
FLOW_SETTINGS  :=
else
BUILD_DESIGN   := design_$(GRADE).json
DESIGN         ?= $(BUILD_DESIGN)
SIGNOFF_CONFIG := signoff/$(TOP)_$(GRADE).toml
FUNC_SDC       := constraints/$(GRADE)/func.sdc
FUNC_SDC_FILES := $(FUNC_SDC) constraints/func.sdc
FLOW_SETTINGS  := flow/$(GRADE).tcl
FLOW_PICTURE   := runs/$(TOP)_$(GRADE)_placed.png
FLOW_ROUTED_PICTURE := runs/$(TOP)_$(GRADE)_routed.png
FLOW_SIGNOFF_DIR := build/signoff/$(TOP)_$(GRADE)
VIEW_REVISION  := $(GRADE)
# Laid out from the frozen RTL, with the reset order fix then made in metal on
# the finished layout, as in the derivative
FLOW_FIX       := eco/reset/fix_layout.tcl
FLOW_FIX_FILES := $(FLOW_FIX) eco/reset/rewire.tcl eco/reset/mend.tcl
FLOW_FIX_SDC    = constraints/$(GRADE)/fixed.sdc
VIEW_SDC_FILES  = $(FLOW_FIX_SDC) $(RESET_SDC_FILES)
endif

SIGNOFF  := signoff

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR     := $(BUILD)/equiv
FLOW_DIR      := $(BUILD)/flow
CHECK_DIR     := $(BUILD)/checks

# The layout's inputs are set here rather than left to the flow's defaults,
# because those yield to the environment, and the sign-off of every build
# calls make again for a grade with the base's values exported.
FLOW_NETLIST   := $(SYNTH_NETLIST)
FLOW_SDC       := $(FUNC_SDC)
FLOW_SDC_FILES := $(FUNC_SDC_FILES)

.DEFAULT_GOAL := synth

# ==============================================================================
# Kit views
# ==============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# LVT first, then RVT, then SLVT. $(call kit_libs,CORNER)
kit_libs = $(foreach vt,LVT RVT SLVT, \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SLOW_LIBS := $(strip $(call kit_libs,SS))
FAST_LIBS := $(strip $(call kit_libs,FF))

TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SRAM_VIEW := $(LIB_DIR)/fakeregfile_64x64.lib
SRAM_LEF  := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_DIR  := build/synth
SRAM_LIB  := $(SRAM_DIR)/fakeregfile_64x64.lib

# ==============================================================================
# Design files
# ==============================================================================

design_field  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(1) $(2) 2>/dev/null)
design_list   = $(call design_field,$(DESIGN),$(1))
RTL_FILES    := $(call design_list,files)
RTL_INCLUDES := $(call design_list,inc)

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk
ifeq ($(GRADE)$(DERIVATIVE),)
-include eco/eco.mk
endif
-include eco/reset/reset.mk
ifeq ($(GRADE),)
-include eco/sysref/sysref.mk
endif

# A derivative is synthesized from the copy with the SYSREF modes fix alone
# and judged against the copy with every fix. A speed grade is synthesized
# from the frozen RTL and judged against the copy with the reset order fix,
# whose netlist for sign-off is synthesized into a folder of its own.
ifneq ($(GRADE),)
$(RTL_FILES): | $(RESET_SRC)/applied
ifeq ($(abspath $(SYNTH_DIR)),$(abspath $(BUILD)/synth))
SYNTH_RTL_FILES := $(patsubst $(RESET_SRC)/%,%,$(RTL_FILES))
$(SYNTH_DIR)/inputs.sha $(SYNTH_NETLIST): RTL_FILES := $(SYNTH_RTL_FILES)
endif
endif

ifneq ($(DERIVATIVE),)
$(RTL_FILES): | $(SYSREF_SRC)/applied
SYNTH_RTL_FILES := $(patsubst $(SYSREF_SRC)/%,$(SYSREF_MODES_SRC)/%,$(RTL_FILES))
$(SYNTH_RTL_FILES): | $(SYSREF_MODES_SRC)/applied
$(SYNTH_DIR)/inputs.sha $(SYNTH_NETLIST): RTL_FILES := $(SYNTH_RTL_FILES)
$(SYNTH_DIR)/inputs.sha: | $(SYSREF_MODES_SRC)/applied
endif

# ==============================================================================
# Content stamps
# ==============================================================================

# A stage reruns when the content of its inputs or its command changes. The
# checkout is laid anew each session, so file dates say nothing. The stamp is
# rewritten only when its hash changes, and stages depend on the stamp alone.
# $(call stamp,FILES,TEXT)
define stamp
	$(file >$@.new,$(2))
	@sha256sum $(1) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(shell mkdir -p $(SRAM_DIR) $(SYNTH_DIR) $(EQUIV_DIR))

.PHONY: FORCE
FORCE:

# ==============================================================================
# SRAM view without power
# ==============================================================================

# The kit's view charges 1.345 pJ on every clock edge. The copy has every power
# table and leakage figure at zero, and sign-off adds the specification's
# figure for each instance.
ZERO_POWER := scripts/zero_power.py

$(SRAM_DIR)/sram_lib.sha: FORCE
	$(call stamp,$(SRAM_VIEW) $(ZERO_POWER),)

$(SRAM_LIB): $(SRAM_DIR)/sram_lib.sha
	python3 $(ZERO_POWER) $(SRAM_VIEW) $@.tmp
	mv -f $@.tmp $@

# A copy with one power table left as the kit has it must fail the check.
sram-lib-cases: $(SRAM_LIB)
	@awk '/rise_power *\(/ { table = 1 } table && !done && /values *\(/ { done = sub(/"0, 0"/, "\"0, 0.5\"") } { print }' \
	  $(SRAM_LIB) > $(SRAM_DIR)/sram_one_table.lib
	@if python3 $(ZERO_POWER) --check $(SRAM_DIR)/sram_one_table.lib; then \
	  echo "sram-lib-cases: a copy with a non-zero power table passed"; exit 1; \
	else echo "sram-lib-cases: the copy with a non-zero power table failed, as it must"; fi

.PHONY: sram-lib sram-lib-cases
sram-lib: $(SRAM_LIB)

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTH_INPUTS = $(DESIGN) $(RTL_FILES) $(FUNC_SDC_FILES) tools/synth.tcl $(SRAM_LIB)

# Another design is synthesized only into a folder of its own, so that the
# build's netlist and the stamps of the layout behind it stay as they are.
synth_folder_check = $(if $(and $(filter-out $(BUILD_DESIGN),$(DESIGN)), \
                       $(filter $(abspath $(BUILD)/synth),$(abspath $(SYNTH_DIR)))), \
                       $(error DESIGN=$(DESIGN) would be synthesized into $(SYNTH_DIR), \
                         the folder of $(BUILD_DESIGN); give it a SYNTH_DIR of its own))

$(SYNTH_DIR)/inputs.sha: $(SRAM_LIB) FORCE
	$(synth_folder_check)
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN) lists no RTL files"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS),$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC)) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC))
	@cat $(SYNTH_DIR)/summary.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ==============================================================================
# Equivalence
# ==============================================================================

# The latest netlist is the placed, scan-stitched one that the flow's fragment
# names as PLACED_NETLIST, else the synthesized one.
EQUIV_RTL = $(DESIGN) $(RTL_FILES) tools/equiv.sh

$(EQUIV_DIR)/synth.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(EQUIV_RTL) $(SYNTH_NETLIST),$(call prove,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST),0) $(EQUIV_VERSION))

$(EQUIV_DIR)/synth/proved: $(EQUIV_DIR)/synth.sha
	$(call prove,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST),0)
	touch $@

$(EQUIV_DIR)/placed.sha: $(PLACED_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call stamp,$(EQUIV_RTL) $(PLACED_NETLIST),$(call prove,$(EQUIV_DIR)/placed,$(PLACED_NETLIST),1) $(EQUIV_VERSION))

$(EQUIV_DIR)/placed/proved: $(EQUIV_DIR)/placed.sha
	$(call prove,$(EQUIV_DIR)/placed,$(PLACED_NETLIST),1)
	touch $@

.PHONY: equiv equiv-synth
equiv: $(EQUIV_DIR)/$(if $(PLACED_NETLIST),placed,synth)/proved
equiv-synth: $(EQUIV_DIR)/synth/proved

# ==============================================================================
# Sign-off
# ==============================================================================

# The placed DEF once the flow's fragment names it as PLACED_DEF, else the
# synthesized netlist
EARLY_INPUT = $(or $(PLACED_DEF),$(SYNTH_NETLIST))

.PHONY: bench early model-test

BENCH_CHECKS ?= lock,design,bench,mutants,coverage

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/bench$(if $(GRADE),-$(GRADE)) --only $(BENCH_CHECKS)

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

early: $(SRAM_LIB) $(SYNTH_NETLIST) $(EARLY_INPUT)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_INPUT)

# ==============================================================================
# Continuous integration
# ==============================================================================

# The layout stages (floorplan, spares, place and the floorplan check) come
# from flow/flow.mk. The bench of the base and that of the SYSREF modes fix
# run side by side on the machine's 15 cores, and so do the base's layout
# checks and the derivative's, so that CI stays within 20 minutes. The
# derivative takes the files that the base's make writes as they stand (-o).
CI_SYSREF_BENCH_THREADS ?= 7

.PHONY: ci ci-base ci-derivatives ci-derivative
ci:
	$(MAKE) model-test sysref-model-test sram-lib-cases mutant-proofs reset-order reset-order-cases
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) reset-order reset-order-cases &&) true
	$(MAKE) -j 2 --output-sync=target bench sysref-bench SYSREF_BENCH_THREADS=$(CI_SYSREF_BENCH_THREADS)
	$(MAKE) -j 2 --output-sync=target ci-base ci-derivatives

ci-base:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-cases
	$(MAKE) check-spares check-spares-cases check-spares-used-cases
	$(MAKE) scan-shift xcheck vt-share
	$(MAKE) scan-shift-cases xcheck-cases vt-share-cases pin-order-cases delay-cells-cases lef-compare-cases
	$(MAKE) placement-digest-cases base-layout-digest base-layout-digest-cases released-hashes-cases
	$(foreach grade,$(GRADES),$(SIGNOFF) validate signoff/$(TOP)_$(grade).toml &&) true

ci-derivatives:
	$(foreach derivative,$(DERIVATIVES),$(MAKE) $(lane_as_is) DERIVATIVE=$(derivative) ci-derivative &&) true

# A derivative's configuration, its placement, its floorplan check and its
# early check on the placed design
ci-derivative:
	@test -n "$(DERIVATIVE)" || { echo "ci-derivative needs DERIVATIVE"; exit 1; }
	$(SIGNOFF) validate $(SIGNOFF_CONFIG)
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-cases
	$(MAKE) check-spares
	$(MAKE) early

# ==============================================================================
# Sign-off of the revisions and the speed grade
# ==============================================================================

# The project's own checks on a final layout, with the parasitics that
# sign-off extracted from it. The chains are those that the clock tree stage
# stitched again by clock leaf, which the late change keeps.
# $(call final_checks,LAYOUT_DIR,SIGNOFF_DIR)
final_checks = CHECK_NETLIST=$(1)/final.v XCHECK_NETLIST=$(1)/final.v CHECK_CHAINS=$(FLOW_DIR)/scan_chains_final.txt \
               CLOCK_TREE_DEF=$(1)/final.def VT_SHARE_DESIGN=$(1)/final.def SPARES_DEF=$(1)/final.def \
               CLOCK_TREE_SPEF=$(2)/parasitics/SS.spef

# Every level from the netlist to GDS, the base, the late change, both with
# the SYSREF modes fix, and the speed grade, each followed by the sign-off
# command and the project's own checks, and then the views of each, which
# hold each run's reports.
# SIGNOFF_FLAGS passes options to every run (--release for the release bars).
SIGNOFF_FLAGS ?=

# Delay cells of each revision's final netlist: at most half of release 1.0's
# 2,444 between registers (register D, scan SI, other logic), and no more than
# its 2,981 on SRAM inputs. The speed grade's are counted without a limit.
DELAY_CELLS_MAX_REGISTERS := $(if $(GRADE),,1222)
DELAY_CELLS_MAX_SRAM      := $(if $(GRADE),,2981)

# A failed run stops nothing that follows it, so that every report and view
# is there to read, and the target fails at the end.
SIGNOFF_FAILED := build/signoff/failed.txt

# The independent builds are signed off in two lanes side by side, planned
# from each part's time and peak memory at its thread count in release 1.5
# and the derivative's trial run (runs/portrait_2.rst). The first lane, at
# THREADS, takes the base, the late change, their views and the portrait
# derivative; the second, at SIDE_THREADS, the two fixed revisions and the
# speed grade. Two whole sign-off runs side by side peaked at 42 GB at eight
# and four threads, and a third lane would take the machine's memory. The
# late change's layout, both fixes, the patched sources and the layouts of
# the grade and the derivative are made at THREADS before the lanes part, so
# that no two makes judge the same stamp at once and every layout repeats the
# one closed, and the files that both lanes read are taken as they stand
# (-o). The grade's make in the second lane keeps its synthesis and layout
# thread counts at THREADS, so that it finds its stamps as they are. Each lane's output goes to a log of its own, printed when
# both end. The fixed views and every abstract comparison come last, as they
# read the released views.
SIDE_THREADS ?= 4
SIGNOFF_LANE_DIR  := build/signoff/lanes
SIGNOFF_LANE_LOGS := $(addprefix $(SIGNOFF_LANE_DIR)/,released.log fixed.log)
lane_as_is         = $(addprefix -o ,$(SRAM_LIB) $(SRAM_DIR)/sram_lib.sha $(SYSREF_DIR)/sources.sha $(SYSREF_SRC)/applied \
                       $(SYSREF_MODES_SRC)/applied)

.PHONY: signoff signoff-released signoff-fixed signoff-grade signoff-derivative equiv-final

ifneq ($(DERIVATIVE),)
signoff: signoff-derivative
else ifeq ($(GRADE),)
signoff: layout
	@mkdir -p $(dir $(SIGNOFF_FAILED)) $(SIGNOFF_LANE_DIR) && rm -f $(SIGNOFF_FAILED) $(SYSREF_FAILED) $(SIGNOFF_LANE_LOGS)
	$(MAKE) eco sysref-synth $(sysref_layouts) reset-sources
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) layout &&) true
	$(foreach derivative,$(DERIVATIVES),$(MAKE) DERIVATIVE=$(derivative) layout &&) true
	@echo "signoff: lanes side by side, logs in $(SIGNOFF_LANE_LOGS)"
	@$(MAKE) signoff-released > $(SIGNOFF_LANE_DIR)/released.log 2>&1 & released=$$!; \
	  $(MAKE) signoff-fixed > $(SIGNOFF_LANE_DIR)/fixed.log 2>&1 || echo fixed-lane >> $(SIGNOFF_FAILED); \
	  wait $$released || echo released-lane >> $(SIGNOFF_FAILED); \
	  cat $(SIGNOFF_LANE_LOGS)
	$(MAKE) sysref-views || echo sysref-views >> $(SIGNOFF_FAILED)
	$(MAKE) sysref-lef-compare || echo sysref-lef-compare >> $(SIGNOFF_FAILED)
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) lef-compare lef-compare-cases || echo $(grade)-lef-compare >> $(SIGNOFF_FAILED);)
	$(MAKE) released-hashes || echo released-hashes >> $(SIGNOFF_FAILED)
	@if [ -s $(SYSREF_FAILED) ]; then cat $(SYSREF_FAILED) >> $(SIGNOFF_FAILED); fi
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "sign-off failed: $$(cat $(SIGNOFF_FAILED))"; exit 1; fi

# The first lane: the base, the late change, their views and the derivative
signoff-released:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || echo base >> $(SIGNOFF_FAILED)
	$(MAKE) checks $(call final_checks,build/flow,build/signoff/$(TOP)-base)
	$(MAKE) layout-inputs
	$(MAKE) eco eco-equiv eco-check eco-check-cases
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) -D revision=eco $(SIGNOFF_FLAGS) || echo eco >> $(SIGNOFF_FAILED)
	$(MAKE) checks $(call final_checks,build/eco,build/signoff/$(TOP)-eco)
	$(MAKE) views views-cases
	$(MAKE) delay-cells
	$(foreach derivative,$(DERIVATIVES),$(MAKE) $(lane_as_is) DERIVATIVE=$(derivative) signoff-derivative \
	  || echo $(derivative) >> $(SIGNOFF_FAILED);)

# The second lane: both fixed revisions and the speed grade
signoff-fixed:
	$(MAKE) $(lane_as_is) reset-order || echo reset-order >> $(SIGNOFF_FAILED)
	$(MAKE) sysref-signoff-runs SYSREF_SIGNOFF_THREADS=$(SIDE_THREADS) || echo fixed >> $(SIGNOFF_FAILED)
	$(foreach grade,$(GRADES),$(MAKE) $(lane_as_is) GRADE=$(grade) THREADS=$(SIDE_THREADS) \
	  SYNTH_THREADS=$(THREADS) FLOW_THREADS=$(THREADS) signoff-grade || echo $(grade) >> $(SIGNOFF_FAILED);)

# The builds that carry the reset order fix, in two lanes: both fixed
# revisions with their views at THREADS, and the derivative and the speed
# grade at SIDE_THREADS with their synthesis and layout thread counts kept at
# THREADS. The base and the late change are laid out again and held to their
# release's hashes, and the grade's layout before its fix as well. Their views
# are not built, so the fixed abstracts are not compared with theirs here.
SIGNOFF_FIX_LOGS := $(addprefix $(SIGNOFF_LANE_DIR)/,fixes.log derivatives.log)

.PHONY: signoff-fixed-builds
signoff-fixed-builds: layout
	@mkdir -p $(dir $(SIGNOFF_FAILED)) $(SIGNOFF_LANE_DIR) && rm -f $(SIGNOFF_FAILED) $(SYSREF_FAILED) $(SIGNOFF_FIX_LOGS)
	$(MAKE) eco sysref-synth $(sysref_layouts) reset-sources
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) layout &&) true
	$(foreach derivative,$(DERIVATIVES),$(MAKE) DERIVATIVE=$(derivative) layout &&) true
	$(MAKE) released-hashes || echo released-hashes >> $(SIGNOFF_FAILED)
	@echo "signoff: lanes side by side, logs in $(SIGNOFF_FIX_LOGS)"
	@{ $(MAKE) $(lane_as_is) reset-order || echo reset-order >> $(SIGNOFF_FAILED); \
	   $(MAKE) sysref-signoff-runs || echo fixed >> $(SIGNOFF_FAILED); \
	   $(MAKE) sysref-views || echo sysref-views >> $(SIGNOFF_FAILED); } > $(SIGNOFF_LANE_DIR)/fixes.log 2>&1 & fixes=$$!; \
	  { $(foreach derivative,$(DERIVATIVES),$(MAKE) $(lane_as_is) DERIVATIVE=$(derivative) THREADS=$(SIDE_THREADS) \
	      SYNTH_THREADS=$(THREADS) FLOW_THREADS=$(THREADS) signoff-derivative || echo $(derivative) >> $(SIGNOFF_FAILED);) \
	    $(foreach grade,$(GRADES),$(MAKE) $(lane_as_is) GRADE=$(grade) THREADS=$(SIDE_THREADS) \
	      SYNTH_THREADS=$(THREADS) FLOW_THREADS=$(THREADS) signoff-grade || echo $(grade) >> $(SIGNOFF_FAILED);) } \
	    > $(SIGNOFF_LANE_DIR)/derivatives.log 2>&1; \
	  wait $$fixes; \
	  cat $(SIGNOFF_FIX_LOGS)
	@if [ -s $(SYSREF_FAILED) ]; then cat $(SYSREF_FAILED) >> $(SIGNOFF_FAILED); fi
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "sign-off failed: $$(cat $(SIGNOFF_FAILED))"; exit 1; fi
else
signoff: signoff-grade
	$(MAKE) lef-compare lef-compare-cases
endif

# A speed grade's RTL with the reset order fix, synthesized with the grade's
# settings as the reference of its sign-off
GRADE_FIXED_SYNTH_DIR = $(BUILD)/synth_fixed

.PHONY: grade-fixed-synth
grade-fixed-synth:
	@test -n "$(GRADE)" || { echo "grade-fixed-synth needs GRADE"; exit 1; }
	$(MAKE) synth SYNTH_DIR=$(GRADE_FIXED_SYNTH_DIR) FUNC_SDC=$(FLOW_FIX_SDC) FUNC_SDC_FILES='$(VIEW_SDC_FILES)'

# A speed grade from its netlist to GDS, the reset order check on its fixed
# RTL, its early check on the placed design, its whole sign-off run, the proof
# of its final netlist against the fixed RTL, the project's checks with the
# fixed testbench and its views, whose abstract must equal the base's. The
# base views must be there.
GRADE_FAILED := $(BUILD)/signoff_failed.txt

signoff-grade: layout
	@test -n "$(GRADE)" || { echo "signoff-grade needs GRADE"; exit 1; }
	@rm -f $(GRADE_FAILED)
	$(MAKE) grade-fixed-synth
	$(MAKE) reset-order || echo reset-order >> $(GRADE_FAILED)
	$(MAKE) early
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || echo $(GRADE) >> $(GRADE_FAILED)
	$(MAKE) equiv-final
	$(MAKE) checks $(call final_checks,$(FLOW_DIR),$(FLOW_SIGNOFF_DIR)) CHECK_TB=$(RESET_SRC)/tb \
	  SPARES_USED=$(FLOW_DIR)/used_spares.txt
	$(MAKE) layout-inputs layout-inputs-cases
	$(MAKE) views
	$(MAKE) delay-cells DELAY_CELLS_NETLISTS=$(FLOW_DIR)/final.v
	@if [ -s $(GRADE_FAILED) ]; then echo "sign-off failed: $(GRADE)"; exit 1; fi

# A derivative from its netlist to GDS, its early check on the placed design,
# its whole sign-off run, the proof of its final netlist against the patched
# RTL, its floorplan check, the project's checks with the patched testbench,
# and its views. Its delay cells are counted with the base's limits.
DERIVATIVE_FAILED := $(BUILD)/signoff_failed.txt

signoff-derivative: layout
	@test -n "$(DERIVATIVE)" || { echo "signoff-derivative needs DERIVATIVE"; exit 1; }
	@rm -f $(DERIVATIVE_FAILED)
	$(MAKE) check-floorplan check-floorplan-cases
	$(MAKE) early
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || echo $(DERIVATIVE) >> $(DERIVATIVE_FAILED)
	$(MAKE) equiv-final
	$(MAKE) checks $(call final_checks,$(FLOW_DIR),$(FLOW_SIGNOFF_DIR)) CHECK_TB=$(SYSREF_SRC)/tb \
	  $(if $(FLOW_FIX),SPARES_USED=$(FLOW_DIR)/used_spares.txt)
	$(MAKE) layout-inputs
	$(MAKE) views
	$(MAKE) delay-cells DELAY_CELLS_NETLISTS=$(FLOW_DIR)/final.v DELAY_CELLS_DIR=$(CHECK_DIR)/delay_cells
	@if [ -s $(DERIVATIVE_FAILED) ]; then echo "sign-off failed: $(DERIVATIVE)"; exit 1; fi

# The routed netlist against the RTL, with scan_en held at 0 and the scan
# outputs taken off both designs
$(EQUIV_DIR)/final.sha: $(FLOW_DIR)/final.v FORCE
	$(call stamp,$(EQUIV_RTL) $(FLOW_DIR)/final.v,$(call prove,$(EQUIV_DIR)/final,$(FLOW_DIR)/final.v,1) $(EQUIV_VERSION))

$(EQUIV_DIR)/final/proved: $(EQUIV_DIR)/final.sha
	$(call prove,$(EQUIV_DIR)/final,$(FLOW_DIR)/final.v,1)
	touch $@

equiv-final: $(EQUIV_DIR)/final/proved

# ==============================================================================
# SYSREF modes fix
# ==============================================================================

# The fix rewires spare cells of the routed base and late change in metal
# (eco/sysref/sysref.mk). Its patched RTL is synthesized with the base's
# settings into a folder of its own, as the reference of its sign-off.
ifeq ($(GRADE),)
SYSREF_DIR           ?= build/sysref
SYSREF_SYNTH_DIR     := $(SYSREF_DIR)/synth
SYSREF_REVISIONS     := base eco
SYSREF_BENCH_THREADS ?= $(THREADS)
SYSREF_FAILED        := $(SYSREF_DIR)/signoff_failed.txt

.PHONY: sysref-synth sysref-bench sysref-checks sysref-views sysref-lef-compare sysref-signoff
.PHONY: $(addprefix views-,$(addsuffix _sysref,$(SYSREF_REVISIONS)))

sysref-synth: sysref-sources
	$(MAKE) synth DESIGN=$(SYSREF_DESIGN) SYNTH_DIR=$(SYSREF_SYNTH_DIR) FUNC_SDC=$(RESET_SDC) \
	  FUNC_SDC_FILES='$(RESET_SDC_FILES)'

sysref-bench: sysref-sources
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D revision=base_sysref -j $(SYSREF_BENCH_THREADS) \
	  --only design,bench,mutants,coverage --out build/signoff/bench-sysref

# ==============================================================================
# Checks of a fixed layout
# ==============================================================================

# The project's checks on a fixed revision's layout (REV=base or eco), with
# the parasitics of its sign-off run and the fix's list of used spares. The
# four-state check simulates the patched RTL and testbench. The layout-input
# check does not apply: a fixed layout has no netlist or stage stamps of its
# own, its start is held to the released layout by the placement digest, and
# sign-off's frozen check holds its cells to that start.
sysref_signoff_dir = build/signoff/$(TOP)-$(1)_sysref
sysref_checks      = $(call final_checks,$(SYSREF_DIR)/$(1),$(call sysref_signoff_dir,$(1))) \
                     SPARES_USED=$(SYSREF_DIR)/$(1)/used_spares.txt CLOCK_TREE_OPEN=$(SYSREF_DIR)/$(1)/used_spares.txt \
                     XCHECK_RTL='$(call design_field,$(SYSREF_DESIGN),files)' CHECK_TB=$(SYSREF_SRC)/tb

# The fixed layout is read as it stands and never made here, because its
# rules reach back to the released layouts' stamps, which another THREADS
# would rewrite. A missing file fails the check that reads it.
sysref-checks: sysref-sources
	@test -n "$(filter $(REV),$(SYSREF_REVISIONS))" || { echo "sysref-checks: REV=$(REV) is neither base nor eco"; exit 1; }
	$(MAKE) $(addprefix -o $(SYSREF_DIR)/$(REV)/,final.def final.v) checks $(call sysref_checks,$(REV))

# ==============================================================================
# Views of the fixed revisions
# ==============================================================================

# Each fixed revision's views come from its layout and its whole sign-off
# run, as the unfixed revision's do, and its abstract must equal the
# unfixed revision's, which must be there.
sysref_view_sdc_base = $(RESET_SDC_FILES) $(SHIFT_SDC)
sysref_view_sdc_eco  = $(RESET_ECO_SDC) constraints/fixed/reset_order.sdc $(ECO_SDC) $(FUNC_SDC) $(SHIFT_SDC)
sysref_view_inputs   = $(addprefix $(SYSREF_DIR)/$(1)/,fix_final.odb final.def final.gds final.v) \
                       $(FLOW_DIR)/scan_chains_final.txt $(sysref_view_sdc_$(1)) signoff/$(1)_sysref.toml
sysref_view_stamps   = $(foreach revision,$(SYSREF_REVISIONS),$(SYSREF_DIR)/views-$(revision).sha)
sysref_view_indexes  = $(foreach revision,$(SYSREF_REVISIONS),$(VIEW_DIR)/$(revision)_sysref/README.txt)

$(sysref_view_stamps): $(SYSREF_DIR)/views-%.sha: FORCE
	$(call view_inputs,$(call sysref_signoff_dir,$*),$(call sysref_view_inputs,$*))

$(sysref_view_indexes): $(VIEW_DIR)/%_sysref/README.txt: $(SYSREF_DIR)/views-%.sha
	$(call hand_off,$*_sysref,$(SYSREF_DIR)/$*,$(SYSREF_DIR)/$*/fix_final.odb,$(call sysref_signoff_dir,$*),$(sysref_view_sdc_$*))

$(addprefix views-,$(addsuffix _sysref,$(SYSREF_REVISIONS))): views-%_sysref: $(VIEW_DIR)/%_sysref/README.txt

sysref-views: $(addprefix views-,$(addsuffix _sysref,$(SYSREF_REVISIONS)))

sysref-lef-compare:
	@mkdir -p $(LEF_DIR)
	@failed=0; \
	for revision in $(SYSREF_REVISIONS); do \
	  $(call lef_compare,$(VIEW_DIR)/$$revision/$(TOP).lef,$(VIEW_DIR)/$${revision}_sysref/$(TOP).lef) \
	    --report $(LEF_DIR)/$${revision}_sysref.txt || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "sysref-lef-compare: FAIL in $$failed of the abstracts"; exit 1; }

# ==============================================================================
# Sign-off of the fixed revisions
# ==============================================================================

# The fixed layouts come from the fix's own rules. Each is signed off and
# checked in turn, the delay cells of both are counted with the base's limits,
# and then the views of both are built. A failed sign-off run is recorded and
# stops nothing that follows it.
sysref_layouts = $(foreach revision,$(SYSREF_REVISIONS),$(addprefix $(SYSREF_DIR)/$(revision)/,final.def final.gds fix_timing.ok))

sysref-signoff: sysref-synth $(sysref_layouts)
	@rm -f $(SYSREF_FAILED)
	$(MAKE) reset-order || echo reset-order >> $(SYSREF_FAILED)
	$(MAKE) sysref-signoff-runs
	$(MAKE) sysref-views
	$(MAKE) sysref-lef-compare
	@if [ -s $(SYSREF_FAILED) ]; then echo "sign-off failed: $$(cat $(SYSREF_FAILED))"; exit 1; fi

# The runs and checks of both fixed revisions, on layouts made before. Each
# check writes to a folder of its own, and the shared files that the first
# lane of make signoff may judge at the same time are taken as they stand
# (-o), so that the two lanes can run side by side.
SYSREF_SIGNOFF_THREADS ?= $(THREADS)
sysref_as_is    = $(addprefix -o ,$(SRAM_LIB) $(SRAM_DIR)/sram_lib.sha)

.PHONY: sysref-signoff-runs
sysref-signoff-runs:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SYSREF_SIGNOFF_THREADS) -D revision=base_sysref $(SIGNOFF_FLAGS) || echo base_sysref >> $(SYSREF_FAILED)
	$(MAKE) $(sysref_as_is) sysref-checks REV=base CHECK_DIR=$(CHECK_DIR)/base_sysref
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SYSREF_SIGNOFF_THREADS) -D revision=eco_sysref $(SIGNOFF_FLAGS) || echo eco_sysref >> $(SYSREF_FAILED)
	$(MAKE) $(sysref_as_is) sysref-checks REV=eco CHECK_DIR=$(CHECK_DIR)/eco_sysref
	$(MAKE) delay-cells DELAY_CELLS_NETLISTS='$(addprefix $(SYSREF_DIR)/,base/final.v eco/final.v)' \
	  DELAY_CELLS_DIR=$(CHECK_DIR)/delay_cells_sysref
endif
