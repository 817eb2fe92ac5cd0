# ==============================================================================
# handoff.mk : views of the released design for chip integration
# ==============================================================================

.PHONY: handoff handoff-faults handoff-read-fault

# ------------------------------------------------------------------------------
# Released design
# ------------------------------------------------------------------------------
# HANDOFF_VARIANT=recovered takes the Vt-recovered layouts, their tile views
# and their sign-off runs. Each folder can also be given on its own.
HANDOFF_VARIANT      ?= base
handoff_suffix        = $(if $(filter base,$(HANDOFF_VARIANT)),,_$(HANDOFF_VARIANT))

HANDOFF_TILE_RESULTS ?= $(FLOW_BUILD)/triangle_tile/results/asap7/triangle_tile/$(HANDOFF_VARIANT)
HANDOFF_TOP_RESULTS  ?= $(FLOW_BUILD)/curve_intersector/results/asap7/curve_intersector/$(HANDOFF_VARIANT)
HANDOFF_TILE_VIEWS   ?= $(FLOW_BUILD)/triangle_tile/views$(handoff_suffix)
HANDOFF_TILE_SIGNOFF ?= $(CURDIR)/build/signoff/triangle_tile$(handoff_suffix)
HANDOFF_TOP_SIGNOFF  ?= $(CURDIR)/build/signoff/curve_intersector$(handoff_suffix)

# ------------------------------------------------------------------------------
# Tools and folders
# ------------------------------------------------------------------------------
# The layout tool writes the top's views. OpenROAD resolves the constraints,
# since the layout tool's session picked other reference registers than
# sign-off for the same layout. OpenSTA reads every view back.
HANDOFF_LAYOUT   := $(shell command -v laypnr)
HANDOFF_RESOLVER := $(shell command -v openroad)
HANDOFF_READER   := $(shell command -v sta)
HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),python3)
HANDOFF_THREADS  := 4
HANDOFF_TIMEOUT  := timeout 1200

HANDOFF          := $(CURDIR)/build/handoff
HANDOFF_WORK     := $(CURDIR)/build/handoff_work

HANDOFF_TILE_DESIGN := triangle_tile
HANDOFF_TOP_DESIGN  := curve_intersector
HANDOFF_LEVELS      := $(HANDOFF_TILE_DESIGN) $(HANDOFF_TOP_DESIGN)
HANDOFF_MODES       := func shift
HANDOFF_CORNERS     := SS FF

handoff_results_$(HANDOFF_TILE_DESIGN) = $(HANDOFF_TILE_RESULTS)
handoff_results_$(HANDOFF_TOP_DESIGN)  = $(HANDOFF_TOP_RESULTS)
handoff_signoff_$(HANDOFF_TILE_DESIGN) = $(HANDOFF_TILE_SIGNOFF)
handoff_signoff_$(HANDOFF_TOP_DESIGN)  = $(HANDOFF_TOP_SIGNOFF)

# Flow corner names of each sign-off corner
handoff_flow_SS  := slow
handoff_flow_TT  := typical
handoff_flow_FF  := fast

# The kit's clock gates condition the falling arc from CLK to GCLK on their
# enables, and OpenSTA then passes no clock edge through a gate whose test
# enable is held at 1. In shift mode every register behind a gate would go
# unclocked, so the timing sessions read copies of the sequential libraries
# without that condition, as sign-off times them.
HANDOFF_KIT      := $(HANDOFF_WORK)/kit
handoff_kit_lib   = $(if $(findstring _SEQ_,$(notdir $(1))),$(HANDOFF_KIT)/$(notdir $(1)),$(1))
handoff_kit_SS    = $(foreach lib,$(SLOW_LIBS),$(call handoff_kit_lib,$(lib)))
handoff_kit_FF    = $(foreach lib,$(FAST_LIBS),$(call handoff_kit_lib,$(lib)))
HANDOFF_KIT_SEQ  := $(filter %.lib,$(foreach lib,$(SLOW_LIBS) $(FAST_LIBS),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib))))

