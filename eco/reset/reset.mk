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

# The sign-off bench sees the ports alone, so this check looks into the
# design. It simulates a copy of the patched sources three times. The order
# run takes the reset_order test in a wrapper that holds every transfer on the
# configuration ports against the reset of the logic behind the port. The
# write run takes the reset_write test in the same wrapper, which also holds
# every signal that the packet engine drives into the register file and the
# frame timer to the clk edges. The skewed run takes the reset_write test
# alone, on a copy in which the apply request and POSITION[24..47] see the
# engine reset 150 ps late, as a layout can deliver it. The check passes only
# when every run passes and ends in BENCH PASS.
RESET_ORDER_DIR   := $(CHECK_DIR)/reset_order
RESET_ORDER_TOP   := eco/reset/reset_order_top.sv
RESET_ORDER_SKEW  := tests/cases/reset-skew/late_engine_reset.patch
RESET_ORDER_CASES := $(wildcard tests/cases/reset-order/*.patch)

# The base checks the copy with both fixes at the base clock, and a speed
# grade its own copy at its own clock. Either can be named with
# RESET_ORDER_SRC and RESET_ORDER_PERIOD (ns).
ifeq ($(GRADE),)
RESET_ORDER_SRC    ?= build/sysref/src
RESET_ORDER_DESIGN ?= design_sysref.json
else
RESET_ORDER_SRC    ?= $(RESET_SRC)
RESET_ORDER_DESIGN ?= $(BUILD_DESIGN)
endif
ifeq ($(origin RESET_ORDER_PERIOD),undefined)
RESET_ORDER_PERIOD := $(shell python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0])' $(RESET_ORDER_DESIGN))
endif

reset_order_rtl   = $(notdir $(call design_field,design.json,files))
reset_order_bench = $(notdir $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json))

# $(call reset_order_run,RUN_DIR,TEST,TOP,PATCHES)
# One run on a fresh copy with the patches applied in turn. The wrapper
# judges the SYSREF mode's signals where the copy has them.
reset_order_run = rm -rf $(1) && mkdir -p $(1)/src \
                  && { ( cp -r $(RESET_ORDER_SRC)/rtl $(RESET_ORDER_SRC)/tb $(1)/src/ \
                  && for patch in $(4); do \
                       patch -s -p1 -d $(1)/src < $$patch \
                         || { echo "reset-order: FAIL, $$patch does not apply"; exit 1; }; \
                     done \
                  && $(to_rvt) -i $(1)/src/rtl/*.sv \
                  && modes=$$(grep -q sysref_mode_store $(1)/src/rtl/tpl_config.sv && echo +define+RESET_ORDER_SYSREF_MODES || true) \
                  && $(call file_list,$(1)/files.f,+test=$(2) +period_ns=$(RESET_ORDER_PERIOD) $$modes \
                       $(CELL_MODELS) $(SRAM_MODEL) $(addprefix $(1)/src/rtl/,$(reset_order_rtl)) \
                       $(addprefix $(1)/src/tb/,$(reset_order_bench)) $(if $(filter reset_order_top,$(3)),$(RESET_ORDER_TOP))) \
                  && $(call simulate,$(1)/files.f,$(3),$(CHECK_SEED)) ) > $(1)/log 2>&1; echo $$? > $(1)/status; }

# $(call reset_order_judge,RUN_DIR,NAME,WRAPPED)
# One verdict line for the run. A wrapped run passes on the wrapper's PASS
# line, the bare run on the write test's count, and both need BENCH PASS and
# a clean exit. A bench failure is quoted from its ERROR line.
reset_order_judge = log=$(1)/log; reason=; passed=; \
  error=$$(sed -n 's/^ERROR at //p' $$log | head -n 1); \
  if grep -q '^reset-order: FAIL, .* does not apply' $$log; then \
    reason=$$(sed -n 's/^reset-order: FAIL, //p' $$log | head -n 1); \
  elif [ -n "$(3)" ]; then \
    reason=$$(sed -n 's/^reset-order: FAIL, //p' $$log | head -n 1); \
    passed=$$(sed -n 's/^reset-order: PASS, //p' $$log | head -n 1); \
    if [ -z "$$reason$$passed" ]; then reason="the wrapper printed no verdict"; fi; \
    if [ "$$reason" = "the testbench failed" ] && [ -n "$$error" ]; then reason="$$reason at $$error"; fi; \
  else \
    if [ -n "$$error" ]; then reason="the testbench failed at $$error"; fi; \
    passed=$$(sed -n 's/^RUN reset_write: \([0-9]* writes judged.*\)/\1/p' $$log | head -n 1); \
  fi; \
  if [ -z "$$reason" ]; then \
    if ! grep -q '^BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log; then \
      reason="the testbench's run did not end in BENCH PASS"; \
    elif [ -z "$$passed" ]; then \
      reason="the write test printed no count of the writes it judged"; \
    elif [ "$$(cat $(1)/status)" != 0 ]; then \
      reason="the simulator exited with status $$(cat $(1)/status)"; \
    fi; \
  fi; \
  if [ -n "$$reason" ]; then echo "reset-order: $(2) run FAIL, $$reason"; else echo "reset-order: $(2) run PASS, $$passed"; fi

# $(call reset_order_check,WORK_DIR,CASE_PATCH)
# The three runs, their lines and one verdict line in WORK_DIR/log. A bad
# case's patch goes onto every copy, ahead of the skew.
reset_order_check = mkdir -p $(1) && rm -f $(1)/log $(1)/result.txt \
  && $(call reset_order_run,$(1)/order,reset_order,reset_order_top,$(2)) \
  && $(call reset_order_run,$(1)/write,reset_write,reset_order_top,$(2)) \
  && $(call reset_order_run,$(1)/skewed,reset_write,tb_andernach_tpl,$(2) $(RESET_ORDER_SKEW)) \
  && { $(call reset_order_judge,$(1)/order,order,1); \
       $(call reset_order_judge,$(1)/write,write,1); \
       $(call reset_order_judge,$(1)/skewed,skewed,); } > $(1)/log; \
  failed=$$(grep -c '^reset-order: [a-z]* run FAIL' $(1)/log); \
  if [ "$$failed" -ne 0 ]; then \
    echo "reset-order: FAIL in $$failed of 3 runs, $$(sed -n 's/^reset-order: \([a-z]*\) run FAIL, /\1: /p' $(1)/log | paste -s -d '|' | sed 's/|/; /g')" >> $(1)/log; \
  else \
    order=$$(sed -nE 's/^reset-order: order run PASS, ([0-9]+) falls of rst_n alone, ([0-9]+) words .*/\1 falls of rst_n alone with \2 words taken after them and none in reset/p' $(1)/log); \
    changes=$$(( $$(sed -nE 's/^reset-order: (order|write) run PASS, .* ([0-9]+) changes into .*/\2/p' $(1)/log | paste -s -d +) )); \
    cut=$$(sed -nE 's/^RUN reset_write: ([0-9]+) writes judged, ([0-9]+) applied whole, ([0-9]+) not at all, ([0-9]+) with .*/\1 writes cut by cfg_rst_n alone (\2 applied whole, \3 not at all, \4 of them 4 or more cycles after their last word)/p' $(1)/write/log); \
    skewed=$$(sed -nE 's/^reset-order: skewed run PASS, ([0-9]+) writes judged, ([0-9]+) applied whole, ([0-9]+) not at all.*/\1 writes (\2 whole, \3 not at all)/p' $(1)/log); \
    if [ -z "$$order" ] || [ -z "$$cut" ] || [ -z "$$skewed" ] || [ "$$changes" -eq 0 ]; then \
      echo "reset-order: FAIL, the runs passed but their counts are missing from the logs" >> $(1)/log; \
    else \
      echo "reset-order: PASS, $(RESET_ORDER_SRC) at clk $(RESET_ORDER_PERIOD) ns: $$order, $$cut, $$changes engine output changes on clk edges alone, and on the skewed copy $$skewed" >> $(1)/log; \
    fi; \
  fi; \
  status=0; \
  $(call verdict,reset-order,$(1))

.PHONY: reset-order reset-order-cases

reset-order: $(RESET_ORDER_SRC)/applied
	@rm -rf $(RESET_ORDER_DIR)
	@$(call reset_order_check,$(RESET_ORDER_DIR))

# Each case is a patch on every copy, for example the reset order before the
# fix, and must fail the check with the text that it names.
reset-order-cases: $(RESET_ORDER_SRC)/applied
	$(call run_cases,reset-order,$(RESET_ORDER_CASES), \
	  $(call reset_order_check,$$work/run,$$case))
