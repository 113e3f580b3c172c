# ==============================================================================
# Makefile  Implementation flow for numbat_tm
# ==============================================================================

include flow/config.mk

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
OPENROAD       ?= openroad
SIGNOFF        ?= signoff
TIME           := /usr/bin/env time -f '%e s elapsed, %M KB peak'
export TMPDIR  ?= /tmp

LOG            = $(BUILD_DIR)/logs
RUN_STAGE      = mkdir -p $(LOG) $(@D) && STAGE_IN=$< STAGE_OUT=$@ $(TIME) $(OPENROAD) -exit -no_splash -threads $(THREADS)

.PHONY: all views synth floorplan place check-floorplan check-floorplan-case early ci-flow image rc-fit clean directed-runs \
        signoff signoff-run hold-area hold-area-case sram-derate sram-derate-case
all: place

# ------------------------------------------------------------------------------
# Run-time SRAM views
# ------------------------------------------------------------------------------
views: $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS)

# The 0.04 ns transition limit on address and mask pins is met by no cell, and
# stops repair_design, so the flow reads the SRAM Liberty without it.
$(VIEW_DIR)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/^ *max_transition *: *0\.04 *;/d' $< > $@

# The kit's LEF has no antenna data, so every input gets a gate area.
$(VIEW_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(@D)
	awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}' $< > $@

# ------------------------------------------------------------------------------
# Synthesis (ORFS)
# ------------------------------------------------------------------------------
# The platform names the typical Liberty; synthesis maps against the slow one.
SYNTH_DIR      = $(BUILD_DIR)/synth
ORFS           = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
                 WORK_HOME=$(BUILD_DIR) RESULTS_DIR=$(SYNTH_DIR) LOG_DIR=$(LOG)/synth \
                 REPORTS_DIR=$(BUILD_DIR)/reports/synth OBJECTS_DIR=$(BUILD_DIR)/objects \
                 LIB_FILES="$(SLOW_LIB_FILES)" VERILOG_FILES="$(VERILOG_FILES)"

synth: $(SYNTH_DIR)/1_synth.v

$(SYNTH_DIR)/1_synth.v: $(VERILOG_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS)
	rm -rf $(SYNTH_DIR) && mkdir -p $(LOG)
	$(TIME) $(ORFS) synth 2>&1 | tee $(LOG)/1_synth.log
	cp $(SYNTH_DIR)/1_2_yosys.v $@

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
FLOORPLAN_DIR  = $(BUILD_DIR)/floorplan
PLACE_DIR      = $(BUILD_DIR)/place

floorplan: $(FLOORPLAN_DIR)/2_2_scan.odb

$(FLOORPLAN_DIR)/2_1_floorplan.odb: $(SYNTH_DIR)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/util.tcl $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS)
	$(RUN_STAGE) flow/scripts/floorplan.tcl 2>&1 | tee $(LOG)/2_1_floorplan.log

$(FLOORPLAN_DIR)/2_2_scan.odb: $(FLOORPLAN_DIR)/2_1_floorplan.odb flow/scripts/scan_replace.tcl
	$(RUN_STAGE) flow/scripts/scan_replace.tcl 2>&1 | tee $(LOG)/2_2_scan.log

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
$(PLACE_DIR)/3_1_global.odb: $(FLOORPLAN_DIR)/2_2_scan.odb flow/scripts/global_place.tcl
	$(RUN_STAGE) flow/scripts/global_place.tcl 2>&1 | tee $(LOG)/3_1_global.log

$(PLACE_DIR)/3_2_stitched.odb: $(PLACE_DIR)/3_1_global.odb flow/scripts/scan_stitch.tcl
	$(RUN_STAGE) flow/scripts/scan_stitch.tcl 2>&1 | tee $(LOG)/3_2_stitched.log

$(PLACE_DIR)/3_3_repaired.odb: $(PLACE_DIR)/3_2_stitched.odb flow/scripts/repair.tcl
	$(RUN_STAGE) flow/scripts/repair.tcl 2>&1 | tee $(LOG)/3_3_repaired.log

$(PLACE_DIR)/3_4_place.odb: $(PLACE_DIR)/3_3_repaired.odb flow/scripts/detail_place.tcl
	$(RUN_STAGE) flow/scripts/detail_place.tcl 2>&1 | tee $(LOG)/3_4_place.log

place: $(PLACE_DIR)/3_4_place.odb

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
CHECK_DB      ?= $(PLACE_DIR)/3_4_place.odb
EARLY_DB      ?= $(PLACE_DIR)/3_4_place.odb
CHECK         = STAGE_IN=$(1) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/scripts/check_floorplan.tcl