# Each copy must lose exactly one condition in each of the ten gates.
define handoff_kit_copies
	mkdir -p $(HANDOFF_KIT)
	for lib in $(HANDOFF_KIT_SEQ); do \
	  awk '/^ *timing *\(\)/ {fall = 0} /timing_type : combinational_fall;/ {fall = 1} \
	    fall && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ {next} {print}' $$lib > $(HANDOFF_KIT)/$$(basename $$lib) || exit 1; \
	  removed=$$(( $$(wc -l < $$lib) - $$(wc -l < $(HANDOFF_KIT)/$$(basename $$lib)) )); \
	  test $$removed = 10 || { echo "error: $$removed clock gate conditions taken from $$lib, not 10"; exit 1; }; \
	done
endef

HANDOFF_SRAM_LIB := $(LIB_DIR)/$(SRAM).lib
HANDOFF_SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM).lef

# Libraries of a level at a corner: the top reads the tile's view and the SRAM.
# $(1) level, $(2) corner
handoff_libs = $(handoff_kit_$(2)) $(if $(filter $(HANDOFF_TOP_DESIGN),$(1)),\
                 $(HANDOFF_TILE_VIEWS)/$(HANDOFF_TILE_DESIGN)_$(handoff_flow_$(2)).lib $(HANDOFF_SRAM_LIB))
handoff_lefs = $(CELL_LEFS) $(if $(filter $(HANDOFF_TOP_DESIGN),$(1)),$(HANDOFF_TILE_VIEWS)/$(HANDOFF_TILE_DESIGN).lef $(HANDOFF_SRAM_LEF))

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(HANDOFF_TILE_DESIGN),.gds .lef _SS.lib _TT.lib _FF.lib .v _SS.spef _FF.spef) \
                 $(addprefix $(HANDOFF)/$(HANDOFF_TOP_DESIGN),.gds .lef _SS.lib _FF.lib .v _SS.spef _FF.spef) \
                 $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level).$(mode).$(corner).sdc)))

# Sources of the views. The tile's views folder must hold the same netlist
# and stream as its results, since the top was laid out and merged with it.
HANDOFF_SOURCES := $(addprefix $(HANDOFF_TILE_RESULTS)/6_final,.def .v .gds) \
                   $(addprefix $(HANDOFF_TOP_RESULTS)/6_final,.odb .def .v .gds) \
                   $(addprefix $(HANDOFF_TILE_VIEWS)/$(HANDOFF_TILE_DESIGN),.lef _slow.lib _typical.lib _fast.lib .gds .v) \
                   $(foreach level,$(HANDOFF_LEVELS),$(handoff_signoff_$(level))/report.json \
                     $(foreach corner,$(HANDOFF_CORNERS),$(handoff_signoff_$(level))/parasitics/$(corner).spef))

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
# Each step writes its log into the work folder and shows its tail on failure.
# $(1) log, $(2) command
define handoff_step
	$(HANDOFF_TIMEOUT) $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || (tail -30 $(HANDOFF_WORK)/$(1).log; false)

endef

# Sources present and not empty, and each level's sign-off run judged the
# released DEF and passed.
define handoff_sources
	@missing=0; for file in $(HANDOFF_SOURCES); do \
	  test -s $$file || { echo "error: missing or empty source $$file"; missing=1; }; \
	done; test $$missing = 0
	cmp $(HANDOFF_TILE_RESULTS)/6_final.v $(HANDOFF_TILE_VIEWS)/$(HANDOFF_TILE_DESIGN).v
	cmp $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_TILE_VIEWS)/$(HANDOFF_TILE_DESIGN).gds
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_signed,$(level)))
endef

# $(1) level
define handoff_signed
	jq -e '.verdict == "PASS"' $(handoff_signoff_$(1))/report.json > /dev/null \
	  || { echo "error: $(handoff_signoff_$(1)) did not pass sign-off"; false; }
	sum=$$(sha256sum $(handoff_results_$(1))/6_final.def | cut -d' ' -f1); \
	  jq -e --arg sum $$sum '[.inputs[]] | index($$sum) != null' $(handoff_signoff_$(1))/report.json > /dev/null \
	  || { echo "error: $(handoff_signoff_$(1)) judged another layout than $(handoff_results_$(1))/6_final.def"; false; }

