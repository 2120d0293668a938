# ==============================================================================
# sysref.mk
# SYSREF modes fix, made on the routed layouts in metal
# ==============================================================================

# ==============================================================================
# Patched sources
# ==============================================================================

# The fix changes the RTL, the reference model and the testbench as patches
# applied to copies, so that rtl/ and tb/ stay as the release 1.4 layouts
# were built from them. The reset order fix's patches follow
# (eco/reset/reset.mk).
SYSREF_DIR     := build/sysref
SYSREF_SRC     := $(SYSREF_DIR)/src
SYSREF_DESIGN  := design_sysref.json
SYSREF_PATCHES := eco/sysref/rtl.patch eco/sysref/model.patch eco/sysref/tb.patch \
                  $(RESET_PATCHES)
SYSREF_COPIED  := rtl tb model

$(shell mkdir -p $(SYSREF_DIR))

$(SYSREF_DIR)/sources.sha: FORCE
	$(call stamp,$(SYSREF_PATCHES) $(shell find $(SYSREF_COPIED) -type f | sort),sources)

$(SYSREF_SRC)/applied: $(SYSREF_DIR)/sources.sha
	@rm -rf $(SYSREF_SRC) && mkdir -p $(SYSREF_SRC)
	@cp -r $(SYSREF_COPIED) $(SYSREF_SRC)/
	@for patch in $(SYSREF_PATCHES); do \
	  echo "sysref: applying $$patch"; \
	  patch -d $(SYSREF_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# A copy with the SYSREF modes fix alone, from which a layout that gets the
# later fixes in metal is synthesized
SYSREF_MODES_SRC     := $(SYSREF_DIR)/src_modes
SYSREF_MODES_PATCHES := eco/sysref/rtl.patch eco/sysref/model.patch eco/sysref/tb.patch

$(SYSREF_MODES_SRC)/applied: $(SYSREF_DIR)/sources.sha
	@rm -rf $(SYSREF_MODES_SRC) && mkdir -p $(SYSREF_MODES_SRC)
	@cp -r $(SYSREF_COPIED) $(SYSREF_MODES_SRC)/
	@for patch in $(SYSREF_MODES_PATCHES); do \
	  patch -d $(SYSREF_MODES_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

.PHONY: sysref-sources
sysref-sources: $(SYSREF_SRC)/applied $(SYSREF_MODES_SRC)/applied

# ==============================================================================
# Patch netlist
# ==============================================================================

# The patch logic in the spare kinds alone, so that each gate has a spare to
# stand on
SYSREF_PATCH_DIR   := $(SYSREF_DIR)/patch
SYSREF_PATCH       := $(SYSREF_PATCH_DIR)/patch_gates.v
SYSREF_SPARE_KINDS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
                      OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx4_ASAP7_75t_R

$(shell mkdir -p $(SYSREF_PATCH_DIR))

$(SYSREF_PATCH_DIR)/patch.sha: FORCE
	$(call stamp,eco/sysref/patch.v tools/patch_synth.tcl,$(SYSREF_SPARE_KINDS) $(SYNTH_VERSION))

$(SYSREF_PATCH): $(SYSREF_PATCH_DIR)/patch.sha
	$(call synthesize_patch,eco/sysref/patch.v,sysref_patch,$@,$(SYSREF_SPARE_KINDS))
	@grep -E 'FLOW-040' $@.log || true

.PHONY: sysref-patch
sysref-patch: $(SYSREF_PATCH)

# ==============================================================================
# Fixed layouts
# ==============================================================================

# Each revision's routed database, its constraints and the release 1.4
# placement digest that its start must match. The fix routes on a pinned
# thread count, since routing repeats exactly only at the same count.
SYSREF_THREADS   := 8
sysref_start_db   = $(if $(filter base,$(1)),$(FLOW_DIR)/7_finish.odb,$(ECO_DIR)/eco_final.odb)
sysref_start_def  = $(if $(filter base,$(1)),$(FLOW_DIR)/final.def,$(ECO_DIR)/final.def)
sysref_sdc        = $(if $(filter base,$(1)),$(RESET_SDC),$(RESET_ECO_SDC))
sysref_sdc_files  = $(call sysref_sdc,$(1)) $(RESET_SDC_FILES) $(if $(filter base,$(1)),,$(ECO_SDC))
sysref_scripts    = eco/sysref/fix.tcl eco/sysref/taps.tcl eco/reset/rewire.tcl eco/reset/mend.tcl flow/common.tcl flow/settings.tcl

# $(call sysref_fix,REVISION)
define sysref_fix
	$(if $(value place_and_route),,$(error no place_and_route command, which tools/tools.mk defines))
	@mkdir -p $(SYSREF_DIR)/$(1)/reports
	@echo "sysref: fix of $(1)"
	@env FLOW_DIR=$(SYSREF_DIR)/$(1) FLOW_THREADS=$(SYSREF_THREADS) FLOW_SDC=$(call sysref_sdc,$(1)) \
	  FIX_START_DB=$(call sysref_start_db,$(1)) FIX_PATCH=$(SYSREF_PATCH) \
	  $(call place_and_route,eco/sysref/fix.tcl,$(SYSREF_DIR)/$(1)/fix.log) > /dev/null 2> $(SYSREF_DIR)/$(1)/fix.stderr \
	  || { tail -n 30 $(SYSREF_DIR)/$(1)/fix.log; cat $(SYSREF_DIR)/$(1)/fix.stderr; exit 1; }
	@grep -E '^fix:' $(SYSREF_DIR)/$(1)/fix.log || true
endef

$(shell mkdir -p $(SYSREF_DIR)/base $(SYSREF_DIR)/eco)

# The start is checked against release 1.4 before anything is changed. The
# stamp hashes the patch netlist and the start, so both are made first.
$(SYSREF_DIR)/%/fix.sha: $(SYSREF_PATCH) FORCE
	$(call stamp,$(sysref_scripts) $(SYSREF_PATCH) $(call sysref_sdc_files,$*) $(call sysref_start_def,$*),$(SYSREF_THREADS))

$(SYSREF_DIR)/base/fix.sha: $(FLOW_DIR)/final.def
$(SYSREF_DIR)/eco/fix.sha: $(ECO_DIR)/final.def

$(SYSREF_DIR)/base/final.def: $(SYSREF_DIR)/base/fix.sha $(SYSREF_PATCH) $(FLOW_DIR)/final.def
	$(MAKE) sysref-start-check REV=base
	$(call sysref_fix,base)

$(SYSREF_DIR)/eco/final.def: $(SYSREF_DIR)/eco/fix.sha $(SYSREF_PATCH) $(ECO_DIR)/final.def
	$(MAKE) sysref-start-check REV=eco
	$(call sysref_fix,eco)

$(SYSREF_DIR)/%/final.v: $(SYSREF_DIR)/%/final.def
	@test -s $@

# The fix's own timing, with the opened gates' enables off their tie net in
# that session alone. It fails on a setup, hold, slew or capacitance miss.
$(SYSREF_DIR)/%/fix_timing.ok: $(SYSREF_DIR)/%/final.def eco/sysref/fix_timing.tcl
	@rm -f $@
	@echo "sysref: timing of $*"
	@env FLOW_DIR=$(SYSREF_DIR)/$* FLOW_THREADS=$(SYSREF_THREADS) FLOW_SDC=$(call sysref_sdc,$*) \
	  $(call place_and_route,eco/sysref/fix_timing.tcl,$(SYSREF_DIR)/$*/fix_timing.log) > /dev/null \
	  2> $(SYSREF_DIR)/$*/fix_timing.stderr \
	  || { tail -n 30 $(SYSREF_DIR)/$*/fix_timing.log; cat $(SYSREF_DIR)/$*/fix_timing.stderr; exit 1; }
	@grep -E '^fix_timing:' $(SYSREF_DIR)/$*/fix_timing.log
	@touch $@

# The SRAM has no layout, so its cell stays empty in the GDS.
$(SYSREF_DIR)/%/final.gds: $(SYSREF_DIR)/%/final.def flow/stream.py
	@echo "sysref: GDS of $*"
	@$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@.tmp -rd tech_file=$(FLOW_LAYER_TECH) \
	  -rd lef_files='$(FLOW_LEFS)' -rd cell_gds='$(FLOW_CELL_GDS)' -rd empty_cells='$(sram_master_pattern)' \
	  -r flow/stream.py > $(SYSREF_DIR)/$*/gds.log 2>&1 || { tail -n 20 $(SYSREF_DIR)/$*/gds.log; exit 1; }
	@grep -E '^gds:' $(SYSREF_DIR)/$*/gds.log || true
	@mv -f $@.tmp $@

.PHONY: sysref-base sysref-eco
sysref-base: $(SYSREF_DIR)/base/final.gds $(SYSREF_DIR)/base/final.v $(SYSREF_DIR)/base/fix_timing.ok
sysref-eco: $(SYSREF_DIR)/eco/final.gds $(SYSREF_DIR)/eco/final.v $(SYSREF_DIR)/eco/fix_timing.ok

# ==============================================================================
# Model
# ==============================================================================

.PHONY: sysref-model-test
sysref-model-test: sysref-sources
	SYSREF_MODEL_DIR=$(SYSREF_SRC)/model python3 -m pytest -q -p no:cacheprovider tests/test_model_sysref.py

# ==============================================================================
# Picture
# ==============================================================================

# The fixed base with the spares that the fix used and the wires of their
# nets, drawn from its DEF by the project's own script
SYSREF_PICTURE ?= runs/andernach_tpl_sysref.png

.PHONY: sysref-picture
sysref-picture: $(SYSREF_DIR)/base/final.def
	@mkdir -p $(dir $(SYSREF_PICTURE))
	$(PYTHON) scripts/fix_picture.py --def $< --used $(SYSREF_DIR)/base/used_spares.txt \
	  --lef $(FLOW_LEFS) --width 1200 -o $(SYSREF_PICTURE)