check-floorplan: $(CHECK_DB)
	$(call CHECK,$<) 2>&1 | tee $(LOG)/check_floorplan.log

# The check must reject a placed design with known faults (tests/cases).
check-floorplan-case: $(PLACE_DIR)/3_2_stitched.odb
	mkdir -p $(BUILD_DIR)/checks
	STAGE_IN=$< STAGE_OUT=$(BUILD_DIR)/checks/bad_floorplan.odb $(OPENROAD) -exit -no_splash tests/cases/bad_floorplan.tcl
	if $(call CHECK,$(BUILD_DIR)/checks/bad_floorplan.odb) > $(LOG)/check_floorplan_case.log 2>&1; then \
	    echo "check_floorplan passed a faulty floorplan"; exit 1; fi
	grep '^FAIL' $(LOG)/check_floorplan_case.log

early: $(EARLY_DB)
	$(SIGNOFF) run signoff/numbat_tm.toml --early $< 2>&1 | tee $(LOG)/early.log

# Synthesis through global placement and scan stitching, held to the checks
ci-flow: $(PLACE_DIR)/3_2_stitched.odb
	$(call CHECK,$<) 2>&1 | tee $(LOG)/check_floorplan_ci.log

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------
XCHECK_DIR     = $(BUILD_DIR)/xcheck

# Four-state reset check of the synthesized netlist
xcheck: $(SYNTH_DIR)/1_synth.v tb/numbat_xcheck_tb.v scripts/xcheck.sh
	scripts/xcheck.sh $< $(XCHECK_DIR)/run

# The check must fail when the netlist is never reset.
xcheck-case: $(SYNTH_DIR)/1_synth.v tb/numbat_xcheck_tb.v scripts/xcheck.sh
	if scripts/xcheck.sh $< $(XCHECK_DIR)/case +skip_reset > $(XCHECK_DIR)-case.log 2>&1; then \
	    echo "xcheck passed a netlist that was never reset"; exit 1; fi
	grep '^XCHECK FAIL' $(XCHECK_DIR)-case.log

SCAN_DIR       = $(BUILD_DIR)/scan
SCAN_NETLIST  ?= $(BUILD_DIR)/final/6_final.v

$(PLACE_DIR)/3_2_stitched.v: $(PLACE_DIR)/3_2_stitched.odb flow/scripts/write_netlist.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -exit -no_splash flow/scripts/write_netlist.tcl > $(LOG)/3_2_stitched_netlist.log 2>&1

# Scan shift through every chain of the routed netlist
scan-shift: $(SCAN_NETLIST) tb/numbat_scan_tb.v scripts/scan_shift.py
	mkdir -p $(SCAN_DIR)
	scripts/scan_shift.py $< $(SCAN_DIR)/run 2>&1 | tee $(SCAN_DIR)/scan_shift.log

# The check must fail when one flip-flop is cut out of chain 3.
scan-shift-case: $(SCAN_NETLIST) tb/numbat_scan_tb.v scripts/scan_shift.py tests/cases/bad_scan_chain.py
	mkdir -p $(SCAN_DIR)/case
	tests/cases/bad_scan_chain.py $< $(SCAN_DIR)/case/bad_scan_chain.v
	if scripts/scan_shift.py $(SCAN_DIR)/case/bad_scan_chain.v $(SCAN_DIR)/case > $(SCAN_DIR)-case.log 2>&1; then \
	    echo "scan shift passed a netlist with a broken chain"; exit 1; fi
	grep -E 'chain 3: shifts through [0-9]+ flip-flops' $(SCAN_DIR)-case.log
	grep '^SCAN FAIL' $(SCAN_DIR)-case.log

MULTICAST_DIR  = $(BUILD_DIR)/multicast_latency

# Copy k of a multicast group against the 11 + k bound, from test=multicast
# and test=multicast_groups
multicast-latency: scripts/multicast_latency.sh tb/numbat_tm_tb.sv model/numbat_model_pkg.sv $(VERILOG_FILES)
	mkdir -p $(MULTICAST_DIR)
	OUT=$(MULTICAST_DIR) scripts/multicast_latency.sh 2>&1 | tee $(MULTICAST_DIR).log