endef

# Copies of the layouts, the netlists, the tile's views and the parasitics.
# Sign-off's extraction is handed off, since its timing was judged on it.
define handoff_copies
	cp $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF)/$(HANDOFF_TILE_DESIGN).gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/$(HANDOFF_TOP_DESIGN).gds
	cp $(HANDOFF_TILE_RESULTS)/6_final.v $(HANDOFF)/$(HANDOFF_TILE_DESIGN).v
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF)/$(HANDOFF_TOP_DESIGN).v
	cp $(HANDOFF_TILE_VIEWS)/$(HANDOFF_TILE_DESIGN).lef $(HANDOFF)/$(HANDOFF_TILE_DESIGN).lef
	cp $(HANDOFF_TILE_VIEWS)/$(HANDOFF_TILE_DESIGN)_slow.lib $(HANDOFF)/$(HANDOFF_TILE_DESIGN)_SS.lib
	cp $(HANDOFF_TILE_VIEWS)/$(HANDOFF_TILE_DESIGN)_typical.lib $(HANDOFF)/$(HANDOFF_TILE_DESIGN)_TT.lib
	cp $(HANDOFF_TILE_VIEWS)/$(HANDOFF_TILE_DESIGN)_fast.lib $(HANDOFF)/$(HANDOFF_TILE_DESIGN)_FF.lib
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_TILE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/$(HANDOFF_TILE_DESIGN)_$$corner.spef && \
	  cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/$(HANDOFF_TOP_DESIGN)_$$corner.spef || exit 1; \
	done
endef

# The top's abstract and timing views, one corner a session, as the tile's.
# $(1) corner
define handoff_top_view
	$(call handoff_step,top_views_$(1),env -C $(HANDOFF_WORK) DESIGN=$(HANDOFF_TOP_DESIGN) RESULTS=$(HANDOFF_TOP_RESULTS) \
	  VIEWS=$(HANDOFF_WORK) VIEW_CORNER=$(handoff_flow_$(1)) VIEW_LIBS="$(call handoff_libs,$(HANDOFF_TOP_DESIGN),$(1))" \
	  VIEW_SPEF=$(HANDOFF)/$(HANDOFF_TOP_DESIGN)_$(1).spef VIEW_SDC=$(HANDOFF_WORK)/$(HANDOFF_TOP_DESIGN).view.sdc FLOW_SCAN_FREE=1 \
	  $(HANDOFF_LAYOUT) -exit -no_splash -threads $(HANDOFF_THREADS) $(CURDIR)/flow/common/write_top_views.tcl)
	cp $(HANDOFF_WORK)/$(HANDOFF_TOP_DESIGN)_$(handoff_flow_$(1)).lib $(HANDOFF)/$(HANDOFF_TOP_DESIGN)_$(1).lib
	$(HANDOFF_PYTHON) scripts/check_timing_model.py --liberty $(HANDOFF)/$(HANDOFF_TOP_DESIGN)_$(1).lib \
	  --mean clk=$$(awk '/^insertion $(handoff_flow_$(1)) clk registers mean/ {print $$NF}' $(HANDOFF_WORK)/top_views_$(1).log) \
	  --mean pclk=$$(awk '/^insertion $(handoff_flow_$(1)) pclk registers mean/ {print $$NF}' $(HANDOFF_WORK)/top_views_$(1).log) \
	  --allowed signoff/$(HANDOFF_TOP_DESIGN).toml | tee $(HANDOFF_WORK)/model_$(1).log
	grep -q "^timing model passed" $(HANDOFF_WORK)/model_$(1).log

endef

