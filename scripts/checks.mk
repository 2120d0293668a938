# ==============================================================================
# checks.mk
# Project checks beyond the sign-off command
# ==============================================================================

CHECK_DIR      ?= build/checks
CHECK_THREADS  ?= $(or $(THREADS),2)
CHECK_SEED     ?= 1
CHECK_PYTHON   ?= $(or $(PYTHON),python3)
CHECK_OPENROAD ?= $(or $(OPENROAD),openroad)

CHECK_NETLIST  ?= $(or $(PLACED_NETLIST),build/flow/3_place.v)
CHECK_CHAINS   ?= $(or $(FLOW_DIR),build/flow)/scan_chains.txt
CHECK_PLATFORM ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
CHECK_SRAM     ?= fakeregfile_64x64
CHECK_SRAM_LIB ?= $(or $(SRAM_LIB),build/synth/fakeregfile_64x64.lib)
CHECK_SDC      ?= $(or $(FUNC_SDC),constraints/func.sdc)
CHECK_TB       ?= tb
RTL_FILES      ?= $(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(shell mkdir -p $(CHECK_DIR))

.PHONY: checks checks-cases scan-shift scan-shift-cases xcheck xcheck-cases
.PHONY: clock-tree clock-tree-cases vt-share vt-share-cases pin-order-cases check-spares check-spares-cases
.PHONY: check-spares-used-cases placement-digest-cases sysref-start-check base-layout-digest base-layout-digest-cases

checks: scan-shift xcheck clock-tree vt-share check-spares
checks-cases: scan-shift-cases xcheck-cases clock-tree-cases vt-share-cases pin-order-cases check-spares-cases \
              check-spares-used-cases placement-digest-cases base-layout-digest-cases

# ==============================================================================
# Verdicts
# ==============================================================================

# $(call verdict,CHECK,WORK_DIR): the run in WORK_DIR/log exited cleanly and
# passed. Its verdict lines are added to WORK_DIR/result.txt.
verdict = grep -E '^$(1): ' $(2)/log >> $(2)/result.txt; cat $(2)/result.txt; \
          if [ $$status -ne 0 ] || ! grep -q '^$(1): PASS' $(2)/log || grep -q '^$(1): .*FAIL' $(2)/log; then \
            grep -qE '^$(1): (PASS|FAIL)' $(2)/log || tail -n 20 $(2)/log; \
            echo "$(1): FAIL, see $(2)/log"; exit 1; \
          fi

# $(call run_cases,CHECK,CASE_FILES,COMMAND)
# COMMAND runs one bad case, named by $$case, in $$work. The check must fail
# with the text that the case names after 'expect:'.
define run_cases
	@mkdir -p $(CHECK_DIR)/cases/$(1)
	@caught=0; missed=0; \
	for case in $(2); do \
	  name=$$(basename $${case%.*}); \
	  work=$(CHECK_DIR)/cases/$(1)/$$name; \
	  expect=$$(sed -n 's/^.*expect: //p' $$case); \
	  rm -rf $$work; mkdir -p $$work; \
	  ( $(3) ) > $$work/log 2>&1; status=$$?; \
	  if [ -z "$$expect" ]; then \
	    echo "MISSED $$name: the case names no expected result"; missed=$$((missed + 1)); \
	  elif [ $$status -eq 0 ]; then \
	    echo "MISSED $$name: the check passed the bad input"; missed=$$((missed + 1)); \
	  elif ! grep -qE "$$expect" $$work/log; then \
	    echo "MISSED $$name: the check failed otherwise than with '$$expect'"; tail -n 5 $$work/log; \
	    missed=$$((missed + 1)); \
	  else \
	    echo "CAUGHT $$name: $$(grep -m1 -E "$$expect" $$work/log)"; caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "$(1) cases: $$caught caught, $$missed missed" | tee $(CHECK_DIR)/cases/$(1)/result.txt; \
	[ $$missed -eq 0 ] && [ $$caught -gt 0 ]
endef

# ==============================================================================
# Simulation inputs
# ==============================================================================

CELL_MODEL_DIR ?= $(CHECK_PLATFORM)/verilog/stdcell
CELL_MODELS    := $(addprefix $(CELL_MODEL_DIR)/, \
                    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SRAM_MODEL     ?= macros/fakeregfile_64x64.sv

# The kit's cell models come in RVT only. Each LVT and SLVT cell is
# simulated as its RVT twin, which has the same function.
to_rvt = sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t_)(L|SL)\b/\1R/g'

# $(call file_list,FILE,ENTRIES)
file_list = printf '%s\n' $(SIM_GATE_FLAGS) $(SIM_THREAD_FLAGS) $(2) > $(1)

# ==============================================================================
# Scan shift
# ==============================================================================

SCAN_DIR := $(CHECK_DIR)/scan_shift

# $(call scan_shift,NETLIST,WORK_DIR)
scan_shift = $(to_rvt) $(1) > $(2)/netlist.v \
             && $(CHECK_PYTHON) scripts/scan_shift.py table $(1) $(CHECK_CHAINS) $(2)/scan_chains.svh \
             && $(call file_list,$(2)/files.f,+incdir+$(2) $(CELL_MODELS) $(SRAM_MODEL) $(2)/netlist.v $(CHECK_TB)/scan/scan_shift_tb.sv) \
             && $(call simulate,$(2)/files.f,scan_shift_tb,$(CHECK_SEED))

scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@( $(call scan_shift,$(CHECK_NETLIST),$(SCAN_DIR)) ) > $(SCAN_DIR)/log 2>&1; status=$$?; \
	  grep -E '^ *([0-9]+ +(clk|cfg_clk)|chain +clock) ' $(SCAN_DIR)/log > $(SCAN_DIR)/result.txt; \
	  $(call verdict,scan-shift,$(SCAN_DIR))

scan-shift-cases: $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(call run_cases,scan-shift,$(wildcard tests/cases/scan-shift/*.txt), \
	  $(CHECK_PYTHON) scripts/scan_shift.py plant $$case $(CHECK_NETLIST) $(CHECK_CHAINS) $$work/planted.v \
	  && $(call scan_shift,$$work/planted.v,$$work))

# ==============================================================================
# Unknowns after reset
# ==============================================================================

XCHECK_DIR     := $(CHECK_DIR)/xcheck
XCHECK_NETLIST ?= $(CHECK_NETLIST)
XCHECK_RTL     ?= $(RTL_FILES)

# $(call xcheck_rtl,WORK_DIR,PATCH)
# The RTL is simulated from a copy, with the bad cases' patches applied there.
xcheck_rtl = mkdir -p $(1)/rtl \
             && cp $(XCHECK_RTL) $(1)/rtl/ \
             $(if $(2),&& patch -s -p1 -d $(1) < $(2)) \
             && $(to_rvt) -i $(addprefix $(1)/rtl/,$(notdir $(XCHECK_RTL))) \
             && $(call file_list,$(1)/files.f,+name=rtl $(CELL_MODELS) $(SRAM_MODEL) \
                  $(addprefix $(1)/rtl/,$(notdir $(XCHECK_RTL))) $(CHECK_TB)/xcheck/xcheck_tb.sv) \
             && $(call simulate,$(1)/files.f,xcheck_tb,$(CHECK_SEED))

# $(call xcheck_netlist,WORK_DIR)
# Shift mode unloads the state left by reset for the longest chain before
# scan_out is judged.
xcheck_netlist = mkdir -p $(1) \
                 && flush=$$(awk '$$1 == "chain" && $$4 > longest {longest = $$4} END {print longest + 0}' $(CHECK_CHAINS)) \
                 && $(to_rvt) $(XCHECK_NETLIST) > $(1)/netlist.v \
                 && $(call file_list,$(1)/files.f,+name=netlist +flush=$$flush $(CELL_MODELS) $(SRAM_MODEL) \
                      $(1)/netlist.v $(CHECK_TB)/xcheck/xcheck_tb.sv) \
                 && $(call simulate,$(1)/files.f,xcheck_tb,$(CHECK_SEED))

xcheck: $(XCHECK_RTL) $(XCHECK_NETLIST) $(CHECK_CHAINS)
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)/rtl $(XCHECK_DIR)/netlist
	@( $(call xcheck_rtl,$(XCHECK_DIR)/rtl) ) > $(XCHECK_DIR)/rtl/log 2>&1; status=$$?; \
	  $(call verdict,xcheck,$(XCHECK_DIR)/rtl)
	@( $(call xcheck_netlist,$(XCHECK_DIR)/netlist) ) > $(XCHECK_DIR)/netlist/log 2>&1; status=$$?; \
	  $(call verdict,xcheck,$(XCHECK_DIR)/netlist)
	@cat $(XCHECK_DIR)/rtl/result.txt $(XCHECK_DIR)/netlist/result.txt > $(XCHECK_DIR)/result.txt

xcheck-cases: $(XCHECK_RTL)
	$(call run_cases,xcheck,$(wildcard tests/cases/xcheck/*.patch),$(call xcheck_rtl,$$work,$$case))

# ==============================================================================
# Clock tree
# ==============================================================================

CLOCK_DIR              := $(CHECK_DIR)/clock_tree
CLOCK_TREE_DEF         ?= $(or $(FLOW_DIR),build/flow)/4_cts.def
CLOCK_TREE_SPEF        ?=
CLOCK_TREE_WIRE_LAYER  ?= M5
CLOCK_INSERTION_MAX_PS ?= 350
CLOCK_SKEW_MAX_PS      ?= 80
CLOCK_SPARE_ENABLES    ?= spare_*_icg*/ENA
CLOCK_SPARE_FLOPS      ?= spare_*
CLOCK_TREE_OPEN        ?=

clock_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
               AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
               SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

clock_lefs = $(or $(strip $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)), \
               $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(CHECK_PLATFORM)/lef/fakeregfile_64x64.lef)

clock_env = CLOCK_DEF=$(CLOCK_TREE_DEF) CLOCK_SPEF=$(CLOCK_TREE_SPEF) CLOCK_SDC=$(CHECK_SDC) \
            CLOCK_LEFS='$(strip $(clock_lefs))' CLOCK_LIBS_SS='$(call clock_libs,SS)' \
            CLOCK_LIBS_FF='$(call clock_libs,FF)' CLOCK_LIBS_TT='$(call clock_libs,TT)' \
            CLOCK_SRAM_LIB=$(CHECK_SRAM_LIB) CLOCK_SRAM_MASTER=$(CHECK_SRAM) \
            CLOCK_PLATFORM=$(CHECK_PLATFORM) CLOCK_WIRE_LAYER=$(CLOCK_TREE_WIRE_LAYER) \
            CLOCK_INSERTION_MAX_PS=$(CLOCK_INSERTION_MAX_PS) CLOCK_SKEW_MAX_PS=$(CLOCK_SKEW_MAX_PS) \
            CLOCK_SPARE_ENABLES='$(CLOCK_SPARE_ENABLES)' CLOCK_SPARE_FLOPS='$(CLOCK_SPARE_FLOPS)' CLOCK_OPEN=$(CLOCK_TREE_OPEN) \
            CLOCK_THREADS=$(CHECK_THREADS) OPENROAD=$(CHECK_OPENROAD)

# Without a SPEF, clock wires are estimated as on the layer that the layout
# estimates its tree on. CLOCK_TREE_OPEN names a fix's list of used spares,
# whose opened gates clock their flops in the check's timer.
clock-tree: $(CHECK_SRAM_LIB)
	@env $(clock_env) scripts/clock_tree.sh $(CLOCK_DIR)

# A case file holds NAME=VALUE lines that override the inputs above. A case
# with a 'plant:' line runs on a copy of the layout changed by that sed file.
clock-tree-cases: $(CHECK_SRAM_LIB)
	$(call run_cases,clock-tree,$(wildcard tests/cases/clock-tree/*.env), \
	  plant=$$(sed -n 's/^\# plant: //p' $$case); \
	  if [ -n "$$plant" ]; then sed -f $$plant $(CLOCK_TREE_DEF) > $$work/planted.def || exit 1; fi; \
	  env $(clock_env) $$(grep -E '^[A-Z_]+=' $$case) $${plant:+CLOCK_DEF=$$work/planted.def} \
	    scripts/clock_tree.sh $$work; status=$$?; rm -f $$work/planted.def; exit $$status)

# ==============================================================================
# SLVT share
# ==============================================================================

VT_SHARE_DIR         := $(CHECK_DIR)/vt_share
VT_SHARE_DESIGN      ?= $(or $(PLACED_DEF),build/flow/3_place.def)
VT_SHARE_MAX_PERCENT ?= 35

vt_share = $(CHECK_PYTHON) scripts/vt_share.py $(1) --max-percent $(VT_SHARE_MAX_PERCENT) --macro $(CHECK_SRAM)

vt-share: $(VT_SHARE_DESIGN)
	@mkdir -p $(VT_SHARE_DIR)
	@$(call vt_share,$(VT_SHARE_DESIGN)) --report $(VT_SHARE_DIR)/result.txt

vt-share-cases:
	$(call run_cases,vt-share,$(wildcard tests/cases/vt-share/*.v),$(call vt_share,$$case))

# ==============================================================================
# Spare cells
# ==============================================================================

# The chain file must belong to the DEF: scan_chains.txt to the placement,
# scan_chains_final.txt to the layout after the clock tree.
SPARES_DIR      := $(CHECK_DIR)/spares
SPARES_DEF      ?= $(or $(PLACED_DEF),build/flow/3_place.def)
SPARES_CHAINS   ?= $(CHECK_CHAINS)
SPARES_SETTINGS ?= flow/settings.tcl $(FLOW_SETTINGS)
SPARES_LEFS     ?= $(or $(strip $(FLOW_LEFS)),$(strip $(clock_lefs)))
SPARES_USED     ?=

spares = $(CHECK_PYTHON) scripts/check_spares.py $(1) --chains $(SPARES_CHAINS) \
           --settings $(SPARES_SETTINGS) --lef $(SPARES_LEFS)
spares_used = $(if $(SPARES_USED),--used $(SPARES_USED))

# The layout is read as it stands and is not made here. A missing DEF fails.
# SPARES_USED names a fix's list of the spares that it uses.
check-spares:
	@mkdir -p $(SPARES_DIR)
	@$(call spares,$(SPARES_DEF)) $(spares_used) --report $(SPARES_DIR)/result.txt

# Each case is a sed script that plants one fault in a copy of the layout,
# which must pass unchanged. A case that changes nothing is missed.
check-spares-cases:
	@mkdir -p $(SPARES_DIR)
	@$(call spares,$(SPARES_DEF)) $(spares_used) > $(SPARES_DIR)/unchanged.log 2>&1 \
	  || { tail -n 20 $(SPARES_DIR)/unchanged.log; echo "spares cases: the unchanged layout failed"; exit 1; }
	$(call run_cases,spares,$(wildcard tests/cases/spares/*.sed), \
	  sed -f $$case $(SPARES_DEF) > $$work/changed.def \
	  && if cmp -s $(SPARES_DEF) $$work/changed.def; then echo "the case changes nothing in the layout"; false; \
	     else $(call spares,$$work/changed.def) $(spares_used); fi; \
	  status=$$?; rm -f $$work/changed.def; exit $$status)

# A fix is planted in a copy of the layout, which must pass with the fix's
# list and fail without it. Each list case is a wrong list of that fix, and
# each sed case a fault planted on top of it, checked with the right list.
SPARES_FIX      := tests/cases/spares-used/fix/fix.sed
SPARES_FIX_USED := tests/cases/spares-used/fix/used_spares.txt
SPARES_FIX_DEF  := $(SPARES_DIR)/fixed.def

check-spares-used-cases:
	@mkdir -p $(SPARES_DIR)
	@sed -f $(SPARES_FIX) $(SPARES_DEF) > $(SPARES_FIX_DEF)
	@$(call spares,$(SPARES_FIX_DEF)) --used $(SPARES_FIX_USED) > $(SPARES_DIR)/fixed.log 2>&1 \
	  || { tail -n 20 $(SPARES_DIR)/fixed.log; echo "spares-used cases: the planted fix failed with its list"; exit 1; }
	@if $(call spares,$(SPARES_FIX_DEF)) > $(SPARES_DIR)/fixed_unlisted.log 2>&1; then \
	  echo "spares-used cases: the planted fix passed without its list"; exit 1; fi
	$(call run_cases,spares-used-list,$(wildcard tests/cases/spares-used/*.txt), \
	  $(call spares,$(SPARES_FIX_DEF)) --used $$case)
	$(call run_cases,spares-used-layout,$(wildcard tests/cases/spares-used/*.sed), \
	  sed -f $$case $(SPARES_FIX_DEF) > $$work/changed.def \
	  && if cmp -s $(SPARES_FIX_DEF) $$work/changed.def; then echo "the case changes nothing in the layout"; false; \
	     else $(call spares,$$work/changed.def) --used $(SPARES_FIX_USED); fi; \
	  status=$$?; rm -f $$work/changed.def; exit $$status)
	@rm -f $(SPARES_FIX_DEF)

# ==============================================================================
# Placement digests
# ==============================================================================

# A fix in metal starts from a released layout, whose every component, with
# its master, status, place and orientation, must match the digest kept for
# it. The layouts are read as they stand and never made here.
PLACEMENT_DIR       := $(CHECK_DIR)/placement
PLACEMENT_LAYOUTS   := base=build/flow/final.def eco=build/eco/final.def
PLACEMENT_DIGESTS   := eco/sysref
PLACEMENT_CASE_BASE := tests/cases/placement-digest/block.def

placement_digest = $(CHECK_PYTHON) scripts/placement_digest.py $(1)
placement_layout = $(patsubst $(1)=%,%,$(filter $(1)=%,$(PLACEMENT_LAYOUTS)))

# REV is base or eco.
sysref-start-check:
	@test -n "$(call placement_layout,$(REV))" || { echo "sysref-start-check: REV=$(REV) is neither base nor eco"; exit 1; }
	@$(call placement_digest,$(call placement_layout,$(REV))) --check $(PLACEMENT_DIGESTS)/placement_$(REV).txt

# Each case is a sed script that plants one change in a copy of a small
# layout, which must then fail against the unchanged one's digest.
placement-digest-cases:
	@mkdir -p $(PLACEMENT_DIR)
	@$(call placement_digest,$(PLACEMENT_CASE_BASE)) --output $(PLACEMENT_DIR)/block.txt > /dev/null \
	  && $(call placement_digest,$(PLACEMENT_CASE_BASE)) --check $(PLACEMENT_DIR)/block.txt > /dev/null \
	  || { echo "placement-digest cases: the unchanged layout failed"; exit 1; }
	$(call run_cases,placement-digest,$(wildcard tests/cases/placement-digest/*.sed), \
	  sed -f $$case $(PLACEMENT_CASE_BASE) > $$work/changed.def \
	  && if cmp -s $(PLACEMENT_CASE_BASE) $$work/changed.def; then echo "the case changes nothing in the layout"; false; \
	     else $(call placement_digest,$$work/changed.def) --check $(PLACEMENT_DIR)/block.txt; fi)

# ==============================================================================
# Base layout digest
# ==============================================================================

# The base revision's floorplan and placement must stay as released while the
# shared layout scripts change for other builds. Its floorplan and placed DEFs
# are held to the digest written from release 1.5's build. In the base build
# the placed DEF is PLACED_DEF, so make brings it up to date first. In any
# other build it is read as it stands.
BASE_LAYOUT_DIGEST    := flow/released/base_layout.txt
BASE_LAYOUT_FLOORPLAN := build/flow/1_floorplan.def
BASE_LAYOUT_PLACED    := build/flow/3_place.def
LAYOUT_DIGEST_DIR     := $(CHECK_DIR)/layout_digest
LAYOUT_DIGEST_CASES   := tests/cases/layout-digest
LAYOUT_DIGEST_PAIR    := $(LAYOUT_DIGEST_CASES)/floorplan.def $(LAYOUT_DIGEST_CASES)/place.def

# $(call layout_digest,FLOORPLAN_DEF PLACED_DEF)
layout_digest = $(CHECK_PYTHON) scripts/layout_digest.py $(1)

base-layout-digest: $(BASE_LAYOUT_PLACED)
	@$(call layout_digest,$(BASE_LAYOUT_FLOORPLAN) $(BASE_LAYOUT_PLACED)) --check $(BASE_LAYOUT_DIGEST)

# Each case is a sed script that plants one change in copies of a small
# floorplan and placement, which must then fail against the digest of the
# unchanged pair. The cases in digest/ plant a fault in that digest instead.
base-layout-digest-cases:
	@mkdir -p $(LAYOUT_DIGEST_DIR)
	@$(call layout_digest,$(LAYOUT_DIGEST_PAIR)) --output $(LAYOUT_DIGEST_DIR)/block.txt > /dev/null \
	  && $(call layout_digest,$(LAYOUT_DIGEST_PAIR)) --check $(LAYOUT_DIGEST_DIR)/block.txt > /dev/null \
	  || { echo "layout-digest cases: the unchanged layout failed"; exit 1; }
	$(call run_cases,layout-digest,$(wildcard $(LAYOUT_DIGEST_CASES)/*.sed), \
	  sed -f $$case $(LAYOUT_DIGEST_CASES)/floorplan.def > $$work/floorplan.def \
	  && sed -f $$case $(LAYOUT_DIGEST_CASES)/place.def > $$work/place.def \
	  && if cmp -s $(LAYOUT_DIGEST_CASES)/floorplan.def $$work/floorplan.def \
	       && cmp -s $(LAYOUT_DIGEST_CASES)/place.def $$work/place.def; then \
	       echo "the case changes nothing in the layout"; false; \
	     else $(call layout_digest,$$work/floorplan.def $$work/place.def) --check $(LAYOUT_DIGEST_DIR)/block.txt; fi)
	$(call run_cases,layout-digest-file,$(wildcard $(LAYOUT_DIGEST_CASES)/digest/*.sed), \
	  sed -f $$case $(LAYOUT_DIGEST_DIR)/block.txt > $$work/digest.txt \
	  && if cmp -s $(LAYOUT_DIGEST_DIR)/block.txt $$work/digest.txt; then echo "the case changes nothing in the digest"; false; \
	     else $(call layout_digest,$(LAYOUT_DIGEST_PAIR)) --check $$work/digest.txt; fi)

# ==============================================================================
# Released builds
# ==============================================================================

# The synthesized netlists, final DEF, netlists and GDS of the released
# builds, which later releases rebuild, must keep their hashes: the base, the
# late change and the grade before its fix those of 1.5, the derivative's
# netlist that of 1.6, and the builds with the mended reset order fix those
# of 1.7.
RELEASED_HASHES     := flow/released/release_1.5.sha256 flow/released/release_1.6.sha256 \
                       flow/released/release_1.7.sha256
RELEASED_HASHES_DIR := $(CHECK_DIR)/released_hashes

# $(call released_hashes,LIST)
released_hashes = entries=$$(cat $(1) | grep -c '^[0-9a-f]'); \
                  if [ "$$entries" -eq 0 ]; then echo "released-hashes: no file to compare in $(1)"; false; \
                  else cat $(1) | grep '^[0-9a-f]' | sha256sum --check --strict - \
                    && echo "released-hashes: PASS $$entries files as released"; fi

.PHONY: released-hashes released-hashes-cases

released-hashes:
	@mkdir -p $(RELEASED_HASHES_DIR)
	@( $(call released_hashes,$(RELEASED_HASHES)) ) > $(RELEASED_HASHES_DIR)/log 2>&1; status=$$?; \
	  grep -E 'FAILED|released-hashes:' $(RELEASED_HASHES_DIR)/log; \
	  [ $$status -eq 0 ] || { echo "released-hashes: FAIL, see $(RELEASED_HASHES_DIR)/log"; exit 1; }

# Each case is a sed script that changes a copy of a list of one small file.
released-hashes-cases:
	@( $(call released_hashes,tests/cases/released-hashes/list.sha256) ) > /dev/null \
	  || { echo "released-hashes cases: the unchanged list failed"; exit 1; }
	$(call run_cases,released-hashes,$(wildcard tests/cases/released-hashes/*.sed), \
	  sed -f $$case tests/cases/released-hashes/list.sha256 > $$work/list.sha256 \
	  && $(call released_hashes,$$work/list.sha256))

# ==============================================================================
# Pin order
# ==============================================================================

# The table itself is written for each revision's views.
pin-order-cases:
	$(call run_cases,pin-order,$(wildcard tests/cases/pin-order/*.def), \
	  $(CHECK_PYTHON) scripts/pin_order.py $$case $$work/pin_order.txt)

# ==============================================================================
# Delay cells
# ==============================================================================

DELAY_CELLS_DIR              := $(CHECK_DIR)/delay_cells
DELAY_CELLS_NETLISTS         ?= build/flow/final.v build/eco/final.v
DELAY_CELLS_MAX_TOTAL        ?=
DELAY_CELLS_MAX_SRAM         ?=
DELAY_CELLS_MAX_REGISTERS    ?=
DELAY_CELLS_MAX_SRAM_DATA    ?=
DELAY_CELLS_MAX_SRAM_CONTROL ?=
DELAY_CELLS_MAX_REG          ?=
DELAY_CELLS_MAX_SCAN         ?=
DELAY_CELLS_MAX_OTHER        ?=

delay_cell_limits = $(if $(DELAY_CELLS_MAX_TOTAL),--max-total $(DELAY_CELLS_MAX_TOTAL)) \
                    $(if $(DELAY_CELLS_MAX_SRAM),--max-sram $(DELAY_CELLS_MAX_SRAM)) \
                    $(if $(DELAY_CELLS_MAX_REGISTERS),--max-registers $(DELAY_CELLS_MAX_REGISTERS)) \
                    $(if $(DELAY_CELLS_MAX_SRAM_DATA),--max-sram-data $(DELAY_CELLS_MAX_SRAM_DATA)) \
                    $(if $(DELAY_CELLS_MAX_SRAM_CONTROL),--max-sram-control $(DELAY_CELLS_MAX_SRAM_CONTROL)) \
                    $(if $(DELAY_CELLS_MAX_REG),--max-reg $(DELAY_CELLS_MAX_REG)) \
                    $(if $(DELAY_CELLS_MAX_SCAN),--max-scan $(DELAY_CELLS_MAX_SCAN)) \
                    $(if $(DELAY_CELLS_MAX_OTHER),--max-other $(DELAY_CELLS_MAX_OTHER))

delay_cells = $(CHECK_PYTHON) scripts/delay_cells.py $(1) --macro $(CHECK_SRAM)

DELAY_CELLS_GOOD := $(wildcard tests/cases/delay-cells/pass_*.v)
DELAY_CELLS_BAD  := $(filter-out $(DELAY_CELLS_GOOD),$(wildcard tests/cases/delay-cells/*.v))

.PHONY: delay-cells delay-cells-cases

# The netlists are read as they stand and are not made here, because a stale
# stamp would start a whole layout. A missing netlist fails the check.
delay-cells:
	@rm -rf $(DELAY_CELLS_DIR) && mkdir -p $(DELAY_CELLS_DIR)
	@failed=0; \
	for netlist in $(DELAY_CELLS_NETLISTS); do \
	  name=$$(basename $$(dirname $$netlist)); \
	  $(call delay_cells,$$netlist) $(strip $(delay_cell_limits)) --report $(DELAY_CELLS_DIR)/$$name.txt \
	    || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "delay-cells: FAIL in $$failed of the netlists"; exit 1; }

# Cases named pass_* must pass with every line that they name after
# 'expect:', the others must fail. A case gives its limits after 'args:'.
delay-cells-cases:
	@mkdir -p $(CHECK_DIR)/cases/delay-cells
	@missed=0; \
	for case in $(DELAY_CELLS_GOOD); do \
	  work=$(CHECK_DIR)/cases/delay-cells/$$(basename $${case%.*}); \
	  rm -rf $$work; mkdir -p $$work; \
	  sed -n 's/^.*expect: //p' $$case > $$work/expect; \
	  $(call delay_cells,$$case) $$(sed -n 's/^.*args: //p' $$case) > $$work/log 2>&1; status=$$?; \
	  lost=0; \
	  while read -r expect; do \
	    grep -qE "$$expect" $$work/log || { echo "MISSED $$case: no line '$$expect'"; lost=$$((lost + 1)); }; \
	  done < $$work/expect; \
	  if [ $$status -ne 0 ] || [ $$lost -gt 0 ] || [ ! -s $$work/expect ]; then \
	    echo "MISSED $$case: the check did not pass the good input as its case expects"; tail -n 3 $$work/log; \
	    missed=$$((missed + 1)); \
	  else \
	    echo "PASSED $$case: $$(tail -n 1 $$work/log)"; \
	  fi; \
	done; \
	[ $$missed -eq 0 ] && [ -n "$(DELAY_CELLS_GOOD)" ]
	$(call run_cases,delay-cells,$(DELAY_CELLS_BAD), \
	  $(call delay_cells,$$case) $$(sed -n 's/^.*args: //p' $$case))

# ==============================================================================
# Abstract against the base
# ==============================================================================

# A speed grade's LEF must equal the base's in outline and in every pin's
# name, direction, layers and rectangles, so that it places in the base's
# stead. Both views must be there; neither is built here.
LEF_DIR       := $(CHECK_DIR)/lef_compare
LEF_REFERENCE ?= build/views/base/andernach_tpl.lef
LEF_GRADE     ?= $(VIEW_DIR)/$(GRADE)/andernach_tpl.lef
LEF_CASE_BASE := tests/cases/lef-compare/block.lef

# $(call lef_compare,REFERENCE,OTHER)
lef_compare = $(CHECK_PYTHON) scripts/compare_lef.py --macro andernach_tpl $(1) $(2)

.PHONY: lef-compare lef-compare-cases

lef-compare:
	@mkdir -p $(LEF_DIR)
	@$(call lef_compare,$(LEF_REFERENCE),$(LEF_GRADE)) --report $(LEF_DIR)/result.txt

# Each case is a sed script that plants one fault in a copy of a small
# abstract, which must then fail against the unchanged one.
lef-compare-cases:
	@$(call lef_compare,$(LEF_CASE_BASE),$(LEF_CASE_BASE)) > /dev/null \
	  || { echo "lef-compare cases: the unchanged abstract failed"; exit 1; }
	$(call run_cases,lef-compare,$(wildcard tests/cases/lef-compare/*.sed), \
	  sed -f $$case $(LEF_CASE_BASE) > $$work/changed.lef && $(call lef_compare,$(LEF_CASE_BASE),$$work/changed.lef))

# ==============================================================================
# Layout inputs
# ==============================================================================

# The final layout must come from the build's own netlist and constraints,
# named here by the build's own variables and not by the flow's, because the
# flow's yield to the environment. The stage stamps must list exactly these
# files at their present hashes, and the layout's cells must be the netlist's.
# The layout and its stamps are read as they stand and never made here,
# because the rule of a stamp would rewrite it before the check read it.
# LAYOUT_INPUTS_ROOT points the check at a copy of the build and constraints
# folders.
LAYOUT_INPUTS_DIR  := $(CHECK_DIR)/layout_inputs
LAYOUT_INPUTS_ROOT ?= .

# In the base and grade56 layouts of release 1.3, repair left 99.1% and 99.2%
# of the netlist's instances, each of its cell's kind, and every other placed
# instance had a name that the layout gives. The grade's netlist against the
# base layout keeps 98.2% of its instances, 47.6% of them of their kind, and
# 1.4% of the placed instances come from neither. The first limit therefore
# only guards against a netlist of another synthesis, and the other two
# catch the mix-up.
LAYOUT_INPUTS_MIN_KEPT      ?= 98
LAYOUT_INPUTS_MIN_SAME_KIND ?= 99
LAYOUT_INPUTS_MAX_FOREIGN   ?= 0.1

# $(call layout_inputs,NETLIST,SDC_FILES,FLOW_DIR)
layout_inputs = $(CHECK_PYTHON) scripts/check_layout_inputs.py --root $(LAYOUT_INPUTS_ROOT) \
                  --netlist $(1) --constraints $(2) --flow $(3) \
                  --min-kept $(LAYOUT_INPUTS_MIN_KEPT) --min-same-kind $(LAYOUT_INPUTS_MIN_SAME_KIND) \
                  --max-foreign $(LAYOUT_INPUTS_MAX_FOREIGN)

.PHONY: layout-inputs layout-inputs-cases

layout-inputs:
	@rm -rf $(LAYOUT_INPUTS_DIR) && mkdir -p $(LAYOUT_INPUTS_DIR)
	@$(call layout_inputs,$(SYNTH_NETLIST),$(FUNC_SDC_FILES),$(FLOW_DIR)) > $(LAYOUT_INPUTS_DIR)/log 2>&1; status=$$?; \
	  $(call verdict,layout-inputs,$(LAYOUT_INPUTS_DIR))

# Each case is a sed script run on copies of one layout's stamps, which are
# then read beside a final.def. Its header names the netlist, the SDC files,
# the layout folders of the stamps and of final.def, and any stamp removed.
layout_case = $$(sed -n 's/^\# $(1): //p' $$case)

layout-inputs-cases:
	$(call run_cases,layout-inputs,$(wildcard tests/cases/layout-inputs/*.sed), \
	  mkdir -p $$work/flow && cp $(LAYOUT_INPUTS_ROOT)/$(call layout_case,stamps)/[0-9]_*.sha $$work/flow/ \
	  && for stamp in $(call layout_case,remove); do rm $$work/flow/$$stamp; done \
	  && sed -i -f $$case $$work/flow/*.sha \
	  && ln -s $(abspath $(LAYOUT_INPUTS_ROOT))/$(call layout_case,layout)/final.def $$work/flow/final.def \
	  && $(call layout_inputs,$(call layout_case,netlist),$(call layout_case,sdc),$(CURDIR)/$$work/flow))
