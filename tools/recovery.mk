# ==============================================================================
# recovery.mk : Vt recovery of the closed tile and top
# ==============================================================================

include flow/common/recovery.mk
include flow/curve_intersector/recovery.mk

.PHONY: recover-tile views-tile-recovered recover-top signoff-tile-recovered signoff-top-recovered

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
recovered             = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/recovered
recovered_logs        = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/recovered
TILE_RECOVERED       := $(call recovered,triangle_tile)
TOP_RECOVERED        := $(call recovered,curve_intersector)
TILE_RECOVERED_VIEWS := $(FLOW_BUILD)/triangle_tile/views_recovered

TILE_RECOVERED_VIEW_FILES := $(addprefix $(TILE_RECOVERED_VIEWS)/triangle_tile,.lef _slow.lib _typical.lib _fast.lib .gds .v)

# The top's moves are timed with the closed tile's views. The tile's port
# cones keep their Vt, so its recovered views have the same arcs.
RECOVER_SLOW_triangle_tile     = $(SLOW_LIBS)
RECOVER_FAST_triangle_tile     = $(FAST_LIBS)
RECOVER_SLOW_curve_intersector = $(SLOW_LIBS) $(TILE_VIEWS)/triangle_tile_slow.lib $(LIB_DIR)/$(SRAM).lib
RECOVER_FAST_curve_intersector = $(FAST_LIBS) $(TILE_VIEWS)/triangle_tile_fast.lib $(LIB_DIR)/$(SRAM).lib
RECOVER_INPUTS_curve_intersector = $(TILE_VIEW_FILES) flow/curve_intersector/recovery.mk

# A level may keep a setup band of its own in its rounds.
RECOVER_SETUP_GUARD_PS_triangle_tile ?= $(RECOVER_SETUP_GUARD_PS)
RECOVER_SETUP_GUARD_PS_curve_intersector ?= $(RECOVER_SETUP_GUARD_PS)

# The recovered top is finished and streamed with the recovered tile.
RECOVER_FLOW_curve_intersector = TILE_VIEWS=$(TILE_RECOVERED_VIEWS)
RECOVER_FINISH_curve_intersector = $(TILE_RECOVERED_VIEW_FILES)

# Flat timing of both levels' moves
RECOVERY_FLAT        := $(FLOW_BUILD)/recovery_flat
RECOVERY_FLAT_ROUNDS := 3
RECOVERY_FLAT_SCENES := func_SS shift_SS func_FF shift_FF

# ------------------------------------------------------------------------------
# Recovery
# ------------------------------------------------------------------------------
# The closed database stays as it is. The recovered one is a variant of the
# flow: the layout tool swaps the masters of 6_final.odb and saves the result
# as the variant's 6_1_fill.odb, and the flow's final report and stream steps
# write its DEF, netlist, parasitics and GDS as they do for the closed one.
# $(1) level, $(2) do- targets, $(3) log
define recovered_stage
	/usr/bin/time -v -o $(call recovered_logs,$(1))/time_$(3).log \
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/$(1) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" FLOW_SCAN_FREE=1 $(LAYOUT_VARIABLES_$(1)) $(RECOVER_FLOW_$(1)) \
	  FLOW_VARIANT=recovered $(2) > $(call recovered_logs,$(1))/$(3).log 2>&1 \
	  || (tail -40 $(call recovered_logs,$(1))/$(3).log; false)
	grep -E "Elapsed|Maximum resident" $(call recovered_logs,$(1))/time_$(3).log
endef

