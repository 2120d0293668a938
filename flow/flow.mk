# ==============================================================================
# flow.mk
# Layout stages from the synthesized netlist to the GDS
# ==============================================================================

# ==============================================================================
# Inputs
# ==============================================================================

FLOW_DIR        ?= build/flow
FLOW_THREADS    ?= $(or $(THREADS),8)
FLOW_NETLIST    ?= $(or $(SYNTH_NETLIST),build/synth/andernach_tpl.v)
FLOW_SDC        ?= $(or $(FUNC_SDC),constraints/func.sdc)
FLOW_SDC_FILES  ?= $(or $(FUNC_SDC_FILES),$(FLOW_SDC))
FLOW_SETTINGS   ?=
FLOW_SHAPE      ?=
FLOW_FLOORPLAN  ?= floorplan
FLOW_SPARES     ?= spares
FLOW_PLATFORM   ?= $(FLOW_HOME)/platforms/asap7
FLOW_SRAM_LIB   ?= $(or $(SRAM_LIB),$(FLOW_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib)
FLOW_HOOK_DIR   ?=
FLOW_PICTURE    ?= runs/andernach_tpl_placed.png
FLOW_ROUTED_PICTURE ?= runs/andernach_tpl_routed.png
FINAL_GDS       := $(FLOW_DIR)/final.gds
OPENROAD        ?= openroad
PYTHON          ?= python3

flow_lib_dir     = $(FLOW_PLATFORM)/lib/NLDM
flow_lef_dir     = $(FLOW_PLATFORM)/lef
flow_libs        = $(foreach vt,LVT RVT SLVT,$(addprefix $(flow_lib_dir)/asap7sc7p5t_, \
                     SEQ_$(vt)_$(1)_nldm_220123.lib INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                     AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
                     SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

FLOW_LEFS       ?= $(or $(strip $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)), \
                     $(flow_lef_dir)/asap7_tech_1x_201209.lef \
                     $(foreach vt,L R SL,$(flow_lef_dir)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                     $(flow_lef_dir)/fakeregfile_64x64.lef)
FLOW_LIBS_SS    ?= $(or $(SLOW_LIBS),$(call flow_libs,SS))
FLOW_LIBS_FF    ?= $(or $(FAST_LIBS),$(call flow_libs,FF))

export FLOW_MESSAGES FLOW_DIR FLOW_THREADS FLOW_NETLIST FLOW_SDC FLOW_SETTINGS FLOW_SHAPE FLOW_PLATFORM FLOW_SRAM_LIB FLOW_HOOK_DIR
export FLOW_LEFS FLOW_LIBS_SS FLOW_LIBS_FF

# The placed, scan-stitched design for equivalence and the early sign-off
PLACED_NETLIST  := $(FLOW_DIR)/3_place.v
PLACED_DEF      := $(FLOW_DIR)/3_place.def

$(shell mkdir -p $(FLOW_DIR)/reports)

flow_scripts     = flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS) $(FLOW_SHAPE) flow/scan.tcl $(FLOW_MESSAGES)
flow_hooks       = $(wildcard $(addsuffix /$(1)_*.tcl,$(FLOW_HOOK_DIR)))
flow_views       = $(FLOW_LEFS) $(FLOW_LIBS_SS) $(FLOW_LIBS_FF) $(FLOW_SRAM_LIB)

# $(call flow_stage,SCRIPT,STAGE)
# Each stage reads the database of the one before it and writes its own, with
# a DEF beside it, so that any stage reruns alone.
define flow_stage
	$(if $(value place_and_route),,$(error no place_and_route command, which tools/tools.mk defines))
	@mkdir -p $(FLOW_DIR)/reports
	@echo "layout: $(2)"
	@$(call place_and_route,flow/$(1).tcl,$(FLOW_DIR)/$(2).log) > /dev/null 2> $(FLOW_DIR)/$(2).stderr \
	  || { tail -n 30 $(FLOW_DIR)/$(2).log; cat $(FLOW_DIR)/$(2).stderr; exit 1; }
	@grep -E '^(floorplan|spares|scan|place|density|route|[0-9]_[a-z_]+):' $(FLOW_DIR)/$(2).log || true
endef

# ==============================================================================
# Stages
# ==============================================================================

.PHONY: floorplan spares global-place place route-estimate layout-picture check-floorplan check-floorplan-cases

floorplan: $(FLOW_DIR)/1_floorplan.odb
spares: $(FLOW_DIR)/1_spares.odb
global-place: $(FLOW_DIR)/2_place_global.odb
place: $(FLOW_DIR)/3_place.odb
route-estimate: $(FLOW_DIR)/4_route_estimate.ok

$(FLOW_DIR)/1_floorplan.sha: $(FLOW_NETLIST) $(FLOW_SRAM_LIB) FORCE
	$(call stamp,$(FLOW_NETLIST) $(FLOW_SDC_FILES) flow/$(FLOW_FLOORPLAN).tcl $(flow_scripts) $(flow_views),$(FLOW_THREADS))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sha
	$(call flow_stage,$(FLOW_FLOORPLAN),1_floorplan)

$(FLOW_DIR)/1_spares.sha: FORCE
	$(call stamp,flow/$(FLOW_SPARES).tcl $(flow_scripts),$(FLOW_THREADS))

$(FLOW_DIR)/1_spares.odb: $(FLOW_DIR)/1_spares.sha $(FLOW_DIR)/1_floorplan.odb
	$(call flow_stage,$(FLOW_SPARES),1_spares)

$(FLOW_DIR)/2_place_global.sha: FORCE
	$(call stamp,flow/place_global.tcl $(flow_scripts),$(FLOW_THREADS))

$(FLOW_DIR)/2_place_global.odb: $(FLOW_DIR)/2_place_global.sha $(FLOW_DIR)/1_spares.odb
	$(call flow_stage,place_global,2_place_global)

$(FLOW_DIR)/3_place.sha: FORCE
	$(call stamp,flow/place_detail.tcl $(flow_scripts),$(FLOW_THREADS))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.sha $(FLOW_DIR)/2_place_global.odb
	$(call flow_stage,place_detail,3_place)

$(PLACED_NETLIST) $(PLACED_DEF): $(FLOW_DIR)/3_place.odb
	@test -s $@

$(FLOW_DIR)/4_route_estimate.sha: FORCE
	$(call stamp,flow/route_estimate.tcl flow/track_use.tcl $(flow_scripts),$(FLOW_THREADS))

# The report is written before the limits are judged, so success leaves a stamp.
$(FLOW_DIR)/4_route_estimate.ok: $(FLOW_DIR)/4_route_estimate.sha $(FLOW_DIR)/3_place.odb
	@rm -f $@
	$(call flow_stage,route_estimate,4_route_estimate)
	@touch $@

# ==============================================================================
# Clock tree and routing
# ==============================================================================

.PHONY: cts route-global route-detail finish gds routed-picture layout

layout: finish gds
cts: $(FLOW_DIR)/4_cts.odb
route-global: $(FLOW_DIR)/5_route_global.odb
route-detail: $(FLOW_DIR)/6_route_detail.odb
finish: $(FLOW_DIR)/final.def
gds: $(FINAL_GDS)

# The constraints are read again behind the tree, so they count here too.
$(FLOW_DIR)/4_cts.sha: FORCE
	$(call stamp,flow/clock_tree.tcl $(FLOW_SDC_FILES) $(flow_scripts),$(FLOW_THREADS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.sha $(FLOW_DIR)/3_place.odb
	$(call flow_stage,clock_tree,4_cts)

$(FLOW_DIR)/5_route_global.sha: FORCE
	$(call stamp,flow/route_global.tcl flow/track_use.tcl $(FLOW_SDC_FILES) $(flow_scripts),$(FLOW_THREADS))

$(FLOW_DIR)/5_route_global.odb: $(FLOW_DIR)/5_route_global.sha $(FLOW_DIR)/4_cts.odb
	$(call flow_stage,route_global,5_route_global)

$(FLOW_DIR)/6_route_detail.sha: FORCE
	$(call stamp,flow/route_detail.tcl $(FLOW_SDC_FILES) $(flow_scripts) $(call flow_hooks,route_detail),$(FLOW_THREADS))

$(FLOW_DIR)/6_route_detail.odb: $(FLOW_DIR)/6_route_detail.sha $(FLOW_DIR)/5_route_global.odb
	$(call flow_stage,route_detail,6_route_detail)

$(FLOW_DIR)/7_finish.sha: FORCE
	$(call stamp,flow/finish.tcl $(FLOW_SDC_FILES) $(flow_scripts) $(FLOW_FIX_FILES),$(FLOW_THREADS))

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/7_finish.sha $(FLOW_DIR)/6_route_detail.odb
	$(call flow_stage,finish,7_finish)
	$(if $(FLOW_FIX),$(call flow_fix))

# A build made from RTL without a later fix gets the fix in metal on its
# finished layout (FLOW_FIX), with the constraints that the fix needs. The
# finished database, DEF and netlist before it are kept as *_start.
define flow_fix
	@mv -f $(FLOW_DIR)/7_finish.odb $(FLOW_DIR)/7_finish_start.odb
	@mv -f $(FLOW_DIR)/final.def $(FLOW_DIR)/final_start.def
	@mv -f $(FLOW_DIR)/final.v $(FLOW_DIR)/final_start.v
	@echo "layout: 7_fix"
	@env FLOW_SDC=$(FLOW_FIX_SDC) FIX_START_DB=$(FLOW_DIR)/7_finish_start.odb \
	  $(call place_and_route,$(FLOW_FIX),$(FLOW_DIR)/7_fix.log) > /dev/null 2> $(FLOW_DIR)/7_fix.stderr \
	  || { tail -n 30 $(FLOW_DIR)/7_fix.log; cat $(FLOW_DIR)/7_fix.stderr; exit 1; }
	@grep -E '^(fix|7_finish_fixed):' $(FLOW_DIR)/7_fix.log || true
endef

# ==============================================================================
# GDS
# ==============================================================================

KLAYOUT         ?= klayout
FLOW_CELL_GDS   ?= $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_LAYER_TECH ?= $(FLOW_PLATFORM)/KLayout/asap7.lyt

$(FLOW_DIR)/gds.sha: FORCE
	$(call stamp,flow/stream.py $(FLOW_CELL_GDS) $(FLOW_LAYER_TECH),$(FLOW_LEFS))

# The SRAM has no layout, so its cell stays empty in the GDS.
$(FINAL_GDS): $(FLOW_DIR)/gds.sha $(FLOW_DIR)/final.def
	@echo "layout: GDS"
	@$(KLAYOUT) -zz -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@.tmp -rd tech_file=$(FLOW_LAYER_TECH) \
	  -rd lef_files='$(FLOW_LEFS)' -rd cell_gds='$(FLOW_CELL_GDS)' -rd empty_cells='$(sram_master_pattern)' \
	  -r flow/stream.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -n 20 $(FLOW_DIR)/gds.log; exit 1; }
	@grep -E '^gds:' $(FLOW_DIR)/gds.log || true
	@mv -f $@.tmp $@

sram_master_pattern = fakeregfile_.*

# ==============================================================================
# Hand-off views
# ==============================================================================

VIEW_DIR         ?= build/views
FLOW_SIGNOFF_DIR ?= build/signoff/$(TOP)-base
FLOW_LIBS_TT     ?= $(call flow_libs,TT)
SHIFT_SDC        ?= constraints/shift.sdc

# A timing view may promise at most VIEW_OPTIMISM ps more slack at a port than
# flat timing gives, a quarter of the 8 ps hold uncertainty, and may fall at
# most VIEW_PESSIMISM ps short, about 1% of the clk period. The configuration
# ports run on cfg_clk, so theirs is 1% of its 4 ns period.
VIEW_OPTIMISM    ?= 2
VIEW_PESSIMISM   ?= 10
VIEW_PESSIMISM_CFG ?= 40
view_corners      = ss tt ff
view_scripts      = flow/views.tcl flow/resolve_sdc.tcl flow/port_slacks.tcl flow/view_bounds.tcl $(flow_scripts) \
                    scripts/pin_order.py scripts/hand_off.py scripts/port_slacks.py
view_kit          = $(flow_views) $(FLOW_LIBS_TT)

export FLOW_LIBS_TT

.PHONY: views views-$(VIEW_REVISION) views-compare views-compare-$(VIEW_REVISION) views-cases

# A revision's views are taken from its final layout and its whole sign-off
# run, which must both be there. Neither is rebuilt here, because the views
# come last in the sign-off of both revisions.
VIEW_REVISION ?= base

views: views-$(VIEW_REVISION)
views-$(VIEW_REVISION): $(VIEW_DIR)/$(VIEW_REVISION)/README.txt

# $(call view_inputs,SIGNOFF_DIR,FILES)
define view_inputs
	@test -s $(1)/report.json || { echo "views: no sign-off run in $(1)"; exit 1; }
	$(call stamp,$(1)/report.json $(wildcard $(1)/parasitics/*.spef $(1)/timing/*/*/effective.sdc) \
	  $(2) $(view_scripts) $(view_kit),$(VIEW_DIR) $(view_corners) $(VIEW_OPTIMISM) $(VIEW_PESSIMISM) $(VIEW_PESSIMISM_CFG))
endef

# $(call timer,SCRIPT,LOG): one timer session, with LOG.log and LOG.stderr
timer = $(call place_and_route,$(1),$(2).log) > /dev/null 2> $(2).stderr \
        || { tail -n 20 $(2).log; cat $(2).stderr; exit 1; }

# Sign-off's corner folders are named in capitals.
view_upper = $$(echo $(1) | tr a-z A-Z)

# $(call resolve_views,VIEWS,REVISION,DATABASE,SIGNOFF_DIR)
# Each mode's constraints as the run read them at each corner, with the port
# delays resolved to numbers, and the flat port slacks with them. The check
# holds the inputs to the router's own reading of the run's constraints and
# the outputs to the run's own table.
define resolve_views
	@modes=$$($(PYTHON) scripts/hand_off.py --list-modes --config signoff/$(2).toml) && [ -n "$$modes" ] \
	  || { echo "views: signoff/$(2).toml names no mode"; exit 1; }; \
	mkdir -p $(1)/constraints/resolved $(1)/reports/ports; \
	cases=""; \
	for mode in $$modes; do \
	  for corner in $(view_corners); do \
	    run=$(4)/timing/$$mode/$(call view_upper,$$corner); \
	    spef=$(4)/parasitics/$(call view_upper,$$corner).spef; \
	    log=$(VIEW_DIR)/logs/$(2)/$${mode}_$$corner; \
	    echo "views: $(2) constraints of $$mode at $$corner"; \
	    env RESOLVE_CORNER=$$corner RESOLVE_MODE=$$mode RESOLVE_RUN=$$(basename $(4)) RESOLVE_DATABASE=$(3) \
	      RESOLVE_EFFECTIVE=$$run/effective.sdc RESOLVE_SPEF=$$spef \
	      RESOLVE_SDC=$(1)/constraints/resolved/$${mode}_$$corner.sdc \
	      $(call timer,flow/resolve_sdc.tcl,$$log.resolve); \
	    env PORT_CORNER=$$corner PORT_TOP=$(TOP) PORT_DATABASE=$(3) PORT_SPEF=$$spef \
	      PORT_SDC=$$run/effective.sdc PORT_TIME_UNIT=ns PORT_TABLE=$$log.effective.tsv \
	      $(call timer,flow/port_slacks.tcl,$$log.effective); \
	    env PORT_CORNER=$$corner PORT_TOP=$(TOP) PORT_DATABASE=$(3) PORT_SPEF=$$spef \
	      PORT_SDC=$(1)/constraints/resolved/$${mode}_$$corner.sdc PORT_TABLE=$(1)/reports/ports/$${mode}_$$corner.tsv \
	      $(call timer,flow/port_slacks.tcl,$$log.flat); \
	    cases="$$cases --case $$mode $$corner $$log.effective.tsv $(1)/reports/ports/$${mode}_$$corner.tsv $$run/sta.tsv"; \
	  done; \
	done; \
	$(PYTHON) scripts/port_slacks.py resolved $$cases --report $(1)/reports/resolved_check.txt > $(VIEW_DIR)/logs/$(2)/resolved_check.log \
	  || { cat $(VIEW_DIR)/logs/$(2)/resolved_check.log; exit 1; }; \
	tail -n 1 $(1)/reports/resolved_check.txt
endef

# $(call compare_views,VIEWS,REVISION)
# Each timing view as one cell in a wrapper, against the flat port slacks,
# both with the main mode's resolved constraints, held to the bounds above at
# every port of the groups.
define compare_views
	@test -s $(1)/$(TOP).v || { echo "views: no views in $(1)"; exit 1; }
	@mode=$$($(PYTHON) scripts/hand_off.py --list-modes --config signoff/$(2).toml | head -n 1) && [ -n "$$mode" ] \
	  || { echo "views: signoff/$(2).toml names no mode"; exit 1; }; \
	mkdir -p $(VIEW_DIR)/logs/$(2) $(1)/reports/ports; \
	cases=""; \
	for corner in $(view_corners); do \
	  log=$(VIEW_DIR)/logs/$(2)/view_$$corner; \
	  echo "views: $(2) timing view at $$corner against flat timing"; \
	  env PORT_CORNER=$$corner PORT_TOP=$(TOP) PORT_VIEW=$(1)/$(TOP)_$$corner.lib PORT_NETLIST=$(1)/$(TOP).v \
	    PORT_WRAPPER=$$log.v PORT_VIEW_BOUNDS=flow/view_bounds.tcl \
	    PORT_SDC=$(1)/constraints/resolved/$${mode}_$$corner.sdc PORT_TABLE=$(1)/reports/ports/view_$$corner.tsv \
	    $(call timer,flow/port_slacks.tcl,$$log); \
	  cases="$$cases --case $$corner $(1)/reports/ports/$${mode}_$$corner.tsv $(1)/reports/ports/view_$$corner.tsv"; \
	done; \
	$(PYTHON) scripts/port_slacks.py views --revision $(2) --optimism $(VIEW_OPTIMISM) --pessimism $(VIEW_PESSIMISM) --pessimism-group cfg=$(VIEW_PESSIMISM_CFG) $$cases \
	  --report $(1)/reports/views_compare.txt > $(VIEW_DIR)/logs/$(2)/views_compare.log \
	  || { cat $(VIEW_DIR)/logs/$(2)/views_compare.log; exit 1; }; \
	tail -n 1 $(1)/reports/views_compare.txt
endef

# $(call hand_off,REVISION,LAYOUT_DIR,DATABASE,SIGNOFF_DIR,SDC_FILES)
# The first SDC is the functional mode's, which the timing views are written
# with. The SDC files keep their folders in the views, because one may source
# another by a relative path, and the views are written from those copies to
# prove that they read. The views are written with the parasitics that the
# run extracted, which it holds the same at every corner, so one SPEF goes
# with them. The folder is built under another name and moved into place when
# complete, so that a failed build leaves nothing that looks done.
define hand_off
	$(if $(value place_and_route),,$(error no place_and_route command, which tools/tools.mk defines))
	@rm -rf $(VIEW_DIR)/$(1).new $(VIEW_DIR)/logs/$(1) && mkdir -p $(VIEW_DIR)/$(1).new $(VIEW_DIR)/logs/$(1)
	@cp --parents $(5) $(VIEW_DIR)/$(1).new/
	@$(PYTHON) scripts/hand_off.py --check-inputs --signoff $(4) --config signoff/$(1).toml \
	  --views $(VIEW_DIR)/$(1).new --revision $(1) --top $(TOP) --corners $(view_corners) \
	  --layout $(2)/final.def $(2)/final.gds
	@for corner in $(view_corners); do \
	  cmp -s $(4)/parasitics/$(call view_upper,$(firstword $(view_corners))).spef $(4)/parasitics/$(call view_upper,$$corner).spef \
	    || { echo "views: the run's parasitics differ between corners, and the views ship one SPEF"; exit 1; }; \
	  echo "views: $(1) at $$corner"; \
	  env VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR)/$(1).new VIEW_DATABASE=$(3) \
	    VIEW_SPEF=$(4)/parasitics/$(call view_upper,$$corner).spef FLOW_SDC=$(VIEW_DIR)/$(1).new/$(firstword $(5)) \
	    $(call timer,flow/views.tcl,$(VIEW_DIR)/logs/$(1)/view_$$corner.write); \
	done
	@cp $(2)/final.gds $(VIEW_DIR)/$(1).new/$(TOP).gds
	@cp $(2)/final.v $(VIEW_DIR)/$(1).new/$(TOP).v
	@cp $(4)/parasitics/$(call view_upper,$(firstword $(view_corners))).spef $(VIEW_DIR)/$(1).new/$(TOP).spef
	@$(PYTHON) scripts/pin_order.py $(2)/final.def $(VIEW_DIR)/$(1).new/pin_order.txt
	@cp $(FLOW_DIR)/scan_chains_final.txt $(VIEW_DIR)/$(1).new/scan_chains.txt
	$(call resolve_views,$(VIEW_DIR)/$(1).new,$(1),$(3),$(4))
	$(call compare_views,$(VIEW_DIR)/$(1).new,$(1))
	@$(PYTHON) scripts/hand_off.py --signoff $(4) --config signoff/$(1).toml \
	  --views $(VIEW_DIR)/$(1).new --revision $(1) --top $(TOP) --corners $(view_corners) \
	  --layout $(2)/final.def $(2)/final.gds
	@rm -rf $(VIEW_DIR)/$(1) && mv $(VIEW_DIR)/$(1).new $(VIEW_DIR)/$(1)
	@ls $(VIEW_DIR)/$(1)
endef

base_view_sdc     = $(or $(VIEW_SDC_FILES),$(FLOW_SDC_FILES)) $(SHIFT_SDC)
base_view_layout  = $(addprefix $(FLOW_DIR)/,7_finish.odb final.def final.gds final.v scan_chains_final.txt)

$(FLOW_DIR)/views.sha: FORCE
	$(call view_inputs,$(FLOW_SIGNOFF_DIR),$(base_view_layout) $(base_view_sdc) signoff/$(VIEW_REVISION).toml)

$(VIEW_DIR)/$(VIEW_REVISION)/README.txt: $(FLOW_DIR)/views.sha
	$(call hand_off,$(VIEW_REVISION),$(FLOW_DIR),$(FLOW_DIR)/7_finish.odb,$(FLOW_SIGNOFF_DIR),$(base_view_sdc))

# The views in place against flat timing again, without building them
views-compare: views-compare-$(VIEW_REVISION)
views-compare-$(VIEW_REVISION):
	$(call compare_views,$(VIEW_DIR)/$(VIEW_REVISION),$(VIEW_REVISION))

# ==============================================================================
# Checks of the views
# ==============================================================================

# Each case plants one fault in a copy of the base views or in one of their
# inputs: a file left out, a resolved port delay put back as the run wrote it,
# a timing view of the wrong corner.
view_main_mode = $$($(PYTHON) scripts/hand_off.py --list-modes --config signoff/base.toml | head -n 1)

views-cases:
	@test -s $(VIEW_DIR)/base/README.txt || { echo "views: no base views in $(VIEW_DIR)"; exit 1; }
	$(call run_cases,views-complete,$(wildcard tests/cases/views-complete/*.env), \
	  cp -rs $(abspath $(VIEW_DIR)/base) $$work/views && rm -f $$work/views/$$(sed -n 's/^VIEW_DROP=//p' $$case) && \
	  $(PYTHON) scripts/hand_off.py --check-views --config signoff/base.toml --views $$work/views \
	    --revision base --top $(TOP) --corners $(view_corners))
	$(call run_cases,views-resolved,$(wildcard tests/cases/views-resolved/*.sed), \
	  mode=$(view_main_mode) && resolved=$(VIEW_DIR)/base/constraints/resolved/$${mode}_ss.sdc && \
	  sed -f $$case $$resolved > $$work/resolved.sdc && ! cmp -s $$work/resolved.sdc $$resolved && \
	  env PORT_CORNER=ss PORT_TOP=$(TOP) PORT_DATABASE=$(FLOW_DIR)/7_finish.odb \
	    PORT_SPEF=$(FLOW_SIGNOFF_DIR)/parasitics/SS.spef PORT_SDC=$$work/resolved.sdc PORT_TABLE=$$work/flat.tsv \
	    $(call timer,flow/port_slacks.tcl,$$work/flat) && \
	  $(PYTHON) scripts/port_slacks.py resolved --report $$work/resolved_check.txt --case $$mode ss \
	    $(VIEW_DIR)/logs/base/$${mode}_ss.effective.tsv $$work/flat.tsv $(FLOW_SIGNOFF_DIR)/timing/$$mode/SS/sta.tsv)
	$(call run_cases,views-compare,$(wildcard tests/cases/views-compare/*.env), \
	  mode=$(view_main_mode) && corner=$$(sed -n 's/^VIEW_CORNER=//p' $$case) && \
	  view=$$(sed -n 's/^VIEW_LIB=//p' $$case) && \
	  env PORT_CORNER=$$corner PORT_TOP=$(TOP) PORT_VIEW=$(VIEW_DIR)/base/$$view PORT_NETLIST=$(VIEW_DIR)/base/$(TOP).v \
	    PORT_WRAPPER=$$work/view.v PORT_VIEW_BOUNDS=flow/view_bounds.tcl PORT_TABLE=$$work/view.tsv \
	    PORT_SDC=$(VIEW_DIR)/base/constraints/resolved/$${mode}_$$corner.sdc \
	    $(call timer,flow/port_slacks.tcl,$$work/view) && \
	  $(PYTHON) scripts/port_slacks.py views --revision base --optimism $(VIEW_OPTIMISM) --pessimism $(VIEW_PESSIMISM) --pessimism-group cfg=$(VIEW_PESSIMISM_CFG) \
	    --report $$work/views_compare.txt --case $$corner $(VIEW_DIR)/base/reports/ports/$${mode}_$$corner.tsv $$work/view.tsv)

# ==============================================================================
# Setup slack by cause group
# ==============================================================================

# Any stage database, timed as it stands and never rebuilt here. A database
# before the clock tree is timed on ideal clocks, one with its own SPEF on
# that. PATH_GROUPS_DIR moves the report and its log out of a layout folder
# that must stay as it is.
PATH_GROUPS_DB     ?= $(FLOW_DIR)/3_place.odb
PATH_GROUPS_DIR    ?= $(FLOW_DIR)/reports
path_groups_stage   = $(basename $(notdir $(PATH_GROUPS_DB)))
PATH_GROUPS_REPORT ?= $(PATH_GROUPS_DIR)/$(path_groups_stage).path_groups.rpt
PATH_GROUPS_CLOCKS ?= $(if $(filter 1_% 2_% 3_%,$(path_groups_stage)),ideal,propagated)
PATH_GROUPS_SPEF   ?= $(wildcard $(basename $(PATH_GROUPS_DB)).spef)

.PHONY: path-groups
path-groups:
	$(if $(value place_and_route),,$(error no place_and_route command, which tools/tools.mk defines))
	@mkdir -p $(dir $(PATH_GROUPS_REPORT))
	@echo "path groups: $(PATH_GROUPS_DB), $(PATH_GROUPS_CLOCKS) clocks"
	@env PATH_GROUPS_DB=$(PATH_GROUPS_DB) PATH_GROUPS_REPORT=$(PATH_GROUPS_REPORT) \
	  PATH_GROUPS_CLOCKS=$(PATH_GROUPS_CLOCKS) PATH_GROUPS_SPEF=$(PATH_GROUPS_SPEF) \
	  $(call timer,flow/path_groups.tcl,$(basename $(PATH_GROUPS_REPORT)))
	@cat $(PATH_GROUPS_REPORT)

# ==============================================================================
# Picture and checks
# ==============================================================================

# The viewer leaves out cells under about a pixel, so the picture is drawn large
# and then halved.
layout-picture: $(PLACED_DEF)
	@mkdir -p $(dir $(FLOW_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(FLOW_DIR)/placed_full.png PICTURE_WIDTH=1200 \
	  $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/picture.tcl \
	  > $(FLOW_DIR)/picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }
	$(PYTHON) scripts/shrink_picture.py $(FLOW_DIR)/placed_full.png $(FLOW_PICTURE)

# Static IR drop of the placed layout at the signed-off base's logic power and
# the specification's SRAM power, which sizes the straps
IR_LOGIC_MW ?= 52
IR_SRAM_MW  ?= 1.5

.PHONY: ir-estimate
ir-estimate: $(PLACED_DEF)
	$(if $(value place_and_route),,$(error no place_and_route command, which tools/tools.mk defines))
	@echo "ir estimate: $(PLACED_DEF)"
	@env IR_LIBS='$(FLOW_LIBS_TT)' IR_DEF=$(PLACED_DEF) IR_LOGIC_MW=$(IR_LOGIC_MW) IR_SRAM_MW=$(IR_SRAM_MW) \
	  IR_REPORT=$(FLOW_DIR)/reports/ir_estimate.rpt \
	  $(call place_and_route,flow/ir_estimate.tcl,$(FLOW_DIR)/ir_estimate.log) > /dev/null 2> $(FLOW_DIR)/ir_estimate.stderr \
	  || { tail -n 20 $(FLOW_DIR)/ir_estimate.log; cat $(FLOW_DIR)/ir_estimate.stderr; exit 1; }
	@cat $(FLOW_DIR)/reports/ir_estimate.rpt

# A derivative names a check of its own outline, its cases, and its settings
# after the base's.
FLOW_FLOORPLAN_CHECK    ?= scripts/check_floorplan.py
FLOW_FLOORPLAN_CASES    ?= tests/cases/floorplan
FLOW_FLOORPLAN_SETTINGS ?= flow/settings.tcl

flow_check_args  = --settings $(FLOW_FLOORPLAN_SETTINGS) --floorplan $(FLOW_DIR)/1_floorplan.def \
                   --chains $(FLOW_DIR)/scan_chains.txt --lef $(FLOW_LEFS)

check-floorplan: $(PLACED_DEF)
	$(PYTHON) $(FLOW_FLOORPLAN_CHECK) $(flow_check_args) --placement $(PLACED_DEF)

# The cases script takes the check and its cases from the environment. They
# are private to this target, so the layout stages behind it do not see them.
check-floorplan-cases: private export FLOORPLAN_CHECK := $(FLOW_FLOORPLAN_CHECK)
check-floorplan-cases: private export FLOORPLAN_CASES := $(FLOW_FLOORPLAN_CASES)
check-floorplan-cases: $(PLACED_DEF)
	PYTHON=$(PYTHON) scripts/check_floorplan_cases.sh $(FLOW_DIR)/cases $(PLACED_DEF) $(flow_check_args)

routed-picture: $(FLOW_DIR)/final.def
	@mkdir -p $(dir $(FLOW_ROUTED_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_FILE=$(FLOW_DIR)/routed_full.png PICTURE_WIDTH=1200 \
	  $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/picture.tcl \
	  > $(FLOW_DIR)/routed_picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/routed_picture.log; exit 1; }
	$(PYTHON) scripts/shrink_picture.py $(FLOW_DIR)/routed_full.png $(FLOW_ROUTED_PICTURE)