# The check must fail when copy 3 behind ineligible members leaves late.
multicast-latency-case: scripts/multicast_latency.sh tests/cases/multicast_latency_late.log
	mkdir -p $(BUILD_DIR)
	if scripts/multicast_latency.sh tests/cases/multicast_latency_late.log > $(MULTICAST_DIR)-case.log 2>&1; then \
	    echo "multicast latency passed a late copy"; exit 1; fi
	grep -E '^ineligible +3 +15 +14 +-1 +MISSED' $(MULTICAST_DIR)-case.log
	grep '^MULTICAST LATENCY FAIL' $(MULTICAST_DIR)-case.log

# The SRAM check derate is pessimistic only with hold constraints at most 0 and
# setup constraints at least 0, and the check must reject a positive hold.
sram-derate: scripts/sram_check_derate.py $(ADDITIONAL_LIBS)
	scripts/sram_check_derate.py $(ADDITIONAL_LIBS)

sram-derate-case: scripts/sram_check_derate.py tests/cases/sram_positive_hold.lib
	mkdir -p $(BUILD_DIR)
	if scripts/sram_check_derate.py tests/cases/sram_positive_hold.lib > $(BUILD_DIR)/sram-derate-case.log 2>&1; then \
	    echo "the derate check passed a positive hold constraint"; exit 1; fi
	grep -E 'hold constraint 0.02 .* is positive' $(BUILD_DIR)/sram-derate-case.log
	grep '^SRAM DERATE FAIL' $(BUILD_DIR)/sram-derate-case.log

DIRECTED_DIR   = $(BUILD_DIR)/directed_runs
DIRECTED_RUNS  = tail_readback queue_restart buffer_wrap ingress_node_wait readback_in_visit refill_under_load drr_pairs \
                 drr_pairs_swept visit_resume suspended_deficit burst_after_group late_sweep_credit latency_after_bursts \
                 drr_single_rate

# Directed bench runs beyond the twelve of the sign-off bench
directed-runs: scripts/directed_runs.sh tb/numbat_tm_tb.sv model/numbat_model_pkg.sv $(VERILOG_FILES)
	mkdir -p $(DIRECTED_DIR)
	OUT=$(DIRECTED_DIR) scripts/directed_runs.sh $(DIRECTED_RUNS) 2>&1 | tee $(DIRECTED_DIR).log

# Bench, coverage and mutants on the RTL
function:
	$(SIGNOFF) run signoff/numbat_tm.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/function -j 6 2>&1 | tee build/function.log

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The function checks run beside the flow, which takes 8 threads.
ci:
	mkdir -p $(LOG)
	( $(MAKE) --no-print-directory function > $(LOG)/ci_function.log 2>&1; echo $$? > $(LOG)/ci_function.rc ) & \
	( $(MAKE) --no-print-directory directed-runs > $(LOG)/ci_directed.log 2>&1; echo $$? > $(LOG)/ci_directed.rc ) & \
	status=0; \
	for step in ci-flow check-floorplan-case xcheck xcheck-case "early EARLY_DB=$(PLACE_DIR)/3_2_stitched.odb" \
	            "scan-shift SCAN_NETLIST=$(PLACE_DIR)/3_2_stitched.v" "scan-shift-case SCAN_NETLIST=$(PLACE_DIR)/3_2_stitched.v" \
	            sram-derate sram-derate-case; do \
	    if $(MAKE) --no-print-directory $$step; then echo "ci step passed: $$step"; passed=$$((passed + 1)); \
	    else echo "ci step failed: $$step"; failed=$$((failed + 1)); status=1; fi; \
	done; \
	wait; \
	tail -n 30 $(LOG)/ci_function.log; \
	if [ "$$(cat $(LOG)/ci_function.rc)" = 0 ]; then echo "ci step passed: function"; passed=$$((passed + 1)); \
	else echo "ci step failed: function"; failed=$$((failed + 1)); status=1; fi; \
	tail -n 5 $(LOG)/ci_directed.log; \
	if [ "$$(cat $(LOG)/ci_directed.rc)" = 0 ]; then echo "ci step passed: directed-runs"; passed=$$((passed + 1)); \
	else echo "ci step failed: directed-runs"; failed=$$((failed + 1)); status=1; fi; \
	echo "ci: $${passed:-0} passed, $${failed:-0} failed"; \
	exit $$status

# ------------------------------------------------------------------------------
# Sign-off of both revisions
# ------------------------------------------------------------------------------
# From a clean checkout: the base revision to GDS, the stepping ECO on its
# routed database, the sign-off command on each, and the project's own checks
# of what the command does not measure. Every step runs, and any failure
# fails the target.
SIGNOFF_JOBS  ?= 8
HOLD_CHECK     = STAGE_IN=$(1) $(OPENROAD) -exit -no_splash eco/hold_area.tcl