# Each level's moves are planned on its own timing first. Flat timing then
# takes back the moves that the whole design cannot afford, and the rest
# make the recovered database.
# $(1) level
define recovery
$(call recovered,$(1))/plan.odb: $(call results,$(1))/6_final.odb flow/common/recover_vt.tcl flow/common/recovery.mk \
    scripts/leakage_table.py scripts/physical.py constraints/$(1).func.sdc constraints/$(1).shift.sdc $(RECOVER_INPUTS_$(1))
	rm -rf $(addsuffix /asap7/$(1)/recovered,$(addprefix $(FLOW_BUILD)/$(1)/,results logs reports objects))
	mkdir -p $(call recovered,$(1)) $(call recovered_logs,$(1))
	cp $(call results,$(1))/5_route.sdc $(call results,$(1))/6_1_fill.sdc $(call recovered,$(1))/
	$(PYTHON) scripts/leakage_table.py --liberty $(SLOW_LIBS) --out $(call recovered,$(1))/leakage_ss.txt
	cd $(call recovered,$(1)) && DESIGN=$(1) RECOVER_DB=$(call results,$(1))/6_final.odb RECOVER_RESULT=$$@ \
	  RECOVER_DIR=$(call recovered,$(1)) RECOVER_SDC_DIR=$(CURDIR)/constraints \
	  RECOVER_SPEF=$(call results,$(1))/6_final.spef RECOVER_LEAKAGE=$(call recovered,$(1))/leakage_ss.txt \
	  RECOVER_SLOW_LIBS="$(RECOVER_SLOW_$(1))" RECOVER_FAST_LIBS="$(RECOVER_FAST_$(1))" \
	  RECOVER_SETUP_GUARD_PS=$(RECOVER_SETUP_GUARD_PS_$(1)) RECOVER_HOLD_GUARD_PS=$(RECOVER_HOLD_GUARD_PS) \
	  RECOVER_BATCH=$(RECOVER_BATCH) RECOVER_KEEP_PORT_CONES=$(RECOVER_PORT_CONES_$(1)) \
	  RECOVER_GROUPS="$(RECOVER_GROUPS_$(1))" \
	  /usr/bin/time -v -o $(call recovered_logs,$(1))/time_recover.log \
	  $(LAYOUT) -exit -no_splash -threads $(THREADS) $(CURDIR)/flow/common/recover_vt.tcl \
	  > $(call recovered_logs,$(1))/recover.log 2>&1 || (tail -30 $(call recovered_logs,$(1))/recover.log; false)
	grep -E "^recovery:" $(call recovered_logs,$(1))/recover.log
	grep -E "Elapsed|Maximum resident" $(call recovered_logs,$(1))/time_recover.log

$(call recovered,$(1))/6_1_fill.odb: $(call recovered,$(1))/plan.odb $(RECOVERY_FLAT)/undo.tsv flow/common/recover_undo.tcl
	cd $(call recovered,$(1)) && DESIGN=$(1) RECOVER_PLAN=$(call recovered,$(1))/plan.odb \
	  RECOVER_MOVES=$(call recovered,$(1))/moves.tsv RECOVER_UNDO=$(RECOVERY_FLAT)/undo.tsv \
	  RECOVER_KEPT=$(call recovered,$(1))/kept.tsv RECOVER_RESULT=$$@ \
	  $(LAYOUT) -exit -no_splash -threads $(THREADS) $(CURDIR)/flow/common/recover_undo.tcl \
	  > $(call recovered_logs,$(1))/undo.log 2>&1 || (tail -30 $(call recovered_logs,$(1))/undo.log; false)
	grep -E "^recovery:" $(call recovered_logs,$(1))/undo.log

$(call recovered,$(1))/6_final.odb: $(call recovered,$(1))/6_1_fill.odb $(RECOVER_FINISH_$(1))
	$$(call recovered_stage,$(1),do-6_final.sdc do-6_report,final)
	grep -E "^figure" $(call recovered_logs,$(1))/6_report.log

$(call recovered,$(1))/6_final.gds: $(call recovered,$(1))/6_final.odb
	$$(call recovered_stage,$(1),do-gds,gds)
	ls -l $$@
endef

# ------------------------------------------------------------------------------
# Flat timing of the moves
# ------------------------------------------------------------------------------
# Both plans are timed together on the closed netlists and extracted wires of
# the top and its 16 tiles, one session a mode and corner, four side by side.
# Each session undoes the moves near any endpoint that falls under a band and
# below its closed slack. A round passes its undone moves to the next, and
# the rounds end when one undoes nothing.
# $(1) scene, $(2) round
flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

