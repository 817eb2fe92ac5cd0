# ==============================================================================
# sim.mk : scan shift and reset X runs in the simulator
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
SIMULATOR       := poppy
SIM_THREADS     := 4
SIM_TIMEOUT     := timeout 1800
SIM_SEED        ?= 1
PYTHON          ?= python3
CHECKS          ?= $(CURDIR)/build/checks

FLOW_BUILD      ?= $(CURDIR)/build/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR         ?= $(PLATFORM_DIR)/lib/NLDM
SRAM            ?= fakeram7_64x256
TILE_VIEWS      ?= $(FLOW_BUILD)/triangle_tile/views

CELL_MODELS     := $(PLATFORM_DIR)/verilog/stdcell
SIM_SLOW_LIBS   := $(foreach vt,L R SL,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
                     $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)VT_SS_nldm_*.lib*)))
SIM_LEFS        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/$(SRAM).lef

# The stitched netlist and the DEF written with it, from the latest layout
SCAN_TILE_DEF     ?= $(FLOW_BUILD)/triangle_tile/placed.def
SCAN_TILE_NETLIST ?= $(FLOW_BUILD)/triangle_tile/placed.v
SCAN_TOP_DEF      ?= $(FLOW_BUILD)/curve_intersector/placed.def
SCAN_TOP_NETLIST  ?= $(FLOW_BUILD)/curve_intersector/placed.v

.PHONY: scan-shift-tile scan-shift-top scan-shift-fault xcheck-top xcheck-top-fault \
        xcheck-netlist-tile xcheck-netlist-top xcheck-netlist-fault

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# $(1) run folder, $(2) level and DEF options, $(3) netlists, $(4) macro LEFs,
# $(5) macro models
define scan_chains
	rm -rf $(1) && mkdir -p $(1)
	$(SIM_TIMEOUT) $(PYTHON) scripts/scan_shift.py $(2) --netlist $(3) --models $(CELL_MODELS) \
	  --lef $(SIM_LEFS) $(4) --liberty $(SIM_SLOW_LIBS) $(if $(5),--macro-models $(5)) --work $(1) \
	  > $(1)/chains.log 2>&1 || (cat $(1)/chains.log; false)
	tail -1 $(1)/chains.log
endef

# $(1) run folder
scan_run = $(SIM_TIMEOUT) $(SIMULATOR) sim -f $(1)/files.f scripts/scan_shift_tb.sv --top scan_shift_tb \
             -nospecify --seed $(SIM_SEED) --threads $(SIM_THREADS) > $(1)/sim.log 2>&1

scan-shift-tile:
	$(call scan_chains,$(CHECKS)/scan_tile,--level tile --def $(SCAN_TILE_DEF),$(SCAN_TILE_NETLIST))
	$(call scan_run,$(CHECKS)/scan_tile) || (tail -20 $(CHECKS)/scan_tile/sim.log; false)
	cat $(CHECKS)/scan_tile/sim.log
	grep -q "^scan shift passed" $(CHECKS)/scan_tile/sim.log

scan-shift-top:
	$(call scan_chains,$(CHECKS)/scan_top,--level top --def $(SCAN_TOP_DEF) --tile-def $(SCAN_TILE_DEF),\
	  $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),$(TILE_VIEWS)/triangle_tile.lef,$(PLATFORM_DIR)/verilog/$(SRAM).sv)
	$(call scan_run,$(CHECKS)/scan_top) || (tail -20 $(CHECKS)/scan_top/sim.log; false)
	cat $(CHECKS)/scan_top/sim.log
	grep -q "^scan shift passed" $(CHECKS)/scan_top/sim.log

# The tile's expected chains come from its DEF, while the simulated netlist
# has one scan input tied low. The run must fail and name a chain.
scan-shift-fault:
	mkdir -p $(CHECKS)
	$(PYTHON) tests/faults/break_chain.py --netlist $(SCAN_TILE_NETLIST) --out $(CHECKS)/broken_tile.v
	$(call scan_chains,$(CHECKS)/scan_fault,--level tile --def $(SCAN_TILE_DEF),$(CHECKS)/broken_tile.v)
	! $(call scan_run,$(CHECKS)/scan_fault)
	grep -E "^violation: chain [0-9]+ " $(CHECKS)/scan_fault/sim.log
	grep -q "scan shift FAILED" $(CHECKS)/scan_fault/sim.log

# ------------------------------------------------------------------------------
# Unknown control outputs after reset
# ------------------------------------------------------------------------------
XCHECK_RTL      := $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                   $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_MODELS   := model/$(SRAM).sv -v $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v)

# $(1) run folder, $(2) RTL files
xcheck_run = $(SIM_TIMEOUT) $(SIMULATOR) sim $(2) $(XCHECK_MODELS) scripts/xcheck_tb.sv \
               --top xcheck_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) > $(1)/sim.log 2>&1

xcheck-top:
	mkdir -p $(CHECKS)/xcheck_top
	$(call xcheck_run,$(CHECKS)/xcheck_top,$(XCHECK_RTL)) || (tail -30 $(CHECKS)/xcheck_top/sim.log; false)
	grep -E "^(xcheck|violation)" $(CHECKS)/xcheck_top/sim.log
	grep -q "^xcheck passed" $(CHECKS)/xcheck_top/sim.log