# One mode's constraints at one corner with the budgets resolved, then read
# back with the netlist and the parasitics in a plain timing session.
# $(1) level, $(2) mode, $(3) corner
define handoff_sdc
	$(call handoff_step,sdc_$(1)_$(2)_$(3),env -C $(HANDOFF_WORK) SDC_LEFS="$(call handoff_lefs,$(1))" \
	  SDC_LIBS="$(call handoff_libs,$(1),$(3))" SDC_DEF=$(handoff_results_$(1))/6_final.def \
	  SDC_SPEF=$(HANDOFF)/$(1)_$(3).spef SDC_IN=$(CURDIR)/constraints/$(1).$(2).sdc \
	  SDC_OUT=$(HANDOFF)/$(1).$(2).$(3).sdc \
	  $(HANDOFF_RESOLVER) -exit -no_splash -threads $(HANDOFF_THREADS) $(CURDIR)/flow/common/write_mode_sdc.tcl)
	$(call handoff_read,$(1),$(2),$(3),$(HANDOFF)/$(1).$(2).$(3).sdc,read_$(1)_$(2)_$(3))

endef

# $(1) level, $(2) mode, $(3) corner, $(4) SDC, $(5) log
define handoff_read
	! grep -n -E "at_mean_arrival|mean_clock_arrival|^ *source " $(4)
	grep -q -- "-reference_pin" $(4)
	$(call handoff_step,$(5),env -C $(HANDOFF_WORK) READ_DESIGN=$(1) READ_LIBS="$(call handoff_libs,$(1),$(3))" \
	  READ_NETLIST=$(HANDOFF)/$(1).v READ_SPEF=$(HANDOFF)/$(1)_$(3).spef READ_SDC=$(4) \
	  $(HANDOFF_READER) -no_splash -exit -threads $(HANDOFF_THREADS) $(CURDIR)/scripts/check_handoff_read.tcl)
	grep -q "^handoff read: done" $(HANDOFF_WORK)/$(5).log
	! grep -i -E "warning|error" $(HANDOFF_WORK)/$(5).log
	echo "$(1) $(2) $(3): $$(grep -h "^mean arrival" $(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).log 2>/dev/null | tr '\n' ' ')$$(grep -h "worst setup" $(HANDOFF_WORK)/$(5).log | cut -d: -f2)"

endef

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
HANDOFF_SDC_RUNS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                      $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(mode)/$(corner))))

# The folder is built afresh, so that no view of an earlier design stays.
handoff:
	@test -n "$(HANDOFF_LAYOUT)" || { echo "error: the layout tool laypnr is not on PATH"; false; }
	@test -n "$(HANDOFF_RESOLVER)" || { echo "error: openroad is not on PATH"; false; }
	@test -n "$(HANDOFF_READER)" || { echo "error: sta is not on PATH"; false; }
	$(handoff_sources)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(handoff_copies)
	$(handoff_kit_copies)
	$(HANDOFF_PYTHON) scripts/check_handoff_stream.py --gds $(HANDOFF)/$(HANDOFF_TOP_DESIGN).gds --top $(HANDOFF_TOP_DESIGN) \
	  --block $(HANDOFF_TILE_DESIGN) --count 16 --tile-gds $(HANDOFF)/$(HANDOFF_TILE_DESIGN).gds | tee $(HANDOFF_WORK)/stream.log
	grep -q "^stream passed" $(HANDOFF_WORK)/stream.log
	grep -E -v "set_driving_cell|set_multicycle_path" constraints/$(HANDOFF_TOP_DESIGN).func.sdc \
	  > $(HANDOFF_WORK)/$(HANDOFF_TOP_DESIGN).view.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_view,$(corner)))
	cp $(HANDOFF_WORK)/$(HANDOFF_TOP_DESIGN).lef $(HANDOFF)/$(HANDOFF_TOP_DESIGN).lef
	grep -h "^insertion" $(HANDOFF_WORK)/top_views_*.log > $(HANDOFF_WORK)/clock_insertion.txt
	awk '$$4 == "registers" {print; next} {key = $$2 " " $$3 " " $$4; count[key]++; \
	  if (!(key in low) || $$NF < low[key]) low[key] = $$NF; if (!(key in high) || $$NF > high[key]) high[key] = $$NF} \
	  END {for (key in low) printf "insertion %s pins %d from %.1f to %.1f\n", key, count[key], low[key], high[key]}' \
	  $(HANDOFF_WORK)/clock_insertion.txt | sort
	$(foreach run,$(HANDOFF_SDC_RUNS),$(call handoff_sdc,$(word 1,$(subst /, ,$(run))),$(word 2,$(subst /, ,$(run))),$(word 3,$(subst /, ,$(run)))))
	@echo "views of $(HANDOFF_VARIANT) in $(HANDOFF):"
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  if test -s $$view; then printf "%12d  %s\n" $$(stat -c %s $$view) $$(basename $$view); \
	  else echo "error: missing or empty view $$view"; missing=1; fi; \
	done; test $$missing = 0
	@test $$(ls $(HANDOFF) | wc -l) = $(words $(HANDOFF_VIEWS)) || { echo "error: unlisted files in $(HANDOFF)"; false; }

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# A missing routed database stops the build before anything is written, a
# misnamed reference register fails the read-back, a model without arcs at
# job_valid fails the model check, and a tile stream short of one shape fails
# the stream check. The faults read the views that handoff built.
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults

handoff-faults:
	rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)
	! $(MAKE) --no-print-directory handoff HANDOFF_TOP_RESULTS=$(HANDOFF_FAULTS)/no_results \
	  HANDOFF=$(HANDOFF_FAULTS)/handoff HANDOFF_WORK=$(HANDOFF_FAULTS)/work > $(HANDOFF_FAULTS)/missing.log 2>&1
	grep "error: missing or empty source .*no_results/6_final.odb" $(HANDOFF_FAULTS)/missing.log
	test ! -e $(HANDOFF_FAULTS)/handoff
	sed -E 's/(-reference_pin \[get_pins \{)u_/\1u_missing_/' $(HANDOFF)/$(HANDOFF_TOP_DESIGN).func.SS.sdc \
	  > $(HANDOFF_FAULTS)/misnamed.sdc
	! $(MAKE) --no-print-directory handoff-read-fault HANDOFF_READ_SDC=$(HANDOFF_FAULTS)/misnamed.sdc \
	  > $(HANDOFF_FAULTS)/misnamed.log 2>&1
	grep -i -m3 "warning" $(HANDOFF_WORK)/read_fault.log
	awk '/^    pin\("job_valid"\)/ {inside = 1} inside && /^      timing\(\)/ {drop = 1} !drop {print} \
	  drop && /^      }$$/ {drop = 0} /^    }$$/ {inside = 0}' $(HANDOFF)/$(HANDOFF_TOP_DESIGN)_SS.lib > $(HANDOFF_FAULTS)/no_job_arcs.lib
	! $(HANDOFF_PYTHON) scripts/check_timing_model.py --liberty $(HANDOFF_FAULTS)/no_job_arcs.lib \
	  --mean clk=500 --mean pclk=120 --allowed signoff/$(HANDOFF_TOP_DESIGN).toml > $(HANDOFF_FAULTS)/no_job_arcs.log
	grep -E "^violation: job_valid: no " $(HANDOFF_FAULTS)/no_job_arcs.log
	$(HANDOFF_PYTHON) tests/faults/drop_shape.py --gds $(HANDOFF)/$(HANDOFF_TILE_DESIGN).gds --out $(HANDOFF_FAULTS)/short_tile.gds
	! $(HANDOFF_PYTHON) scripts/check_handoff_stream.py --gds $(HANDOFF)/$(HANDOFF_TOP_DESIGN).gds --top $(HANDOFF_TOP_DESIGN) \
	  --block $(HANDOFF_TILE_DESIGN) --count 16 --tile-gds $(HANDOFF_FAULTS)/short_tile.gds > $(HANDOFF_FAULTS)/short_tile.log
	grep -E "^violation: $(HANDOFF_TILE_DESIGN) on .* differs" $(HANDOFF_FAULTS)/short_tile.log
	@echo "hand-off faults failed as expected"

handoff-read-fault:
	$(call handoff_read,$(HANDOFF_TOP_DESIGN),func,SS,$(HANDOFF_READ_SDC),read_fault)