define recovery_flat_scene
(env FLAT_TOP_NETLIST=$(call results,curve_intersector)/6_final.v \
	  FLAT_TOP_SPEF=$(call results,curve_intersector)/6_final.spef \
	  FLAT_LIBS="$(call flat_libs,$(flat_corner))" FLAT_TILE_VIEW=$(flat_view_$(flat_corner)) \
	  FLAT_SDC=$(CURDIR)/constraints/curve_intersector.$(flat_mode).sdc \
	  FLAT_REFERENCE_SDC=$(RECOVERY_FLAT)/$(1).reference.sdc FLAT_TIMER=$(FLAT_TIMER) FLAT_LINK=$(FLAT_LINK) \
	  $(LAYOUT) -exit -no_splash -threads 3 $(CURDIR)/scripts/flat_reference.tcl \
	  > $(RECOVERY_FLAT)/$(1).reference.log 2>&1 && \
	 env RECOVER_SCENE=$(1) RECOVER_LIBS="$(call flat_libs,$(flat_corner))" \
	  RECOVER_TOP_NETLIST=$(call results,curve_intersector)/6_final.v \
	  RECOVER_TILE_NETLIST=$(call results,triangle_tile)/6_final.v \
	  RECOVER_TOP_SPEF=$(call results,curve_intersector)/6_final.spef \
	  RECOVER_TILE_SPEF=$(call results,triangle_tile)/6_final.spef \
	  RECOVER_SDC=$(RECOVERY_FLAT)/$(1).reference.sdc \
	  RECOVER_TILE_MOVES=$(TILE_RECOVERED)/moves.tsv RECOVER_TOP_MOVES=$(TOP_RECOVERED)/moves.tsv \
	  RECOVER_UNDO_IN="$$(ls $(RECOVERY_FLAT)/undo_*.tsv 2>/dev/null)" \
	  RECOVER_UNDO_OUT=$(RECOVERY_FLAT)/round_$${round}_$(1).tsv \
	  RECOVER_SETUP_GUARD_PS=$(RECOVER_SETUP_GUARD_PS) RECOVER_HOLD_GUARD_PS=$(RECOVER_HOLD_GUARD_PS) \
	  RECOVER_TIMER=$(FLAT_TIMER) $(LAYOUT) -exit -no_splash -threads 3 $(CURDIR)/flow/common/recover_flat.tcl \
	  > $(RECOVERY_FLAT)/round_$${round}_$(1).log 2>&1) & pids="$$pids $$!";
endef

$(RECOVERY_FLAT)/undo.tsv: $(TILE_RECOVERED)/plan.odb $(TOP_RECOVERED)/plan.odb $(TILE_VIEW_FILES) \
    flow/common/recover_flat.tcl scripts/flat_reference.tcl flow/common/recovery.mk $(FLAT_TIMER) $(FLAT_LINK)
	rm -rf $(RECOVERY_FLAT)
	mkdir -p $(RECOVERY_FLAT)
	for round in $$(seq 1 $(RECOVERY_FLAT_ROUNDS)); do \
	  pids=""; \
	  $(foreach scene,$(RECOVERY_FLAT_SCENES),$(call recovery_flat_scene,$(scene))) \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  for scene in $(RECOVERY_FLAT_SCENES); do \
	    grep -h -E "^recovery flat:" $(RECOVERY_FLAT)/round_$${round}_$${scene}.log; \
	    test -f $(RECOVERY_FLAT)/round_$${round}_$${scene}.tsv \
	      || { echo "flat recovery of $$scene failed in round $$round"; tail -20 $(RECOVERY_FLAT)/round_$${round}_$${scene}.log; }; \
	  done; \
	  test $$status -eq 0 || exit 1; \
	  cat $(RECOVERY_FLAT)/round_$${round}_*.tsv | sort -u > $(RECOVERY_FLAT)/undo_$${round}.tsv; \
	  if ! test -s $(RECOVERY_FLAT)/undo_$${round}.tsv; then \
	    cat $(RECOVERY_FLAT)/undo_*.tsv > $@; echo "flat recovery: $$(wc -l < $@) moves undone in $$round rounds"; exit 0; \
	  fi; \
	done; \
	echo "flat recovery still undoes moves after $(RECOVERY_FLAT_ROUNDS) rounds"; exit 1

$(eval $(call recovery,triangle_tile))
$(eval $(call recovery,curve_intersector))

recover-tile: $(TILE_RECOVERED)/6_final.gds
recover-top:  $(TOP_RECOVERED)/6_final.gds

