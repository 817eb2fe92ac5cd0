# ==============================================================================
# checks.mk : floorplan, scan, Vt and clock checks of both levels
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
PYTHON          ?= python3
CHECK_LAYOUT    := $(shell command -v laypnr)
CHECK_THREADS   := 4
CHECK_TIMEOUT   := timeout 900
CHECKS          := $(CURDIR)/build/checks

FLOW_BUILD      ?= $(CURDIR)/build/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR         ?= $(PLATFORM_DIR)/lib/NLDM
SRAM            ?= fakeram7_64x256
TILE_VIEWS      ?= $(FLOW_BUILD)/triangle_tile/views

# The top's outline counts the tiles at their routed cell area, as its floorplan does
TILE_AREA_FILE  ?= $(TILE_VIEWS)/cell_area.txt

check_results    = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
corner_libs      = $(foreach vt,L R SL,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
                     $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)VT_$(1)_nldm_*.lib*)))

CHECK_SLOW_LIBS    := $(call corner_libs,SS)
CHECK_TYPICAL_LIBS := $(call corner_libs,TT)
CHECK_CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                      $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MACRO_LEFS   := $(PLATFORM_DIR)/lef/$(SRAM).lef $(TILE_VIEWS)/triangle_tile.lef

# The checks read the placed databases as they stand and never start a
# layout run, so a missing DEF fails the check.
TILE_DEF        ?= $(FLOW_BUILD)/triangle_tile/placed.def
TOP_DEF         ?= $(FLOW_BUILD)/curve_intersector/placed.def
TILE_NETLIST    ?= $(FLOW_BUILD)/triangle_tile/synth/netlist.v
TOP_NETLIST     ?= $(FLOW_BUILD)/curve_intersector/synth/netlist.v

.PHONY: check-floorplan-tile check-floorplan-top check-floorplan-faults \
        vt-tile vt-top vt-fault clock-report-tile clock-report-top clock-report-fault

# Each check keeps its log, shows it and returns its status.
# $(1) log name, $(2) command
define checked
	mkdir -p $(CHECKS)
	$(CHECK_TIMEOUT) $(2) > $(CHECKS)/$(1).log 2>&1 || (cat $(CHECKS)/$(1).log; false)
	cat $(CHECKS)/$(1).log
endef

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------
check-floorplan-tile:
	$(call checked,floorplan_tile,$(PYTHON) scripts/check_floorplan.py --level tile \
	  --def $(TILE_DEF) --netlist $(TILE_NETLIST) --settings flow/triangle_tile/config.mk \
	  --lef $(CHECK_CELL_LEFS) --liberty $(CHECK_SLOW_LIBS))

check-floorplan-top:
	$(call checked,floorplan_top,$(PYTHON) scripts/check_floorplan.py --level top \
	  --def $(TOP_DEF) --tile-def $(TILE_DEF) --tile-area $$(cat $(TILE_AREA_FILE)) --netlist $(TOP_NETLIST) \
	  --settings flow/curve_intersector/config.mk \
	  --lef $(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS) --liberty $(CHECK_SLOW_LIBS))

check-floorplan-faults:
	$(call checked,floorplan_faults,$(PYTHON) tests/faults/floorplan_faults.py \
	  --work $(CHECKS)/faults --tile-def $(TILE_DEF) --tile-area $$(cat $(TILE_AREA_FILE)) --top-def $(TOP_DEF) \
	  --tile-settings flow/triangle_tile/config.mk --top-settings flow/curve_intersector/config.mk \
	  --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST) \
	  --lef $(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS) --liberty $(CHECK_SLOW_LIBS) \
	  --threads $(CHECK_THREADS))

# ------------------------------------------------------------------------------
# Vt mix and leakage
# ------------------------------------------------------------------------------
# VT_RECOVERED=1 also holds RVT to its floor, as after recovery.
VT_TILE_DEF     ?= $(TILE_DEF)
VT_TOP_DEF      ?= $(TOP_DEF)
VT_OPTIONS       = $(if $(VT_RECOVERED),--recovered)

# A fault run gives its own log name, so that it leaves the real report.
VT_TILE_LOG     ?= vt_tile

vt-tile:
	$(call checked,$(VT_TILE_LOG),$(PYTHON) scripts/vt_report.py --partition tile \
	  --def $(VT_TILE_DEF) --lef $(CHECK_CELL_LEFS) \
	  --slow-liberty $(CHECK_SLOW_LIBS) --typical-liberty $(CHECK_TYPICAL_LIBS) $(VT_OPTIONS))

vt-top:
	$(call checked,vt_top,$(PYTHON) scripts/vt_report.py --partition "top's own logic" \
	  --def $(VT_TOP_DEF) --lef $(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS) \
	  --slow-liberty $(CHECK_SLOW_LIBS) --typical-liberty $(CHECK_TYPICAL_LIBS) $(VT_OPTIONS))

