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

# Slow corner, LVT first so that it gives the units and the flops' default
SLOW_LIBS     := $(foreach vt,L R SL,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
                   $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)VT_SS_nldm_*.lib*)))
CELL_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops without a scan twin stay out, and so do the platform's own bars.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
SYNTH_BARRED  := $(DONT_USE) SDF*

RTL           := $(sort $(wildcard rtl/*.sv))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(1) level, $(2) black boxes, $(3) macro views
define synthesis
	mkdir -p $(FLOW_BUILD)/$(1)/synth
	SYNTH_TOP=$(1) SYNTH_OUT=$(FLOW_BUILD)/$(1)/synth SYNTH_SOURCES="$(RTL)" \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(3)" \
	SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_BARRED)" SYNTH_BLACKBOXES="$(2)" \
	NUM_CORES=$(THREADS) /usr/bin/time -v -o $(FLOW_BUILD)/$(1)/synth/time.log \
	$(SYNTHESIS) tools/synth.tcl > $(FLOW_BUILD)/$(1)/synth/synth.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1)/synth/synth.log; false)
	grep -E "FLOW-040" $(FLOW_BUILD)/$(1)/synth/synth.log
endef

$(FLOW_BUILD)/triangle_tile/synth/netlist.v: $(RTL) constraints/triangle_tile.func.sdc tools/synth.tcl
	$(call synthesis,triangle_tile,,)

$(FLOW_BUILD)/curve_intersector/synth/netlist.v: $(RTL) constraints/curve_intersector.func.sdc tools/synth.tcl
	$(call synthesis,curve_intersector,triangle_tile,$(LIB_DIR)/$(SRAM).lib)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# Every layout starts afresh, since the flow's own rules do not follow the
# hooks. The netlist comes from synthesis above, so the flow's own synthesis
# steps are marked as made (-o). FLOW_SCAN_FREE leaves scan_en free in the
# constraints, so that shift paths are repaired too.
define layout
	rm -rf $(addprefix $(FLOW_BUILD)/$(1)/,results logs reports objects)
	mkdir -p $(call results,$(1))
	cp $(FLOW_BUILD)/$(1)/synth/netlist.v $(call results,$(1))/1_2_yosys.v
	cp constraints/$(1).func.sdc $(call results,$(1))/1_2_yosys.sdc
	/usr/bin/time -v -o $(FLOW_BUILD)/$(1)/layout_time.log \
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/$(1) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" FLOW_SCAN_FREE=1 $(LAYOUT_VARIABLES) \
	  -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc $(2)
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
TILE_PLACED := $(call results,triangle_tile)/3_place.odb
TILE_VIEWS  := $(FLOW_BUILD)/triangle_tile/views

$(TILE_PLACED): $(FLOW_BUILD)/triangle_tile/synth/netlist.v $(wildcard flow/triangle_tile/* flow/common/*)
	$(call layout,triangle_tile,place)

$(FLOW_BUILD)/triangle_tile/placed.def: $(TILE_PLACED) flow/common/report_placed.tcl
	$(call session,triangle_tile,flow/common/report_placed.tcl,report.log)
	grep -E "^(wns|tns|utilisation|cells|vt)" $(FLOW_BUILD)/triangle_tile/report.log

# The timing view is written in a session of its own, from constraints
# without the driving cells (which would count into every arc).
$(TILE_VIEWS)/triangle_tile_slow.lib: $(TILE_PLACED) flow/common/write_views.tcl
	mkdir -p $(TILE_VIEWS)
	$(call session,triangle_tile,flow/common/write_views.tcl,views.log)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
TOP_PLACED := $(call results,curve_intersector)/3_place.odb

$(TOP_PLACED): LAYOUT_VARIABLES = TILE_VIEWS=$(TILE_VIEWS)
$(TOP_PLACED): $(FLOW_BUILD)/curve_intersector/synth/netlist.v $(TILE_VIEWS)/triangle_tile_slow.lib \
               $(wildcard flow/curve_intersector/* flow/common/*)
	$(call layout,curve_intersector,place)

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
$(FLOW_BUILD)/%/layout.png: $(FLOW_BUILD)/%/placed.def flow/common/picture.tcl
	cd $(FLOW_BUILD)/$* && QT_QPA_PLATFORM=offscreen PICTURE_DEF=placed.def PICTURE_PNG=layout_full.png \
	  PICTURE_WIDTH=$(if $(filter curve_intersector,$*),1800,560) \
	  PICTURE_LEFS="$(CELL_LEFS) $(MACRO_LEFS_$*)" \
	  $(PICTURE) -exit -no_splash $(CURDIR)/flow/common/picture.tcl > picture.log 2>&1 \
	  || (tail picture.log; false)
	convert $(FLOW_BUILD)/$*/layout_full.png -resize 50% -colors 32 $@
	ls -l $@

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