# ------------------------------------------------------------------------------
# Views of the recovered tile
# ------------------------------------------------------------------------------
# As for the closed tile: one session a corner, from constraints without
# driving cells or the flow's multicycle paths.
# $(1) corner
define recovered_view
	cd $(FLOW_BUILD)/triangle_tile && DESIGN=triangle_tile RESULTS=$(TILE_RECOVERED) VIEWS=$(TILE_RECOVERED_VIEWS) \
	  VIEW_CORNER=$(1) VIEW_LIBS="$(view_libs_$(1))" FLOW_SCAN_FREE=1 \
	  $(LAYOUT) -exit -no_splash -threads $(THREADS) $(CURDIR)/flow/common/write_views.tcl \
	  > $(call recovered_logs,triangle_tile)/views_$(1).log 2>&1 \
	  || (tail -30 $(call recovered_logs,triangle_tile)/views_$(1).log; false)

endef

$(TILE_RECOVERED_VIEW_FILES) &: $(TILE_RECOVERED)/6_final.odb $(TILE_RECOVERED)/6_final.gds \
                                flow/common/write_views.tcl constraints/triangle_tile.func.sdc
	mkdir -p $(TILE_RECOVERED_VIEWS)
	grep -v -E "^ *(set_driving_cell|set_multicycle_path)" constraints/triangle_tile.func.sdc \
	  > $(TILE_RECOVERED_VIEWS)/triangle_tile.view.sdc
	$(foreach corner,slow typical fast,$(call recovered_view,$(corner)))
	cp $(TILE_RECOVERED)/6_final.gds $(TILE_RECOVERED_VIEWS)/triangle_tile.gds
	cp $(TILE_RECOVERED)/6_final.v $(TILE_RECOVERED_VIEWS)/triangle_tile.v
	ls -l $(TILE_RECOVERED_VIEW_FILES)

views-tile-recovered: $(TILE_RECOVERED_VIEW_FILES)

# ------------------------------------------------------------------------------
# Sign-off of the recovered levels
# ------------------------------------------------------------------------------
# The top's configuration reads the tile's recovered views and its verdict,
# so the tile goes first.
RECOVERY_SIGNOFF_JOBS  := 8
RECOVERY_SIGNOFF_OUT   := build/signoff

# --record, once after a change that moves the figures, writes them to
# runs/signoff.csv instead of comparing with it.
RECOVERY_SIGNOFF_FLAGS ?=

signoff-tile-recovered: recover-tile views-tile-recovered
	mkdir -p $(RECOVERY_SIGNOFF_OUT)
	signoff run signoff/triangle_tile_recovered.toml --out $(RECOVERY_SIGNOFF_OUT)/triangle_tile_recovered \
	  -j $(RECOVERY_SIGNOFF_JOBS) $(RECOVERY_SIGNOFF_FLAGS) > $(RECOVERY_SIGNOFF_OUT)/triangle_tile_recovered.log 2>&1 || true
	tail -4 $(RECOVERY_SIGNOFF_OUT)/triangle_tile_recovered.log
	tail -1 $(RECOVERY_SIGNOFF_OUT)/triangle_tile_recovered.log | grep -q "^SIGNOFF PASS"

signoff-top-recovered: recover-top
	mkdir -p $(RECOVERY_SIGNOFF_OUT)
	signoff run signoff/curve_intersector_recovered.toml --out $(RECOVERY_SIGNOFF_OUT)/curve_intersector_recovered \
	  -j $(RECOVERY_SIGNOFF_JOBS) $(RECOVERY_SIGNOFF_FLAGS) > $(RECOVERY_SIGNOFF_OUT)/curve_intersector_recovered.log 2>&1 || true
	tail -4 $(RECOVERY_SIGNOFF_OUT)/curve_intersector_recovered.log
	tail -1 $(RECOVERY_SIGNOFF_OUT)/curve_intersector_recovered.log | grep -q "^SIGNOFF PASS"

# ------------------------------------------------------------------------------
# Pictures of the recovered levels
# ------------------------------------------------------------------------------
.PHONY: pictures-recovered

define recovered_picture
$(FLOW_BUILD)/$(1)/recovered.png: $(call recovered,$(1))/6_final.odb flow/common/picture.tcl
	$$(call picture,$(1),$(call recovered,$(1))/6_final.def,recovered)
endef

$(foreach level,triangle_tile curve_intersector,$(eval $(call recovered_picture,$(level))))

pictures-recovered: $(FLOW_BUILD)/triangle_tile/recovered.png $(FLOW_BUILD)/curve_intersector/recovered.png
