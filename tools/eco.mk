# ==============================================================================
# eco.mk : hit counter ECO on the recovered top
# ==============================================================================

include eco/settings.mk

.PHONY: eco-source synth-eco eco-top eco-equivalence eco-changes eco-tile-views eco-frozen eco-frozen-check \
        signoff-top-eco project-checks-eco eco-wrap eco-xcheck-fault eco-faults picture-eco handoff-eco handoff-faults-eco \
        eco-mutant-cone

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
# rtl/, model/ and tb/ stay at the frozen release. The ECO's changes are
# patches, applied to a copy that the ECO's synthesis, bench and sign-off read.
ECO_SOURCE   := build/eco/src
ECO_RTL      := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))

# $(1) folder, $(2) patch
define eco_copy
	rm -rf $(ECO_SOURCE)/$(1)
	mkdir -p $(ECO_SOURCE)
	cp -r $(1) $(ECO_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(2)
	touch $@
endef

$(ECO_SOURCE)/rtl.applied: $(RTL) eco/rtl.patch
	$(call eco_copy,rtl,eco/rtl.patch)

$(ECO_SOURCE)/tb.applied: $(wildcard tb/*) eco/tb.patch
	$(call eco_copy,tb,eco/tb.patch)

$(ECO_RTL): $(ECO_SOURCE)/rtl.applied

eco-source: $(ECO_SOURCE)/rtl.applied $(ECO_SOURCE)/tb.applied

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------
# The same script and settings as the frozen top. Registers keep their RTL
# names, so the new netlist's cones can be matched with the layout's.
ECO_SYNTH := $(FLOW_BUILD)/curve_intersector_eco/synth

$(ECO_SYNTH)/netlist.v: $(ECO_SOURCE)/rtl.applied constraints/curve_intersector.func.sdc tools/synth.tcl
	mkdir -p $(ECO_SYNTH)
	SYNTH_TOP=curve_intersector SYNTH_OUT=$(ECO_SYNTH) SYNTH_SOURCES="$(ECO_RTL)" \
	SYNTH_SDC=constraints/curve_intersector.func.sdc SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(LIB_DIR)/$(SRAM).lib" \
	SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_BARRED)" SYNTH_BLACKBOXES="triangle_tile" \
	NUM_CORES=$(THREADS) /usr/bin/time -v -o $(ECO_SYNTH)/time.log \
	$(SYNTHESIS) tools/synth.tcl > $(ECO_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH)/synth.log; false)
	grep -E "FLOW-040" $(ECO_SYNTH)/synth.log

synth-eco: $(ECO_SYNTH)/netlist.v

# ------------------------------------------------------------------------------
# Layout edits
# ------------------------------------------------------------------------------
# The changed cones of the new netlist, against the netlist that the layout
# was made from, become a list of edits by name.
ECO_RESULTS := $(FLOW_BUILD)/curve_intersector/results/asap7/curve_intersector/eco
ECO_LOGS    := $(FLOW_BUILD)/curve_intersector/logs/asap7/curve_intersector/eco
ECO_MACRO_LEFS := $(TILE_RECOVERED_VIEWS)/triangle_tile.lef $(PLATFORM_DIR)/lef/$(SRAM).lef

$(ECO_RESULTS)/edits.tcl: $(ECO_SYNTH)/netlist.v $(TOP_RESULTS)/1_2_yosys.v scripts/eco_cones.py eco/settings.mk \
    $(TILE_RECOVERED_VIEWS)/triangle_tile.lef
	mkdir -p $(ECO_RESULTS)
	$(PYTHON) scripts/eco_cones.py --old $(TOP_RESULTS)/1_2_yosys.v --new $(ECO_SYNTH)/netlist.v \
	  --macro-lef $(ECO_MACRO_LEFS) --liberty $(SLOW_LIBS) \
	  --allowed $(ECO_UNITS) --beside $(ECO_BESIDE) \
	  --edits $@ --report $(ECO_RESULTS)/points.txt
	head -3 $(ECO_RESULTS)/points.txt

# The recovered top is the base. The stage saves the variant's 6_1_fill.odb,
# and the flow's final report and stream steps finish it as they do the
# recovered one.
# $(1) do- targets or run, $(2) log
define eco_stage
	mkdir -p $(ECO_LOGS)
	/usr/bin/time -v -o $(ECO_LOGS)/time_$(2).log \
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/curve_intersector/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/curve_intersector OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" FLOW_SCAN_FREE=1 TILE_VIEWS=$(TILE_RECOVERED_VIEWS) \
	  FLOW_VARIANT=eco $(1) > $(ECO_LOGS)/$(2).log 2>&1 \
	  || (tail -40 $(ECO_LOGS)/$(2).log; false)
	grep -E "Elapsed|Maximum resident" $(ECO_LOGS)/time_$(2).log
endef

$(ECO_RESULTS)/eco.odb: $(TOP_RECOVERED)/6_final.odb $(ECO_RESULTS)/edits.tcl \
    tools/eco_apply.tcl eco/edits.tcl eco/settings.mk $(TILE_RECOVERED_VIEW_FILES)
	cp $(TOP_RECOVERED)/5_route.sdc $(TOP_RECOVERED)/6_1_fill.sdc $(ECO_RESULTS)/
	$(call eco_stage,run RUN_SCRIPT=$(CURDIR)/tools/eco_apply.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_BASE=$(TOP_RECOVERED)/6_final.odb ECO_EDITS=$(ECO_RESULTS)/edits.tcl \
	  ECO_CHANGES=$(ECO_RESULTS)/changes.tsv ECO_HELD=$(ECO_RESULTS)/held.txt ECO_RESULT=$@,eco_run)
	grep -E "^(ECO|figure)" $(ECO_LOGS)/eco_run.log

# The new cells take the recovery's rules and band, with every base cell
# held. Timing is that of the top alone with the tile's views, as in the
# recovery's own rounds; the flat check then judges the whole.
$(ECO_RESULTS)/plan.odb: $(ECO_RESULTS)/eco.odb flow/common/recover_vt.tcl scripts/leakage_table.py
	$(PYTHON) scripts/leakage_table.py --liberty $(SLOW_LIBS) --out $(ECO_RESULTS)/leakage_ss.txt
	cd $(ECO_RESULTS) && DESIGN=curve_intersector RECOVER_DB=$(ECO_RESULTS)/eco.odb RECOVER_RESULT=$@ \
	  RECOVER_DIR=$(ECO_RESULTS) RECOVER_SDC_DIR=$(CURDIR)/constraints \
	  RECOVER_SPEF=$(ECO_RESULTS)/eco_repaired.spef RECOVER_LEAKAGE=$(ECO_RESULTS)/leakage_ss.txt \
	  RECOVER_SLOW_LIBS="$(SLOW_LIBS) $(TILE_RECOVERED_VIEWS)/triangle_tile_slow.lib $(LIB_DIR)/$(SRAM).lib" \
	  RECOVER_FAST_LIBS="$(FAST_LIBS) $(TILE_RECOVERED_VIEWS)/triangle_tile_fast.lib $(LIB_DIR)/$(SRAM).lib" \
	  RECOVER_SETUP_GUARD_PS=$(RECOVER_SETUP_GUARD_PS_curve_intersector) RECOVER_HOLD_GUARD_PS=$(RECOVER_HOLD_GUARD_PS) \
	  RECOVER_BATCH=$(RECOVER_BATCH) RECOVER_KEEP_PORT_CONES=$(RECOVER_PORT_CONES_curve_intersector) \
	  RECOVER_GROUPS="$(RECOVER_GROUPS_curve_intersector)" \
	  $(LAYOUT) -exit -no_splash -threads $(THREADS) $(CURDIR)/flow/common/recover_vt.tcl \
	  > $(ECO_LOGS)/recover.log 2>&1 || (tail -30 $(ECO_LOGS)/recover.log; false)
	grep -E "^recovery:" $(ECO_LOGS)/recover.log

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/plan.odb eco/finish.tcl
	$(call eco_stage,run RUN_SCRIPT=$(CURDIR)/eco/finish.tcl RUN_LOG_NAME_STEM=eco_finish \
	  ECO_PLAN=$(ECO_RESULTS)/plan.odb ECO_HELD=$(ECO_RESULTS)/held.txt ECO_RESULT=$@,eco_finish)
	grep -E "^ECO" $(ECO_LOGS)/eco_finish.log

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(call eco_stage,do-6_final.sdc do-6_report,final)
	grep -E "^figure" $(ECO_LOGS)/6_report.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(call eco_stage,do-gds,gds)
	ls -l $@

eco-top: $(ECO_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Proofs and counts
# ------------------------------------------------------------------------------
# The ECO'd netlist against the patched RTL, with the tiles as black boxes
# and the SRAMs as library cells, both compared at their pins. scan_en and test_mode are held at 0
# and the scan outputs leave both sides. The checker refuses links and
# inputs in its own folder, so it runs in a real folder with its inputs one
# level below.
ECO_EQ_DIR := $(shell readlink -f build)/flow/curve_intersector_eco/eqcheck

# $(1) folder, $(2) netlist
define eco_eqcheck
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS) ref --top curve_intersector --lib "$(SLOW_LIBS) $(LIB_DIR)/$(SRAM).lib" --blackbox triangle_tile \
	  --remove-port scan_out -o $(1)/in/ref.v $(ECO_RTL) \
	  > $(1)/ref.log 2>&1 || (tail $(1)/ref.log; false)
	sed -e 's/^\( *\)output \[71:0\] scan_out;/\1wire [71:0] scan_out;/' \
	  -e 's/^\( *\)scan_in,$$/\1scan_in/' -e '/^ *scan_out);$$/s/scan_out//' \
	  $(2) > $(1)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'curve_intersector'" \
	  "verilog_design2_top: 'curve_intersector'" \
	  "liberty_files: [$(shell echo $(SLOW_LIBS) $(LIB_DIR)/$(SRAM).lib | sed 's/ /, /g')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; echo "exit status $$?" >> eqcheck.log
	tail -3 $(1)/eqcheck.log
endef

$(ECO_EQ_DIR)/pass: $(ECO_RESULTS)/6_final.odb $(ECO_SOURCE)/rtl.applied
	$(call eco_eqcheck,$(ECO_EQ_DIR),$(ECO_RESULTS)/6_final.v)
	grep -q "^exit status 0$$" $(ECO_EQ_DIR)/eqcheck.log
	touch $@

eco-equivalence: $(ECO_EQ_DIR)/pass

# The frozen check's except list comes from the ECO stage's changes. It is
# committed, and the project's checks hold it to the database just built.
ECO_FROZEN := signoff/curve_intersector_eco.frozen.toml

eco-frozen: $(ECO_RESULTS)/eco.odb
	$(PYTHON) scripts/eco_frozen.py --changes $(ECO_RESULTS)/changes.tsv --points $(ECO_RESULTS)/points.txt --out $(ECO_FROZEN)

eco-frozen-check: $(ECO_RESULTS)/6_final.odb
	$(PYTHON) scripts/eco_frozen.py --changes $(ECO_RESULTS)/changes.tsv --points $(ECO_RESULTS)/points.txt --out $(ECO_FROZEN) \
	  --start $(TOP_RECOVERED)/6_final.def --eco $(ECO_RESULTS)/6_final.def --check

# Instances and nets that the ECO changed, against the recovered top
eco-changes: $(ECO_RESULTS)/6_final.odb
	mkdir -p build/checks/eco
	$(PYTHON) scripts/eco_changes.py --start $(TOP_RECOVERED)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	  --changes $(ECO_RESULTS)/changes.tsv --lef $(CELL_LEFS) $(ECO_MACRO_LEFS) \
	  --report build/checks/eco/changes.txt > build/checks/eco/changes.log 2>&1 \
	  || (cat build/checks/eco/changes.log; false)
	cat build/checks/eco/changes.log

# ------------------------------------------------------------------------------
# Sign-off of the ECO'd top
# ------------------------------------------------------------------------------
# Its configuration reads the recovered tile's views and verdict, so the
# recovered tile goes first in make signoff.
ECO_SIGNOFF_FLAGS ?= $(RECOVERY_SIGNOFF_FLAGS)

signoff-top-eco: eco-top eco-source
	mkdir -p $(RECOVERY_SIGNOFF_OUT)
	signoff run signoff/curve_intersector_eco.toml --out $(RECOVERY_SIGNOFF_OUT)/curve_intersector_eco \
	  -j $(RECOVERY_SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) > $(RECOVERY_SIGNOFF_OUT)/curve_intersector_eco.log 2>&1 || true
	tail -4 $(RECOVERY_SIGNOFF_OUT)/curve_intersector_eco.log
	tail -1 $(RECOVERY_SIGNOFF_OUT)/curve_intersector_eco.log | grep -q "^SIGNOFF PASS"

# The project's own checks on the ECO'd top, with the recovered tile, in a
# folder of their own
ECO_CHECKS := CHECKS=$(CURDIR)/build/checks/eco VT_RECOVERED=1 \
              VT_TILE_DEF=$(TILE_RECOVERED)/6_final.def VT_TOP_DEF=$(ECO_RESULTS)/6_final.def \
              SCAN_TILE_DEF=$(TILE_RECOVERED)/6_final.def SCAN_TILE_NETLIST=$(TILE_RECOVERED)/6_final.v \
              SCAN_TOP_DEF=$(ECO_RESULTS)/6_final.def SCAN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
              CLOCK_DB_TILE=$(TILE_RECOVERED)/6_final.odb CLOCK_DB_TOP=$(ECO_RESULTS)/6_final.odb \
              CLOCK_SPEF_TILE=$(TILE_RECOVERED)/6_final.spef CLOCK_SPEF_TOP=$(ECO_RESULTS)/6_final.spef \
              XCHECK_TILE_NETLIST=$(TILE_RECOVERED)/6_final.v XCHECK_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
              XCHECK_RTL="$(filter %_pkg.sv,$(ECO_RTL)) $(filter-out %_pkg.sv,$(ECO_RTL))" \
              FLAT_TILE_OUT=$(CURDIR)/build/signoff/triangle_tile_recovered \
              FLAT_TOP_OUT=$(CURDIR)/build/signoff/curve_intersector_eco \
              ECO_CHECK_VIEWS=$(TILE_RECOVERED_VIEWS)

# The four-state fault of release 1.1 names the frozen RTL's folder, so the
# ECO's checks take it on the patched copy.
ECO_XCHECK_FAULT := $(CURDIR)/build/checks/eco/xcheck_fault_eco
ECO_XCHECK_RTL   := $(notdir $(filter %_pkg.sv,$(ECO_RTL)) $(filter-out %_pkg.sv,$(ECO_RTL)))

eco-xcheck-fault: $(ECO_SOURCE)/rtl.applied
	rm -rf $(ECO_XCHECK_FAULT) && mkdir -p $(ECO_XCHECK_FAULT)
	$(PYTHON) tests/faults/remove_reset.py --rtl $(ECO_SOURCE)/rtl --work $(ECO_XCHECK_FAULT)/rtl
	! $(call xcheck_run,$(ECO_XCHECK_FAULT),$(addprefix $(ECO_XCHECK_FAULT)/rtl/,$(ECO_XCHECK_RTL)))
	grep -m 3 -E "^violation: res_valid is [xz]" $(ECO_XCHECK_FAULT)/sim.log
	grep -q "xcheck FAILED" $(ECO_XCHECK_FAULT)/sim.log

# Release 1.1's checks, but for its four-state fault, which names the frozen
# RTL's folder; the ECO's checks take that fault on the patched copy. The
# Makefile lists them after it includes this file, so the target compares
# the two lists when it runs.
ECO_RELEASE_CHECKS := check-floorplan-tile check-floorplan-top scan-shift-tile scan-shift-top \
                      xcheck-top xcheck-netlist-tile xcheck-netlist-top vt-tile vt-top \
                      clock-report-tile clock-report-top flat-timing \
                      check-floorplan-faults scan-shift-fault xcheck-netlist-fault \
                      vt-fault clock-report-fault flat-timing-fault
ECO_PROJECT_CHECKS := $(ECO_RELEASE_CHECKS) eco-xcheck-fault eco-equivalence eco-changes eco-tile-views \
                      eco-frozen-check eco-wrap eco-faults

# The checks read the recovered tile's views. Given as TILE_VIEWS on make's
# command line, that name would also become the top's layout inputs, newer
# than the top's layout, and the checks' prerequisites would rebuild the top
# and the ECO on the recovered tile's views. It is therefore set for the
# checks' own recipes alone.
ifneq ($(ECO_CHECK_VIEWS),)
$(ECO_PROJECT_CHECKS): TILE_VIEWS = $(ECO_CHECK_VIEWS)
$(ECO_PROJECT_CHECKS): CHECK_MACRO_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(ECO_CHECK_VIEWS)/triangle_tile.lef
endif

project-checks-eco: $(FLOW_BUILD)/triangle_tile/placed.def $(FLOW_BUILD)/curve_intersector/placed.def
	mkdir -p build/checks/eco
	test "$(sort $(filter-out xcheck-top-fault,$(PROJECT_CHECKS)))" = "$(sort $(ECO_RELEASE_CHECKS))" \
	  || (echo "error: the ECO's list of release 1.1's checks differs from the Makefile's"; false)
	status=0; \
	for check in $(ECO_PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO_CHECKS) > build/checks/eco/$$check.make.log 2>&1; \
	  then echo "PASS $$check"; else echo "FAIL $$check"; status=1; fi; \
	done; \
	exit $$status

# The frozen design is release 1.1's: none of its sources differs from
# that release, so make rebuilds the database that the ECO starts from. The
# ECO'd top read the tile views that the recovered tile's sign-off judged.
ECO_BASE_COMMIT := b832655
FROZEN_SOURCES  := rtl tb model constraints flow designs/curve_intersector.json designs/triangle_tile.json \
                   signoff/curve_intersector.toml signoff/curve_intersector_recovered.toml \
                   signoff/triangle_tile.toml signoff/triangle_tile_recovered.toml \
                   tools/flow.mk tools/recovery.mk tools/checks.mk tools/sim.mk tools/synth.tcl \
                   tools/route_repair.tcl tools/layout_parts.tcl \
                   tools/congestion_report.tcl tools/signoff_timer.tcl tools/flat_link.tcl \
                   scripts/leakage_table.py scripts/physical.py scripts/flat_reference.tcl

eco-tile-views:
	mkdir -p build/checks/eco
	git diff --exit-code --stat $(ECO_BASE_COMMIT) -- $(FROZEN_SOURCES) > build/checks/eco/frozen_sources.log 2>&1 \
	  || (echo "frozen sources differ from $(ECO_BASE_COMMIT):"; cat build/checks/eco/frozen_sources.log; false)
	test -z "$$(git status --porcelain --untracked-files=all -- $(FROZEN_SOURCES))" \
	  || (echo "files beside the frozen sources:"; git status --porcelain --untracked-files=all -- $(FROZEN_SOURCES); false)
	echo "frozen sources equal $(ECO_BASE_COMMIT)"
	$(PYTHON) scripts/eco_tile_views.py --tile build/signoff/triangle_tile_recovered/report.json \
	  --top build/signoff/curve_intersector_recovered/report.json \
	  --eco build/signoff/curve_intersector_eco/report.json --views $(TILE_RECOVERED_VIEW_FILES)

# The counter's wrap from 0xFFFFFFFF, which no run of the sign-off bench can
# reach: a test of control alone, outside that bench, from a loaded state
ECO_WRAP_CELLS := -v $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
eco_wrap_run    = (cd $(1) && $(SIM_TIMEOUT) $(SIMULATOR) sim $(CURDIR)/$(ECO_SOURCE)/rtl/sync_bit.sv \
                    $(CURDIR)/$(ECO_SOURCE)/rtl/clock_gate.sv $(2) $(ECO_WRAP_CELLS) $(CURDIR)/eco/control_wrap_tb.sv \
                    --top control_wrap_tb --seed $(SIM_SEED) > sim.log 2>&1)

eco-wrap: $(ECO_SOURCE)/rtl.applied
	rm -rf build/checks/eco/wrap && mkdir -p build/checks/eco/wrap
	$(call eco_wrap_run,build/checks/eco/wrap,$(CURDIR)/$(ECO_SOURCE)/rtl/control.sv) \
	  || (tail -20 build/checks/eco/wrap/sim.log; false)
	grep -q "^CONTROL WRAP PASS" build/checks/eco/wrap/sim.log
	tail -1 build/checks/eco/wrap/sim.log

# Why a copied gate of the found flag's cone, given an OR function, still
# proves equivalent: the states where the register's next value changes, and
# the next value of the valid flag beside it in each. An analysis that the
# run record cites, not one of the checks.
# A second gate of the same cone, near the FIFO's head, shows the contrast.
ECO_MUTANT_GATE   ?= eco_28639
ECO_MUTANT_CELL   ?= OR2x2
ECO_CONTRAST_GATE ?= eco_41896
ECO_CONTRAST_CELL ?= AND3x1
eco_mutant_cone    = $(PYTHON) scripts/mutant_cone.py --netlist $(ECO_RESULTS)/6_final.v --liberty $(SLOW_LIBS) \
                       --register '\u_result_queue.res_found$$_DFFE_PP_' --gate $(1) --as-cell $(2) \
                       --observer '\u_result_queue.res_valid$$_DFFE_PP_' --states $(3)

eco-mutant-cone: $(ECO_RESULTS)/6_final.odb
	mkdir -p build/checks/eco
	$(call eco_mutant_cone,$(ECO_MUTANT_GATE),$(ECO_MUTANT_CELL),200000) > build/checks/eco/mutant_cone.txt
	$(call eco_mutant_cone,$(ECO_CONTRAST_GATE),$(ECO_CONTRAST_CELL),20000) >> build/checks/eco/mutant_cone.txt
	cat build/checks/eco/mutant_cone.txt

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each of the ECO's own checks runs once on a bad input, which it must fail:
# one base cell moved, a tile abstract of another checksum, a frozen
# list short of one cell, a changed point outside the allowed units, a
# counter with two data inputs swapped, and three faulty counters in the
# unit test of control.
ECO_FAULTS := $(shell readlink -f build)/checks/eco/faults

# The unit test of control on three counters of its own: one that saturates,
# one read one edge early, and one whose value one above the count resets to 0
ECO_CONTROL_FAULTS := wrap sample next_reset
define eco_control_fault
	mkdir -p $(ECO_FAULTS)/$(1)/rtl
	cp $(ECO_SOURCE)/rtl/control.sv $(ECO_FAULTS)/$(1)/rtl/
	patch -p1 --no-backup-if-mismatch -d $(ECO_FAULTS)/$(1) < eco/control_$(1)_fault.patch
	! $(call eco_wrap_run,$(ECO_FAULTS)/$(1),$(ECO_FAULTS)/$(1)/rtl/control.sv)
	grep -q "^CONTROL WRAP FAIL" $(ECO_FAULTS)/$(1)/sim.log

endef

eco-faults: $(ECO_RESULTS)/6_final.odb
	rm -rf $(ECO_FAULTS) && mkdir -p $(ECO_FAULTS)
	$(PYTHON) tests/faults/eco_faults.py moved_def --source $(ECO_RESULTS)/6_final.def --out $(ECO_FAULTS)/moved.def
	! $(PYTHON) scripts/eco_changes.py --start $(TOP_RECOVERED)/6_final.def --eco $(ECO_FAULTS)/moved.def \
	  --changes $(ECO_RESULTS)/changes.tsv --lef $(CELL_LEFS) $(ECO_MACRO_LEFS) \
	  --report $(ECO_FAULTS)/changes.txt > $(ECO_FAULTS)/changes.log 2>&1
	grep -E "^violation: .* outside the change kept .* under 100.0 %" $(ECO_FAULTS)/changes.log
	$(PYTHON) tests/faults/eco_faults.py changed_report --source build/signoff/curve_intersector_eco/report.json \
	  --out $(ECO_FAULTS)/report.json
	! $(PYTHON) scripts/eco_tile_views.py --tile build/signoff/triangle_tile_recovered/report.json \
	  --top build/signoff/curve_intersector_recovered/report.json --eco $(ECO_FAULTS)/report.json \
	  --views $(TILE_RECOVERED_VIEW_FILES) > $(ECO_FAULTS)/views.log 2>&1
	grep -E "^violation: the ECO'd top's sign-off read .*triangle_tile.lef" $(ECO_FAULTS)/views.log
	$(PYTHON) tests/faults/eco_faults.py short_list --source $(ECO_FROZEN) --out $(ECO_FAULTS)/frozen.toml
	! $(PYTHON) scripts/eco_frozen.py --changes $(ECO_RESULTS)/changes.tsv --points $(ECO_RESULTS)/points.txt \
	  --out $(ECO_FAULTS)/frozen.toml --check > $(ECO_FAULTS)/frozen.log 2>&1
	grep -E "^violation: .* differs" $(ECO_FAULTS)/frozen.log
	! $(PYTHON) scripts/eco_cones.py --old $(TOP_RESULTS)/1_2_yosys.v --new $(ECO_SYNTH)/netlist.v \
	  --macro-lef $(ECO_MACRO_LEFS) --liberty $(SLOW_LIBS) --allowed u_control. --beside $(ECO_BESIDE) \
	  --edits $(ECO_FAULTS)/edits.tcl --report $(ECO_FAULTS)/points.txt > $(ECO_FAULTS)/cones.log 2>&1
	grep -E "changed points lie outside" $(ECO_FAULTS)/cones.log
	$(PYTHON) tests/faults/eco_faults.py changed_gate --source $(ECO_RESULTS)/6_final.v --out $(ECO_FAULTS)/gate.v
	$(call eco_eqcheck,$(ECO_FAULTS)/eqcheck,$(ECO_FAULTS)/gate.v)
	grep -q "^exit status 1$$" $(ECO_FAULTS)/eqcheck/eqcheck.log
	$(foreach fault,$(ECO_CONTROL_FAULTS),$(call eco_control_fault,$(fault)))
	echo "eco faults: every check failed on its bad input"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# The placed cells of the ECO'd top, with the added cells in red and the
# places of the removed ones in yellow
$(FLOW_BUILD)/curve_intersector/eco.png: $(ECO_RESULTS)/6_final.odb scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --start $(TOP_RECOVERED)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	  --lef $(CELL_LEFS) $(ECO_MACRO_LEFS) --out $(FLOW_BUILD)/curve_intersector/eco.ppm
	convert $(FLOW_BUILD)/curve_intersector/eco.ppm -resize 50% -colors 16 $@
	ls -l $@

picture-eco: $(FLOW_BUILD)/curve_intersector/eco.png

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
# The ECO'd top with the recovered tile, whose views and sign-off it read
ECO_HANDOFF := HANDOFF_VARIANT=eco HANDOFF_TILE_RESULTS=$(TILE_RECOVERED) HANDOFF_TILE_VIEWS=$(TILE_RECOVERED_VIEWS) \
               HANDOFF_TILE_SIGNOFF=$(CURDIR)/build/signoff/triangle_tile_recovered

handoff-eco:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

handoff-faults-eco:
	$(MAKE) --no-print-directory handoff-faults $(ECO_HANDOFF)