# The same run on a copy of the RTL in which res_valid has no reset
xcheck-top-fault:
	$(PYTHON) tests/faults/remove_reset.py --rtl rtl --work $(CHECKS)/xcheck_fault/rtl
	! $(call xcheck_run,$(CHECKS)/xcheck_fault,$(addprefix $(CHECKS)/xcheck_fault/,$(XCHECK_RTL)))
	grep -m 3 -E "^violation: res_valid is [xz]" $(CHECKS)/xcheck_fault/sim.log
	grep -q "xcheck FAILED" $(CHECKS)/xcheck_fault/sim.log

# ------------------------------------------------------------------------------
# Unknown control outputs after reset, routed netlists
# ------------------------------------------------------------------------------
XCHECK_TILE_NETLIST    ?= $(FLOW_BUILD)/triangle_tile/results/asap7/triangle_tile/base/6_final.v
XCHECK_TOP_NETLIST     ?= $(FLOW_BUILD)/curve_intersector/results/asap7/curve_intersector/base/6_final.v
XCHECK_NETLIST_TIMEOUT := timeout 600
XCHECK_FAULT           := $(CHECKS)/xcheck_netlist_fault

# $(1) run folder, $(2) top module, $(3) netlists, $(4) macro models
define xcheck_netlist_files
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) scripts/xcheck_netlist.py --top $(2) --netlist $(3) --models $(CELL_MODELS) \
	  $(if $(4),--macro-models $(4)) --work $(1) > $(1)/files.log 2>&1 || (cat $(1)/files.log; false)
	cat $(1)/files.log
endef

# $(1) run folder, $(2) testbench
xcheck_netlist_run = $(XCHECK_NETLIST_TIMEOUT) /usr/bin/time -v -o $(1)/sim.time \
                       $(SIMULATOR) sim -f $(1)/files.f scripts/$(2).sv --top $(2) -nospecify \
                       --seed $(SIM_SEED) --threads $(SIM_THREADS) > $(1)/sim.log 2>&1

# $(1) run folder
define xcheck_netlist_verdict
	grep -E "^(xcheck|violation)" $(1)/sim.log
	grep -hE "Elapsed|Maximum resident" $(1)/sim.time
	grep -q "^xcheck passed" $(1)/sim.log
endef

xcheck-netlist-tile:
	$(call xcheck_netlist_files,$(CHECKS)/xcheck_netlist_tile,triangle_tile,$(XCHECK_TILE_NETLIST))
	$(call xcheck_netlist_run,$(CHECKS)/xcheck_netlist_tile,xcheck_tile_tb) \
	  || (tail -30 $(CHECKS)/xcheck_netlist_tile/sim.log; false)
	$(call xcheck_netlist_verdict,$(CHECKS)/xcheck_netlist_tile)

xcheck-netlist-top:
	$(call xcheck_netlist_files,$(CHECKS)/xcheck_netlist_top,curve_intersector,\
	  $(XCHECK_TOP_NETLIST) $(XCHECK_TILE_NETLIST),model/$(SRAM).sv)
	$(call xcheck_netlist_run,$(CHECKS)/xcheck_netlist_top,xcheck_tb) \
	  || (tail -30 $(CHECKS)/xcheck_netlist_top/sim.log; false)
	$(call xcheck_netlist_verdict,$(CHECKS)/xcheck_netlist_top)

# The flop behind hit_valid in a copy of the tile, and the one behind
# res_valid in a copy of the top, take D from their own state. Both runs
# must fail on that output.
xcheck-netlist-fault:
	rm -rf $(XCHECK_FAULT) && mkdir -p $(XCHECK_FAULT)
	$(PYTHON) tests/faults/hold_output_flop.py --netlist $(XCHECK_TILE_NETLIST) --port hit_valid \
	  --out $(XCHECK_FAULT)/triangle_tile.v
	$(call xcheck_netlist_files,$(XCHECK_FAULT)/tile,triangle_tile,$(XCHECK_FAULT)/triangle_tile.v)
	! $(call xcheck_netlist_run,$(XCHECK_FAULT)/tile,xcheck_tile_tb)
	grep -m 3 -E "^violation: hit_valid is [xz]" $(XCHECK_FAULT)/tile/sim.log
	grep -q "xcheck FAILED" $(XCHECK_FAULT)/tile/sim.log
	$(PYTHON) tests/faults/hold_output_flop.py --netlist $(XCHECK_TOP_NETLIST) --port res_valid \
	  --out $(XCHECK_FAULT)/curve_intersector.v
	$(call xcheck_netlist_files,$(XCHECK_FAULT)/top,curve_intersector,\
	  $(XCHECK_FAULT)/curve_intersector.v $(XCHECK_TILE_NETLIST),model/$(SRAM).sv)
	! $(call xcheck_netlist_run,$(XCHECK_FAULT)/top,xcheck_tb)
	grep -m 3 -E "^violation: res_valid is [xz]" $(XCHECK_FAULT)/top/sim.log
	grep -q "xcheck FAILED" $(XCHECK_FAULT)/top/sim.log