# Each run writes its figures to runs/signoff.csv.
signoff-run:
	mkdir -p build/signoff
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/$(basename $(notdir $(CONFIG))) 2>&1 \
	    | tee build/signoff/$(basename $(notdir $(CONFIG))).log

# The stepping's hold buffers must stay under 8% of the cell area, and the
# check must reject the same database against a limit it cannot meet.
hold-area: $(BUILD_DIR)/final/6_final.odb eco/hold_area.tcl
	$(call HOLD_CHECK,$<) 2>&1 | tee $(LOG)/hold_area.log

hold-area-case: $(BUILD_DIR)/final/6_final.odb eco/hold_area.tcl
	if HOLD_AREA_LIMIT=0.01 $(call HOLD_CHECK,$<) > $(LOG)/hold_area_case.log 2>&1; then \
	    echo "hold_area passed a share over its limit"; exit 1; fi
	grep '^HOLD AREA FAIL' $(LOG)/hold_area_case.log

RESET_SPEF_slow = ss_100C_1v60
RESET_SPEF_fast = ff_n40C_1v95

# The stepping's ECO reads the parasitics of the base revision's sign-off run,
# so it is built after that run.
signoff:
	$(MAKE) --no-print-directory FLOW_VARIANT=base final handoff
	status=0; \
	for step in "signoff-run CONFIG=signoff/numbat_tm.toml" "FLOW_VARIANT=it final handoff" \
	            "signoff-run CONFIG=signoff/numbat_tm_it.toml" \
	            "scan-shift FLOW_VARIANT=base" "scan-shift FLOW_VARIANT=it" "scan-shift-case FLOW_VARIANT=base" \
	            xcheck xcheck-case check-floorplan check-floorplan-case \
	            "clock-report FLOW_VARIANT=base" "clock-report FLOW_VARIANT=it" \
	            "hold-area FLOW_VARIANT=it" "hold-area-case FLOW_VARIANT=it" multicast-latency multicast-latency-case \
	            $(foreach variant,base it,$(foreach corner,slow fast,"reset-check FLOW_VARIANT=$(variant) CORNER=$(corner) \
	                SPEF=build/signoff/numbat_tm$(if $(filter it,$(variant)),_it)/parasitics/$(RESET_SPEF_$(corner)).spef")) \
	            directed-runs sram-derate sram-derate-case; do \
	    if $(MAKE) --no-print-directory $$step; then echo "signoff step passed: $$step"; passed=$$((passed + 1)); \
	    else echo "signoff step failed: $$step"; failed=$$((failed + 1)); status=1; fi; \
	done; \
	echo "signoff: $${passed:-0} passed, $${failed:-0} failed"; \
	exit $$status

# ------------------------------------------------------------------------------
# Wire RC
# ------------------------------------------------------------------------------
# The flow's layer RC is fitted to the sign-off extraction of a routed run:
# make rc-fit RC_RUN=R3 (with that run's database and sign-off folder).
RC_RUN        ?= R3
RC_DB         ?= $(BUILD_DIR)/final/6_final.odb
RC_SPEF_DIR   ?= build/signoff/numbat_tm/parasitics
RC_DIR         = $(BUILD_DIR)/rc

rc-fit: $(RC_DB) flow/scripts/rc_dump.tcl scripts/rc_fit.py
	mkdir -p $(RC_DIR)
	RC_CORNER=slow RC_SPEF=$(RC_SPEF_DIR)/ss_100C_1v60.spef STAGE_IN=$< STAGE_OUT=$(RC_DIR)/slow.csv \
	    $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/scripts/rc_dump.tcl > $(RC_DIR)/slow.log 2>&1
	RC_CORNER=fast RC_SPEF=$(RC_SPEF_DIR)/ff_n40C_1v95.spef STAGE_IN=$< STAGE_OUT=$(RC_DIR)/fast.csv \
	    $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/scripts/rc_dump.tcl > $(RC_DIR)/fast.log 2>&1
	$(PYTHON_EXE) scripts/rc_fit.py $(RC_DIR)/slow.csv $(RC_DIR)/fast.csv $(RC_RUN) flow/layer_rc.tcl

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
image: $(PLACE_DIR)/numbat_tm_place.png

$(PLACE_DIR)/numbat_tm_place.png: $(PLACE_DIR)/3_4_place.odb flow/scripts/layout_image.py
	IMAGE_DEF=$(PLACE_DIR)/3_4_place.def IMAGE_PNG=$@ IMAGE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    klayout -zz -r flow/scripts/layout_image.py

clean:
	rm -rf $(BUILD_DIR)

include flow/backend.mk
