# ==============================================================================
# flow.mk : synthesis, layout, equivalence and views of both levels
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools and kit
# ------------------------------------------------------------------------------
SYNTHESIS     := gatesyn
LAYOUT        := $(shell command -v laypnr)
EQUIVALENCE   := eqcheck
PICTURE       := openroad
THREADS       := 8

.DELETE_ON_ERROR:

FLOW_BUILD    := $(CURDIR)/build/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
SRAM          := fakeram7_64x256

# Libraries of one corner, LVT first so that it gives the units and the
# flops' default. Later releases of a few files stay out.
kit_libs       = $(foreach vt,L R SL,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
                   $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)VT_$(1)_nldm_2[12]*.lib*)))
SLOW_LIBS     := $(call kit_libs,SS)
TYPICAL_LIBS  := $(call kit_libs,TT)
FAST_LIBS     := $(call kit_libs,FF)
CELL_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops without a scan twin stay out, and so do the platform's own bars.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
SYNTH_BARRED  := $(DONT_USE) SDF*

RTL           := $(sort $(wildcard rtl/*.sv))

# The tile's own files, so that edits to the top's RTL leave the tile's
# netlist and layout standing
TILE_RTL      := $(sort rtl/triangle_tile.sv $(wildcard rtl/tile_*.sv) rtl/clock_gate.sv)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(1) level, $(2) black boxes, $(3) macro views, $(4) sources
define synthesis
	mkdir -p $(FLOW_BUILD)/$(1)/synth
	SYNTH_TOP=$(1) SYNTH_OUT=$(FLOW_BUILD)/$(1)/synth SYNTH_SOURCES="$(4)" \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(3)" \
	SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_BARRED)" SYNTH_BLACKBOXES="$(2)" \
	NUM_CORES=$(THREADS) /usr/bin/time -v -o $(FLOW_BUILD)/$(1)/synth/time.log \
	$(SYNTHESIS) tools/synth.tcl > $(FLOW_BUILD)/$(1)/synth/synth.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1)/synth/synth.log; false)
	grep -E "FLOW-040" $(FLOW_BUILD)/$(1)/synth/synth.log
endef

$(FLOW_BUILD)/triangle_tile/synth/netlist.v: $(TILE_RTL) constraints/triangle_tile.func.sdc tools/synth.tcl
	$(call synthesis,triangle_tile,,,$(TILE_RTL))

$(FLOW_BUILD)/curve_intersector/synth/netlist.v: $(RTL) constraints/curve_intersector.func.sdc tools/synth.tcl
	$(call synthesis,curve_intersector,triangle_tile,$(LIB_DIR)/$(SRAM).lib,$(RTL))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
logs    = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base

# Placement starts afresh. The netlist comes from synthesis above, so the
# flow's own synthesis steps are marked as made (-o). FLOW_SCAN_FREE leaves
# scan_en free in the constraints, so that shift paths are repaired too. The
# layout tool's own settings go in ahead of global placement and stay in the
# database for the stages after it.
define layout
	rm -rf $(addprefix $(FLOW_BUILD)/$(1)/,results logs reports objects)
	mkdir -p $(call results,$(1))
	cp $(FLOW_BUILD)/$(1)/synth/netlist.v $(call results,$(1))/1_2_yosys.v
	cp constraints/$(1).func.sdc $(call results,$(1))/1_2_yosys.sdc
	/usr/bin/time -v -o $(FLOW_BUILD)/$(1)/layout_time.log \
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/$(1) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" FLOW_SCAN_FREE=1 $(LAYOUT_VARIABLES_$(1)) \
	  PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(CURDIR)/tools/layout_parts.tcl \
	  -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc $(2)
endef

# Later stages go on from the database that the stage before saved. The
# flow's do- targets follow no dependencies, so the rules below choose the
# stages to run: a change to a stage's settings or hooks reruns that stage
# and those after it. $(1) level, $(2) do- targets, $(3) stage
define stage
	/usr/bin/time -v -o $(FLOW_BUILD)/$(1)/time_$(3).log \
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/$(1) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" FLOW_SCAN_FREE=1 $(LAYOUT_VARIABLES_$(1)) $(2) \
	  > $(FLOW_BUILD)/$(1)/$(3).log 2>&1 || (tail -40 $(FLOW_BUILD)/$(1)/$(3).log; false)
	grep -E "Elapsed|Maximum resident" $(FLOW_BUILD)/$(1)/time_$(3).log
endef

# Figures of a stage, from its logs, into figures_STAGE.txt
# $(1) level, $(2) stage, $(3) logs
define figures
	cat $(addprefix $(call logs,$(1))/,$(3)) \
	  | grep -E "^figure|Total +[0-9]+ +[0-9]+ |GRT-9010|GRT-9011|Number of violations|DRT-0199|DRT-9|ANT-" \
	  | tee $(FLOW_BUILD)/$(1)/figures_$(2).txt || true
endef

# Stage rules of level $(1). Hooks are found by their names: clock_*, route_*
# and final_*. figures.tcl only reports, so it reruns nothing.
define stages
$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_place.odb flow/$(1)/clock.mk \
    $(wildcard flow/$(1)/clock_*.tcl flow/common/clock_*.tcl) $(STAGE_INPUTS_$(1))
	$$(call stage,$(1),do-4_1_cts do-4_cts,cts)
	$$(call figures,$(1),cts,4_1_cts.log)

$(call results,$(1))/5_1_grt.odb: $(call results,$(1))/4_cts.odb flow/$(1)/route.mk \
    $(wildcard flow/$(1)/route_*.tcl flow/common/route_*.tcl)
	$$(call stage,$(1),do-5_1_grt,grt)
	$$(call figures,$(1),grt,5_1_grt.log)

$(call results,$(1))/5_2_route.odb: $(call results,$(1))/5_1_grt.odb flow/$(1)/route.mk $(wildcard tools/route_*.tcl)
	$$(call stage,$(1),do-5_2_route,route)
	$$(call figures,$(1),route,5_2_route.log)

$(call results,$(1))/6_final.odb: $(call results,$(1))/5_2_route.odb flow/$(1)/finish.mk \
    $(wildcard flow/$(1)/final_*.tcl flow/common/final_*.tcl)
	$$(call stage,$(1),do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,final)
	$$(call figures,$(1),final,6_report.log)

$(call results,$(1))/6_final.gds: $(call results,$(1))/6_final.odb $(STREAM_INPUTS_$(1))
	$$(call stage,$(1),do-gds,gds)
	ls -l $$@

$(FLOW_BUILD)/$(1)/final.png: $(call results,$(1))/6_final.odb flow/common/picture.tcl
	$$(call picture,$(1),$(call results,$(1))/6_final.def,final)

# Crowded places of the global route, drawn over the placement
$(FLOW_BUILD)/$(1)/congestion.png: $(call results,$(1))/5_1_grt.odb tools/congestion_report.tcl flow/common/congestion.tcl
	$$(call stage,$(1),run RUN_SCRIPT=$(CURDIR)/tools/congestion_report.tcl RUN_LOG_NAME_STEM=congestion,congestion)
	grep -E "GRT-904|routable" $(FLOW_BUILD)/$(1)/congestion.log
	cd $(FLOW_BUILD)/$(1) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(call results,$(1))/5_1_grt.def \
	  PICTURE_PNG=congestion_full.png PICTURE_MARKERS=$(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base/congestion_post_repair_timing.rpt \
	  PICTURE_WIDTH=$$(if $$(filter curve_intersector,$(1)),1800,560) PICTURE_LEFS="$$(CELL_LEFS) $$(MACRO_LEFS_$(1))" \
	  $$(PICTURE) -exit -no_splash $(CURDIR)/flow/common/congestion.tcl > picture_congestion.log 2>&1 \
	  || (tail picture_congestion.log; false)
	convert $(FLOW_BUILD)/$(1)/congestion_full.png -resize 50% -colors 32 $$@
	ls -l $$@
endef

# One session of the layout tool on a saved database
# $(1) level, $(2) script, $(3) log
define session
	cd $(FLOW_BUILD)/$(1) && DESIGN=$(1) RESULTS=$(call results,$(1)) ROOT=$(CURDIR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS_$(1))" $(SESSION_VARIABLES_$(1)) \
	  $(LAYOUT) -exit -no_splash -threads $(THREADS) $(CURDIR)/$(2) > $(FLOW_BUILD)/$(1)/$(3) 2>&1 \
	  || (tail -30 $(FLOW_BUILD)/$(1)/$(3); false)
endef

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
TILE_RESULTS := $(call results,triangle_tile)
TILE_PLACED  := $(TILE_RESULTS)/3_place.odb
TILE_FINAL   := $(TILE_RESULTS)/6_final.odb
TILE_GDS     := $(TILE_RESULTS)/6_final.gds
TILE_VIEWS   := $(FLOW_BUILD)/triangle_tile/views

PLACE_INPUTS_triangle_tile = flow/triangle_tile/config.mk flow/triangle_tile/floorplan.tcl \
                             flow/triangle_tile/pins.tcl flow/triangle_tile/pdn.tcl \
                             flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/repair_placed.tcl \
                             tools/layout_parts.tcl

$(TILE_PLACED): $(FLOW_BUILD)/triangle_tile/synth/netlist.v constraints/triangle_tile.func.sdc \
                $(PLACE_INPUTS_triangle_tile)
	$(call layout,triangle_tile,place)

$(eval $(call stages,triangle_tile))

$(FLOW_BUILD)/triangle_tile/placed.def: $(TILE_PLACED) flow/common/report_placed.tcl
	$(call session,triangle_tile,flow/common/report_placed.tcl,report.log)
	grep -E "^(wns|tns|utilisation|cells|vt)" $(FLOW_BUILD)/triangle_tile/report.log

# Hand-off views of the routed tile: abstract, a timing view for each corner,
# netlist and stream. Each timing view is written in a session of its own,
# since with several corners loaded every view took the slow clock-to-output.
# The constraints lose their driving cells, which would count into every arc,
# and the flow's multicycle paths on scan_en, so that the view keeps its
# true setup.
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/triangle_tile,.lef _slow.lib _typical.lib _fast.lib .gds .v)

view_libs_slow    = $(SLOW_LIBS)
view_libs_typical = $(TYPICAL_LIBS)
view_libs_fast    = $(FAST_LIBS)

# $(1) corner
define view
	cd $(FLOW_BUILD)/triangle_tile && DESIGN=triangle_tile RESULTS=$(TILE_RESULTS) VIEWS=$(TILE_VIEWS) \
	  VIEW_CORNER=$(1) VIEW_LIBS="$(view_libs_$(1))" FLOW_SCAN_FREE=1 \
	  $(LAYOUT) -exit -no_splash -threads $(THREADS) $(CURDIR)/flow/common/write_views.tcl \
	  > $(FLOW_BUILD)/triangle_tile/views_$(1).log 2>&1 || (tail -30 $(FLOW_BUILD)/triangle_tile/views_$(1).log; false)

endef

$(TILE_VIEW_FILES) &: $(TILE_FINAL) $(TILE_GDS) flow/common/write_views.tcl constraints/triangle_tile.func.sdc
	mkdir -p $(TILE_VIEWS)
	grep -v -E "^ *(set_driving_cell|set_multicycle_path)" constraints/triangle_tile.func.sdc \
	  > $(TILE_VIEWS)/triangle_tile.view.sdc
	$(foreach corner,slow typical fast,$(call view,$(corner)))
	cp $(TILE_GDS) $(TILE_VIEWS)/triangle_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(TILE_VIEWS)/triangle_tile.v
	ls -l $(TILE_VIEW_FILES)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
TOP_RESULTS := $(call results,curve_intersector)
TOP_PLACED  := $(TOP_RESULTS)/3_place.odb

LAYOUT_VARIABLES_curve_intersector = TILE_VIEWS=$(TILE_VIEWS)
PLACE_INPUTS_curve_intersector = flow/curve_intersector/config.mk flow/curve_intersector/floorplan.tcl \
                                 flow/curve_intersector/floorplan_clocks.tcl flow/curve_intersector/pins.tcl flow/curve_intersector/macros.tcl \
                                 flow/curve_intersector/pdn.tcl flow/common/scan_swap.tcl \
                                 flow/common/scan_stitch.tcl flow/common/repair_placed.tcl flow/curve_intersector/place_ports.tcl \
                                 tools/layout_parts.tcl
STAGE_INPUTS_curve_intersector  = $(TILE_VIEWS)/triangle_tile_slow.lib $(TILE_VIEWS)/triangle_tile_fast.lib
STREAM_INPUTS_curve_intersector = $(TILE_VIEWS)/triangle_tile.gds

$(TOP_PLACED): $(FLOW_BUILD)/curve_intersector/synth/netlist.v constraints/curve_intersector.func.sdc \
               $(TILE_VIEWS)/triangle_tile.lef $(TILE_VIEWS)/triangle_tile_slow.lib $(PLACE_INPUTS_curve_intersector)
	$(call layout,curve_intersector,place)

$(eval $(call stages,curve_intersector))

MACRO_LIBS_curve_intersector        = $(TILE_VIEWS)/triangle_tile_slow.lib $(LIB_DIR)/$(SRAM).lib
MACRO_LEFS_curve_intersector        = $(TILE_VIEWS)/triangle_tile.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
SESSION_VARIABLES_curve_intersector = TILE_CELL_AREA=$$(cat $(TILE_VIEWS)/cell_area.txt)

$(FLOW_BUILD)/curve_intersector/placed.def: $(TOP_PLACED) flow/common/report_placed.tcl
	$(call session,curve_intersector,flow/common/report_placed.tcl,report.log)
	grep -E "^(wns|tns|utilisation|cells|vt)" $(FLOW_BUILD)/curve_intersector/report.log

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The picture is drawn at twice its size, since the viewer leaves out cells
# under about a pixel, and then halved to a few colours to stay small.
# $(1) level, $(2) DEF, $(3) name
define picture
	cd $(FLOW_BUILD)/$(1) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(2) PICTURE_PNG=$(3)_full.png \
	  PICTURE_WIDTH=$(if $(filter curve_intersector,$(1)),1800,560) \
	  PICTURE_LEFS="$(CELL_LEFS) $(MACRO_LEFS_$(1))" \
	  $(PICTURE) -exit -no_splash $(CURDIR)/flow/common/picture.tcl > picture_$(3).log 2>&1 \
	  || (tail picture_$(3).log; false)
	convert $(FLOW_BUILD)/$(1)/$(3)_full.png -resize 50% -colors 32 $(FLOW_BUILD)/$(1)/$(3).png
	ls -l $(FLOW_BUILD)/$(1)/$(3).png
endef

$(FLOW_BUILD)/%/layout.png: $(FLOW_BUILD)/%/placed.def flow/common/picture.tcl
	$(call picture,$*,placed.def,layout)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies fail the check.
$(FLOW_BUILD)/%/check.log: $(FLOW_BUILD)/%/placed.def flow/common/check_placed.tcl
	$(call session,$*,flow/common/check_placed.tcl,check.log)
	! grep -E "\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)" $(FLOW_BUILD)/$*/check.log
	grep -E "^check passed" $(FLOW_BUILD)/$*/check.log

# ------------------------------------------------------------------------------
# Equivalence of the placed tile
# ------------------------------------------------------------------------------
# The checker refuses links and inputs in its own folder, so it runs in a real
# folder with its inputs one level below. Chains are stitched, scan_en is held
# at 0 and the scan outputs leave both sides.
EQ_DIR := $(shell readlink -f build)/flow/triangle_tile/eqcheck

$(EQ_DIR)/pass: $(FLOW_BUILD)/triangle_tile/placed.def
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTHESIS) ref --top triangle_tile --lib "$(SLOW_LIBS)" --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL) \
	  > $(EQ_DIR)/ref.log 2>&1 || (tail $(EQ_DIR)/ref.log; false)
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[3:0\] scan_out;/ wire [3:0] scan_out;/' \
	  $(FLOW_BUILD)/triangle_tile/placed.v > $(EQ_DIR)/in/net.v
	cp -r $(FLOW_BUILD)/triangle_tile/synth/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'triangle_tile'" \
	  "verilog_design2_top: 'triangle_tile'" \
	  "liberty_files: [$(shell echo $(SLOW_LIBS) | sed 's/ /, /g')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "ignored_cells: ['TAPCELL*']" \
	  "budget_wall_s: 1200" \
	  "report_json: report.json" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; false)
	tail -3 $(EQ_DIR)/eqcheck.log
	touch $@