# Every cell of a copy of the tile's DEF turned to SLVT must fail the limit.
vt-fault:
	mkdir -p $(CHECKS)/vt_fault
	sed -E 's/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' $(VT_TILE_DEF) > $(CHECKS)/vt_fault/all_slvt.def
	! $(MAKE) --no-print-directory vt-tile VT_TILE_DEF=$(CHECKS)/vt_fault/all_slvt.def VT_TILE_LOG=vt_fault/vt_tile
	grep -E "^violation: slvt: 100.0 % of cells" $(CHECKS)/vt_fault/vt_tile.log

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The latest database of a level that holds a clock tree, or none.
clock_db = $(firstword $(wildcard $(addprefix $(call check_results,$(1))/,\
             6_final.odb 5_3_fillcell.odb 5_2_route.odb 5_1_grt.odb 4_cts.odb)))

CLOCK_DB_TILE   ?= $(call clock_db,triangle_tile)
CLOCK_DB_TOP    ?= $(call clock_db,curve_intersector)

# Extracted parasitics of each level, when given, in place of the estimate
CLOCK_SPEF_TILE ?=
CLOCK_SPEF_TOP  ?=

# Port registers of the top within this many ps of their mean (Specification,
# Clocks)
CLOCK_PORT_LIMIT_TOP ?= 45

# A fault run gives its own log suffix, so that it leaves the real reports.
CLOCK_LOG_SUFFIX ?=

# $(1) level, $(2) database, $(3) extra libraries, $(4) port patterns, $(5) limit,
# $(6) parasitics
define clock_report
	@test -n "$(CHECK_LAYOUT)" || (echo "error: the layout tool laypnr is not on PATH"; false)
	@test -n "$(2)" || (echo "error: no database with a clock tree under $(call check_results,$(1))"; false)
	$(call checked,clock_$(1)$(CLOCK_LOG_SUFFIX),env CLOCK_DB=$(2) CLOCK_SDC=constraints/$(1).func.sdc \
	  CLOCK_LIBS="$(CHECK_SLOW_LIBS) $(3)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  CLOCK_PORTS="$(4)" CLOCK_PORT_LIMIT_PS=$(5) CLOCK_SPEF=$(6) \
	  $(CHECK_LAYOUT) -exit -no_splash -threads $(CHECK_THREADS) scripts/clock_report.tcl)
	grep -q "^clock report passed" $(CHECKS)/clock_$(1)$(CLOCK_LOG_SUFFIX).log
endef

clock-report-tile:
	$(call clock_report,triangle_tile,$(CLOCK_DB_TILE),,tri_* ray_* hit_*,,$(CLOCK_SPEF_TILE))

clock-report-top:
	$(call clock_report,curve_intersector,$(CLOCK_DB_TOP),\
	  $(TILE_VIEWS)/triangle_tile_slow.lib $(LIB_DIR)/$(SRAM).lib,job_* fill_* res_*,$(CLOCK_PORT_LIMIT_TOP),$(CLOCK_SPEF_TOP))

# The placed tile, before its tree, must fail for want of a tree, and the
# routed top must fail a port register limit of 5 ps.
clock-report-fault:
	! $(MAKE) --no-print-directory clock-report-tile CLOCK_DB_TILE=$(call check_results,triangle_tile)/3_place.odb \
	  CLOCK_LOG_SUFFIX=_fault
	grep -E "^violation: clock clk has no tree" $(CHECKS)/clock_triangle_tile_fault.log
	! $(MAKE) --no-print-directory clock-report-top CLOCK_PORT_LIMIT_TOP=5 CLOCK_LOG_SUFFIX=_fault
	grep -E "^violation: port register .* over 5 ps" $(CHECKS)/clock_curve_intersector_fault.log

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# The sign-off outputs of both levels. Point these at another folder (such as
# a frozen copy of a layout) to time that instead.
SIGNOFF_BUILD      ?= $(CURDIR)/build/signoff
FLAT_TILE_OUT      ?= $(SIGNOFF_BUILD)/triangle_tile
FLAT_TOP_OUT       ?= $(SIGNOFF_BUILD)/curve_intersector
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_TILE_NETLIST  ?= $(FLAT_TILE_OUT)/layout/final.v
FLAT_TOP_SPEF_SS   ?= $(FLAT_TOP_OUT)/parasitics/SS.spef
FLAT_TOP_SPEF_FF   ?= $(FLAT_TOP_OUT)/parasitics/FF.spef
FLAT_TILE_SPEF_SS  ?= $(FLAT_TILE_OUT)/parasitics/SS.spef
FLAT_TILE_SPEF_FF  ?= $(FLAT_TILE_OUT)/parasitics/FF.spef
FLAT_FAULTS        := $(CHECKS)/flat_faults

# The layout tool times the flat design with sign-off's timing model.
FLAT_TIMER         := $(CURDIR)/tools/signoff_timer.tcl

# Linking fails on any cell that no Liberty file or netlist holds.
FLAT_LINK          := $(CURDIR)/tools/flat_link.tcl

# The kit's 2025 release of the FF RVT SIMPLE cells repeats the 2021 cells,
# so it stays out.
flat_libs          = $(filter-out %_250407.lib.gz,$(call corner_libs,$(1))) $(LIB_DIR)/$(SRAM).lib

.PHONY: flat-timing flat-timing-fault

# The first session sets the port budgets on the top with the tile's view
# and writes them out, the second times the flat design with them.
# $(1) mode, $(2) corner, $(3) log name, $(4) further settings
flat_view_SS = $(TILE_VIEWS)/triangle_tile_slow.lib
flat_view_FF = $(TILE_VIEWS)/triangle_tile_fast.lib

define flat_run
echo "flat timing: $(1) at $(2), log $(CHECKS)/$(3).log"; \
	(env FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
	  FLAT_LIBS="$(call flat_libs,$(2))" FLAT_TILE_VIEW=$(flat_view_$(2)) \
	  FLAT_SDC=constraints/curve_intersector.$(1).sdc FLAT_REFERENCE_SDC=$(CHECKS)/$(3).reference.sdc \
	  FLAT_TIMER=$(FLAT_TIMER) FLAT_LINK=$(FLAT_LINK) $(4) \
	  $(CHECK_TIMEOUT) $(CHECK_LAYOUT) -exit -no_splash -threads $(CHECK_THREADS) scripts/flat_reference.tcl \
	  > $(CHECKS)/$(3).log 2>&1 && \
	 env FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(2)) \
	  FLAT_LIBS="$(call flat_libs,$(2))" FLAT_SDC=$(CHECKS)/$(3).reference.sdc FLAT_TIMER=$(FLAT_TIMER) FLAT_LINK=$(FLAT_LINK) \
	  FLAT_CORNER=$(2) FLAT_MODE=$(1) FLAT_OMIT_SPEF= $(filter-out FLAT_SDC=%,$(4)) \
	  $(CHECK_TIMEOUT) /usr/bin/time -v -o $(CHECKS)/$(3).time \
	  $(CHECK_LAYOUT) -exit -no_splash -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
	  >> $(CHECKS)/$(3).log 2>&1; echo "exit status $$?" >> $(CHECKS)/$(3).log)
