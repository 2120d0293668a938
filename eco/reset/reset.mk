# ==============================================================================
# reset.mk
# Reset order fix: the packet engine leaves and enters reset behind the host
# side, so that no configuration port moves a word while it is in reset
# ==============================================================================

# The fix changes the RTL and the testbench as patches, applied after the
# SYSREF modes fix's to the same copies (eco/sysref/sysref.mk), so every
# build from the patched sources carries both fixes: the fixed base and late
# change, and the portrait derivative, each in metal on its finished layout.
# mend.patch follows rtl.patch: the packet engine's reset synchronizer has no
# clear, so that the engine's reset and all that the engine drives change on
# clk edges alone. The testbench's tests apply to both copies; the line that
# names them in the bench's dispatch differs between the copies.
RESET_RTL_PATCHES := eco/reset/rtl.patch eco/reset/mend.patch
RESET_PATCHES     := $(RESET_RTL_PATCHES) eco/reset/tb.patch eco/reset/tb_sysref.patch

# ==============================================================================
# Speed grade's sources
# ==============================================================================

# The 56 GS/s grade has the frozen RTL and takes the reset order fix alone, in
# metal on its finished layout. Its copy of the RTL and testbench carries the
# fix's patches alone, and is the reference of its sign-off.
RESET_DIR           := build/reset
RESET_SRC           := $(RESET_DIR)/src
RESET_GRADE_PATCHES := $(RESET_RTL_PATCHES) eco/reset/tb.patch eco/reset/tb_frozen.patch
RESET_COPIED        := rtl tb

$(shell mkdir -p $(RESET_DIR))

$(RESET_DIR)/sources.sha: FORCE
	$(call stamp,$(RESET_GRADE_PATCHES) $(shell find $(RESET_COPIED) -type f | sort),sources)

$(RESET_SRC)/applied: $(RESET_DIR)/sources.sha
	@rm -rf $(RESET_SRC) && mkdir -p $(RESET_SRC)
	@cp -r $(RESET_COPIED) $(RESET_SRC)/
	@for patch in $(RESET_GRADE_PATCHES); do \
	  patch -d $(RESET_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

.PHONY: reset-sources
reset-sources: $(RESET_SRC)/applied

# The fixed layouts' constraints add the crossing of the host side's reset
# into the packet engine's synchronizer.
RESET_SDC       := constraints/fixed/func.sdc
RESET_ECO_SDC   := constraints/fixed/eco_func.sdc
RESET_SDC_FILES := $(RESET_SDC) constraints/fixed/reset_order.sdc constraints/func.sdc

# ==============================================================================
# Reset order check
# ==============================================================================

# The sign-off bench sees the ports alone. This check runs the patched
# testbench's reset_order test inside a wrapper that looks into the design and
# holds every transfer on the configuration ports against the reset of the
# logic behind the port. It passes only when the wrapper passes and the
# testbench's own run ends in BENCH PASS.
RESET_ORDER_DIR   := $(CHECK_DIR)/reset_order
RESET_ORDER_TOP   := eco/reset/reset_order_top.sv
RESET_ORDER_CASES := $(wildcard tests/cases/reset-order/*.patch)

reset_order_rtl   = $(notdir $(call design_field,$(SYSREF_DESIGN),files))
reset_order_bench = $(notdir $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(SYSREF_DESIGN)))

# $(call reset_order,WORK_DIR,PATCH)
# The patched sources are simulated from a copy, with a bad case's patch
# applied there.
reset_order = rm -rf $(1)/src && mkdir -p $(1)/src \
              && cp -r $(SYSREF_SRC)/rtl $(SYSREF_SRC)/tb $(1)/src/ \
              $(if $(2),&& patch -s -p1 -d $(1)/src < $(2)) \
              && $(to_rvt) -i $(1)/src/rtl/*.sv \
              && $(call file_list,$(1)/files.f,+test=reset_order $(CELL_MODELS) $(SRAM_MODEL) \
                   $(addprefix $(1)/src/rtl/,$(reset_order_rtl)) $(addprefix $(1)/src/tb/,$(reset_order_bench)) \
                   $(RESET_ORDER_TOP)) \
              && $(call simulate,$(1)/files.f,reset_order_top,$(CHECK_SEED))

# $(call reset_order_verdict,WORK_DIR), after the run has set status
reset_order_verdict = grep -qE '^reset-order: (PASS|FAIL),' $(1)/log \
                        || echo "reset-order: FAIL, the wrapper printed no verdict" >> $(1)/log; \
                      { grep -q '^BENCH PASS' $(1)/log && ! grep -q '^BENCH FAIL' $(1)/log; } \
                        || echo "reset-order: FAIL, the testbench's run did not end in BENCH PASS" >> $(1)/log; \
                      $(call verdict,reset-order,$(1))

.PHONY: reset-order reset-order-cases

reset-order: sysref-sources
	@rm -rf $(RESET_ORDER_DIR) && mkdir -p $(RESET_ORDER_DIR)
	@( $(call reset_order,$(RESET_ORDER_DIR)) ) > $(RESET_ORDER_DIR)/log 2>&1; status=$$?; \
	  $(call reset_order_verdict,$(RESET_ORDER_DIR))

# Each case is a patch on the copy of the patched sources, for example the
# reset order before the fix.
reset-order-cases: sysref-sources
	$(call run_cases,reset-order,$(RESET_ORDER_CASES), \
	  mkdir -p $$work/run && ( $(call reset_order,$$work/run,$$case) ) > $$work/run/log 2>&1; status=$$?; \
	  $(call reset_order_verdict,$$work/run))
