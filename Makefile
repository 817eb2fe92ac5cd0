# ==============================================================================
# Makefile : synthesis to placement of the tile and the top
# ==============================================================================

include tools/flow.mk
include tools/checks.mk
include tools/sim.mk

TILE := $(FLOW_BUILD)/triangle_tile
TOP  := $(FLOW_BUILD)/curve_intersector

.PHONY: synth-tile synth-top place-tile place-top views-tile pictures \
        def-tile netlist-top early-tile early-top check-tile check-top equivalence-tile ci-tile

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
synth-tile: $(TILE)/synth/netlist.v
synth-top:  $(TOP)/synth/netlist.v
place-tile: $(TILE)/placed.def
views-tile: $(TILE_VIEWS)/triangle_tile_slow.lib
place-top:  $(TOP)/placed.def
pictures:   $(TILE)/layout.png $(TOP)/layout.png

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
