# ==============================================================================
# Makefile : synthesis to GDS of the tile and the top
# ==============================================================================

include tools/flow.mk
include tools/checks.mk
include tools/sim.mk
include tools/recovery.mk
include tools/handoff.mk
include tools/eco.mk

TILE := $(FLOW_BUILD)/triangle_tile
TOP  := $(FLOW_BUILD)/curve_intersector

.PHONY: synth-tile synth-top place-tile place-top views-tile pictures \
        def-tile netlist-top early-tile early-top check-tile check-top equivalence-tile ci-tile \
        cts-tile grt-tile route-tile final-tile gds-tile layout-tile \
        cts-top grt-top route-top final-top gds-top layout-top \
        signoff signoff-tile signoff-top project-checks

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

# ------------------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------------------
# Every level is rebuilt to GDS from the committed sources, then judged whole
# by the sign-off command, the tile first, since the top reads its verdict.
# The Vt recovery of both levels is judged the same way, and the project's
# own checks follow on the recovered databases. Each step runs to
# the end, and the target fails unless every level says SIGNOFF PASS and
# every check passes.
SIGNOFF_JOBS := 8
SIGNOFF_OUT  := build/signoff

signoff-tile: layout-tile
	signoff run signoff/triangle_tile.toml --out $(SIGNOFF_OUT)/triangle_tile -j $(SIGNOFF_JOBS) \
	  > $(SIGNOFF_OUT)/triangle_tile.log 2>&1 || true
	tail -4 $(SIGNOFF_OUT)/triangle_tile.log
	tail -1 $(SIGNOFF_OUT)/triangle_tile.log | grep -q "^SIGNOFF PASS"

signoff-top: layout-top
	signoff run signoff/curve_intersector.toml --out $(SIGNOFF_OUT)/curve_intersector -j $(SIGNOFF_JOBS) \
	  > $(SIGNOFF_OUT)/curve_intersector.log 2>&1 || true
	tail -4 $(SIGNOFF_OUT)/curve_intersector.log
	tail -1 $(SIGNOFF_OUT)/curve_intersector.log | grep -q "^SIGNOFF PASS"

# The recovered layouts, which are the released ones, take the same checks,
# and the Vt report also holds RVT to its floor there.
RECOVERED_CHECKS := VT_RECOVERED=1 VT_TILE_DEF=$(TILE_RECOVERED)/6_final.def VT_TOP_DEF=$(TOP_RECOVERED)/6_final.def \
                    SCAN_TILE_DEF=$(TILE_RECOVERED)/6_final.def SCAN_TILE_NETLIST=$(TILE_RECOVERED)/6_final.v \
                    SCAN_TOP_DEF=$(TOP_RECOVERED)/6_final.def SCAN_TOP_NETLIST=$(TOP_RECOVERED)/6_final.v \
                    CLOCK_DB_TILE=$(TILE_RECOVERED)/6_final.odb CLOCK_DB_TOP=$(TOP_RECOVERED)/6_final.odb \
                    CLOCK_SPEF_TILE=$(TILE_RECOVERED)/6_final.spef CLOCK_SPEF_TOP=$(TOP_RECOVERED)/6_final.spef \
                    XCHECK_TILE_NETLIST=$(TILE_RECOVERED)/6_final.v XCHECK_TOP_NETLIST=$(TOP_RECOVERED)/6_final.v \
                    FLAT_TILE_OUT=$(CURDIR)/build/signoff/triangle_tile_recovered \
                    FLAT_TOP_OUT=$(CURDIR)/build/signoff/curve_intersector_recovered \
                    TILE_VIEWS=$(TILE_RECOVERED_VIEWS)

# Utilization and the floorplan targets are judged on the placed layouts.
# Each check also runs once on a bad input, which it must fail.
PROJECT_CHECKS := check-floorplan-tile check-floorplan-top scan-shift-tile scan-shift-top \
                  xcheck-top xcheck-netlist-tile xcheck-netlist-top vt-tile vt-top \
                  clock-report-tile clock-report-top flat-timing \
                  check-floorplan-faults scan-shift-fault xcheck-top-fault xcheck-netlist-fault \
                  vt-fault clock-report-fault flat-timing-fault

# The floorplan checks read the placed DEFs, which the layout targets leave
# unwritten. The other checks read the recovered layouts.
project-checks: $(TILE)/placed.def $(TOP)/placed.def
	status=0; \
	for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(RECOVERED_CHECKS) > build/checks/$$check.make.log 2>&1; \
	  then echo "PASS $$check"; else echo "FAIL $$check"; status=1; fi; \
	done; \
	exit $$status

# The closed levels are judged first, then the recovered ones, then the top
# after the hit counter ECO, which release 1.2 hands off.
signoff:
	mkdir -p $(SIGNOFF_OUT) build/checks
	status=0; \
	for step in signoff-tile signoff-top signoff-tile-recovered signoff-top-recovered project-checks \
	            signoff-top-eco project-checks-eco; do \
	  if $(MAKE) --no-print-directory $$step > build/checks/$$step.make.log 2>&1; \
	  then echo "PASS $$step"; else echo "FAIL $$step"; status=1; fi; \
	  tail -3 build/checks/$$step.make.log; \
	done; \
	exit $$status
