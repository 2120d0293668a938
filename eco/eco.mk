# ==============================================================================
# eco.mk
# Late revision, made on the routed base layout
# ==============================================================================

# ==============================================================================
# Inputs
# ==============================================================================

ECO_DIR         ?= build/eco
# The signed-off change was routed on six threads, and routing repeats
# exactly only at the same count.
ECO_THREADS     := 6
ECO_SDC         ?= constraints/eco/func.sdc
ECO_BASE_DB     ?= $(FLOW_DIR)/7_finish.odb
ECO_BASE_DEF    ?= $(FLOW_DIR)/final.def
ECO_PICTURE     ?= runs/andernach_tpl_eco.png
ECO_SIGNOFF_DIR ?= build/signoff/$(TOP)-eco
ECO_CELL_BUDGET := 1500
ECO_PIN_LAYERS  := M5 M7

# The base layout is brought up to date first. ECO_KEEP_BASE=1 takes it as it
# stands, so that the change can be worked on while the base is being rebuilt.
eco_base = $(if $(filter 1,$(ECO_KEEP_BASE)),,$(ECO_BASE_DEF))

eco_scripts = eco/eco_common.tcl eco/settings.tcl flow/common.tcl flow/settings.tcl

$(shell mkdir -p $(ECO_DIR)/reports)

# $(call eco_stage,SCRIPT,STAGE)
define eco_stage
	$(if $(value place_and_route),,$(error no place_and_route command, which tools/tools.mk defines))
	@test -s $(ECO_BASE_DB) || { echo "no base database $(ECO_BASE_DB)"; exit 1; }
	@echo "eco: $(2)"
	@env FLOW_DIR=$(ECO_DIR) FLOW_THREADS=$(ECO_THREADS) FLOW_SDC=$(ECO_SDC) ECO_BASE_DB=$(ECO_BASE_DB) \
	  $(call place_and_route,eco/$(1).tcl,$(ECO_DIR)/$(2).log) > /dev/null 2> $(ECO_DIR)/$(2).stderr \
	  || { tail -n 30 $(ECO_DIR)/$(2).log; cat $(ECO_DIR)/$(2).stderr; exit 1; }
	@grep -E '^eco[a-z_]*:' $(ECO_DIR)/$(2).log || true
endef

# ==============================================================================
# Stages
# ==============================================================================

.PHONY: eco eco-equiv eco-check eco-check-cases eco-picture eco-signoff

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/final.v

$(ECO_DIR)/route_global.sha: FORCE
	$(call stamp,eco/route_global.tcl $(eco_scripts) $(call flow_hooks,eco_route_global) $(ECO_SDC) $(FUNC_SDC) $(ECO_BASE_DB),route_global)

$(ECO_DIR)/eco_route_global.odb: $(ECO_DIR)/route_global.sha $(eco_base)
	$(call eco_stage,route_global,eco_route_global)

$(ECO_DIR)/route_detail.sha: FORCE
	$(call stamp,eco/route_detail.tcl $(eco_scripts) $(ECO_SDC) $(FUNC_SDC),route_detail)

$(ECO_DIR)/final.def: $(ECO_DIR)/route_detail.sha $(ECO_DIR)/eco_route_global.odb
	$(call eco_stage,route_detail,eco_route_detail)

$(ECO_DIR)/final.v: $(ECO_DIR)/final.def
	@test -s $@

# The SRAM has no layout, so its cell stays empty in the GDS.
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/stream.py
	@echo "eco: GDS"
	@$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@.tmp -rd tech_file=$(FLOW_LAYER_TECH) \
	  -rd lef_files='$(FLOW_LEFS)' -rd cell_gds='$(FLOW_CELL_GDS)' -rd empty_cells='$(sram_master_pattern)' \
	  -r flow/stream.py > $(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; exit 1; }
	@grep -E '^gds:' $(ECO_DIR)/gds.log || true
	@mv -f $@.tmp $@

# ==============================================================================
# Equivalence
# ==============================================================================

# The routed netlist against the unchanged RTL, with scan_en held at 0 and the
# scan outputs taken off both designs
$(ECO_DIR)/equiv.sha: $(ECO_DIR)/final.v FORCE
	$(call stamp,$(EQUIV_RTL) $(ECO_DIR)/final.v,$(call prove,$(ECO_DIR)/equiv,$(ECO_DIR)/final.v,1) $(EQUIV_VERSION))

$(ECO_DIR)/equiv/proved: $(ECO_DIR)/equiv.sha
	$(call prove,$(ECO_DIR)/equiv,$(ECO_DIR)/final.v,1)
	touch $@

eco-equiv: $(ECO_DIR)/equiv/proved

# ==============================================================================
# Checks
# ==============================================================================

eco_check_args = --budget $(ECO_CELL_BUDGET) --layers $(ECO_PIN_LAYERS)

eco-check: $(ECO_DIR)/final.def
	$(PYTHON) eco/check_eco.py --base $(ECO_BASE_DEF) --eco $(ECO_DIR)/final.def $(eco_check_args)

eco-check-cases: $(ECO_DIR)/final.def
	PYTHON=$(PYTHON) eco/check_eco_cases.sh $(ECO_DIR)/cases $(ECO_BASE_DEF) $(ECO_DIR)/final.def $(eco_check_args)

# The viewer leaves out cells under about a pixel, so the picture is drawn large
# and then halved.
eco-picture: $(ECO_DIR)/final.def
	@mkdir -p $(dir $(ECO_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_FILE=$(ECO_DIR)/final_full.png PICTURE_WIDTH=800 \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/picture.tcl \
	  > $(ECO_DIR)/picture.log 2>&1 || { tail -n 20 $(ECO_DIR)/picture.log; exit 1; }
	$(PYTHON) scripts/shrink_picture.py $(ECO_DIR)/final_full.png $(ECO_PICTURE)

# ==============================================================================
# Sign-off
# ==============================================================================

eco-signoff: eco
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D revision=eco -j $(ECO_THREADS) --out $(ECO_SIGNOFF_DIR)

# ==============================================================================
# Hand-off views
# ==============================================================================

.PHONY: views-eco views-compare-eco

eco_view_sdc     = $(ECO_SDC) $(FUNC_SDC) $(SHIFT_SDC)
eco_view_layout  = $(addprefix $(ECO_DIR)/,eco_final.odb final.def final.gds final.v) $(FLOW_DIR)/scan_chains_final.txt

views: views-eco
views-eco: $(VIEW_DIR)/eco/README.txt

$(ECO_DIR)/views.sha: FORCE
	$(call view_inputs,$(ECO_SIGNOFF_DIR),$(eco_view_layout) $(eco_view_sdc) signoff/eco.toml)

$(VIEW_DIR)/eco/README.txt: $(ECO_DIR)/views.sha
	$(call hand_off,eco,$(ECO_DIR),$(ECO_DIR)/eco_final.odb,$(ECO_SIGNOFF_DIR),$(eco_view_sdc))

views-compare: views-compare-eco
views-compare-eco:
	$(call compare_views,$(VIEW_DIR)/eco,eco)