endef

# $(1) log names: the summary, run time and peak memory of each run
flat_summary = for run in $(1); do \
	  grep -E "^flat (timing|func|shift)|^exit status" $(CHECKS)/$$run.log || echo "$$run: no summary"; \
	  grep -hE "Elapsed|Maximum resident" $(CHECKS)/$$run.time || true; \
	done

define flat_layout_tool
	@test -n "$(CHECK_LAYOUT)" || (echo "error: the layout tool laypnr is not on PATH"; false)
	mkdir -p $(CHECKS) $(FLAT_FAULTS)
endef

# Two sessions run side by side, one a corner, each in about 2.5 GB.
flat-timing:
	$(flat_layout_tool)
	rm -f $(CHECKS)/flat_func_*.log $(CHECKS)/flat_shift_*.log
	@$(call flat_run,func,SS,flat_func_SS) & $(call flat_run,func,FF,flat_func_FF) & wait
	@$(call flat_run,shift,SS,flat_shift_SS) & $(call flat_run,shift,FF,flat_shift_FF) & wait
	$(call flat_summary,flat_func_SS flat_func_FF flat_shift_SS flat_shift_FF)
	for run in func_SS func_FF shift_SS shift_FF; do \
	  grep -q "^flat timing passed" $(CHECKS)/flat_$$run.log && grep -q "^exit status 0" $(CHECKS)/flat_$$run.log \
	    || { echo "flat timing of $$run failed"; exit 1; }; \
	done

# Each fault must fail the check with its own reason.
flat-timing-fault:
	$(flat_layout_tool)
	rm -f $(CHECKS)/flat_fault_*.log
	sed 's/get_ports {scan_en test_mode}/get_ports {scan_en test_mod}/' constraints/curve_intersector.func.sdc \
	  > $(FLAT_FAULTS)/misnamed.func.sdc
	grep -q "test_mod}" $(FLAT_FAULTS)/misnamed.func.sdc
	@$(call flat_run,func,SS,flat_fault_spef,FLAT_OMIT_SPEF=u_tile_3) & \
	  $(call flat_run,func,SS,flat_fault_sdc,FLAT_SDC=$(FLAT_FAULTS)/misnamed.func.sdc) & wait
	@$(call flat_run,func,SS,flat_fault_file,FLAT_TILE_SPEF=$(FLAT_FAULTS)/missing.spef)
	$(call flat_summary,flat_fault_spef flat_fault_sdc flat_fault_file)
	grep -q "^flat timing failed: .*nets without parasitics" $(CHECKS)/flat_fault_spef.log
	grep -q "^flat timing failed: .*warnings in the SDC" $(CHECKS)/flat_fault_sdc.log
	grep -q "^flat timing failed: cannot read .*missing.spef" $(CHECKS)/flat_fault_file.log
	! grep -q "^exit status 0" $(CHECKS)/flat_fault_spef.log $(CHECKS)/flat_fault_sdc.log $(CHECKS)/flat_fault_file.log
	@echo "flat timing faults failed as expected"
