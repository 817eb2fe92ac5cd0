# ==============================================================================
# Makefile : synthesis to GDS of the tile and the top
# ==============================================================================

include tools/flow.mk
include tools/checks.mk
include tools/sim.mk

TILE := $(FLOW_BUILD)/triangle_tile
TOP  := $(FLOW_BUILD)/curve_intersector

.PHONY: synth-tile synth-top place-tile place-top views-tile pictures \
        def-tile netlist-top early-tile early-top check-tile check-top equivalence-tile ci-tile \
        cts-tile grt-tile route-tile final-tile gds-tile layout-tile \
        cts-top grt-top route-top final-top gds-top layout-top

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
synth-tile: $(TILE)/synth/netlist.v
synth-top:  $(TOP)/synth/netlist.v
place-tile: $(TILE)/placed.def
place-top:  $(TOP)/placed.def
pictures:   $(TILE)/layout.png $(TOP)/layout.png $(TILE)/final.png $(TOP)/final.png $(TOP)/congestion.png

# ------------------------------------------------------------------------------
# Stages after placement
# ------------------------------------------------------------------------------
# Each stage goes on from the database of the one before, and runs only when
# that database, its own settings or its hooks have changed.
cts-tile:    $(TILE_RESULTS)/4_cts.odb
grt-tile:    $(TILE_RESULTS)/5_1_grt.odb
route-tile:  $(TILE_RESULTS)/5_2_route.odb
final-tile:  $(TILE_RESULTS)/6_final.odb
gds-tile:    $(TILE_RESULTS)/6_final.gds
views-tile:  $(TILE_VIEW_FILES)
layout-tile: gds-tile views-tile $(TILE)/final.png

cts-top:     $(TOP_RESULTS)/4_cts.odb
grt-top:     $(TOP_RESULTS)/5_1_grt.odb
route-top:   $(TOP_RESULTS)/5_2_route.odb
final-top:   $(TOP_RESULTS)/6_final.odb
gds-top:     $(TOP_RESULTS)/6_final.gds
layout-top:  gds-top $(TOP)/final.png $(TOP)/congestion.png

# ------------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ------------------------------------------------------------------------------
def-tile:    $(TILE)/placed.def
netlist-top: $(TOP)/synth/netlist.v

early-tile: def-tile
	signoff run signoff/triangle_tile.toml --early $(TILE)/placed.def \
	  --out build/signoff/triangle_tile.early -j $(THREADS)

early-top: netlist-top
	signoff run signoff/curve_intersector.toml --early $(TOP)/synth/netlist.v \
	  --out build/signoff/curve_intersector.early -j $(THREADS)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
check-tile:   $(TILE)/check.log
check-top:    $(TOP)/check.log
equivalence-tile: $(EQ_DIR)/pass

ci-tile: check-tile equivalence-tile
