# ==============================================================================
# backend.mk  Clock tree, routing, final views and hand-off for numbat_tm
# ==============================================================================

CTS_DIR        = $(BUILD_DIR)/cts
ROUTE_DIR      = $(BUILD_DIR)/route
FINAL_DIR      = $(BUILD_DIR)/final
HANDOFF_DIR    = $(BUILD_DIR)/handoff
CLOCK_DIR      = $(BUILD_DIR)/reports/clock
# The base's routed database comes from two repair rounds on the routed
# extraction (5_3_repair.odb, 5_4_repair.odb), each with useful skew, long
# nets split, data path and hold repair, a detailed route of every signal
# net and one diode round, and from a last stage that sizes the cells on
# the paths still short of setup (5_5_size.odb). The second round and the
# last stage end with passes of a skew and sizing ECO on their own
# extraction, which keep the best extracted state. One round (run R15) left
# setup at -0.298 ns and two (R15b) -0.283 ns, since the estimate of the
# nets that a round makes read about 0.2 to 0.3 ns optimistic; sizing makes
# no new net. The stepping's routed database is its ECO's (5_2_route.odb).
# ROUTED_DB selects another database.
ifeq ($(FLOW_VARIANT),it)
ROUTED_DB      ?= $(ROUTE_DIR)/5_2_route.odb
else
ROUTED_DB      ?= $(ROUTE_DIR)/5_5_size.odb
endif
KLAYOUT        ?= klayout

.PHONY: cts grt route route-repair route-repair2 route-size final gds route-image clock-report endpoint-report reset-check handoff

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
cts: $(CTS_DIR)/4_cts.odb

$(CTS_DIR)/4_cts.odb: $(PLACE_DIR)/3_4_place.odb flow/scripts/cts.tcl flow/scripts/util.tcl
	$(RUN_STAGE) flow/scripts/cts.tcl 2>&1 | tee $(LOG)/4_cts.log

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
grt: $(ROUTE_DIR)/5_1_grt.odb
route: $(ROUTE_DIR)/5_2_route.odb
route-repair: $(ROUTE_DIR)/5_3_repair.odb
route-repair2: $(ROUTE_DIR)/5_4_repair.odb
route-size: $(ROUTE_DIR)/5_5_size.odb

$(ROUTE_DIR)/5_1_grt.odb: $(CTS_DIR)/4_cts.odb flow/scripts/global_route.tcl
	$(RUN_STAGE) flow/scripts/global_route.tcl 2>&1 | tee $(LOG)/5_1_grt.log

ifeq ($(FLOW_VARIANT),it)
# The stepping's routed database is the ECO of the base revision's.
$(ROUTE_DIR)/5_2_route.odb: $(ECO_BASE_DIR)/final/6_final.odb eco/stepping.tcl $(SDC_STEPPING_FILE) $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS)
	$(RUN_STAGE) eco/stepping.tcl 2>&1 | tee $(LOG)/5_2_eco.log

$(ECO_BASE_DIR)/final/6_final.odb:
	$(MAKE) FLOW_VARIANT=base final
else
$(ROUTE_DIR)/5_2_route.odb: $(ROUTE_DIR)/5_1_grt.odb flow/scripts/detail_route.tcl flow/scripts/reroute.tcl
	$(RUN_STAGE) flow/scripts/detail_route.tcl 2>&1 | tee $(LOG)/5_2_route.log

# Repair on the sign-off extraction of a routed database, which is made in a
# session of its own. Each round repairs the last one's routed result.
$(ROUTE_DIR)/%_slow.spef: $(ROUTE_DIR)/%.odb flow/scripts/extract.tcl
	$(RUN_STAGE) flow/scripts/extract.tcl 2>&1 | tee $(LOG)/$*_extract.log

$(ROUTE_DIR)/5_3_repair.odb: $(ROUTE_DIR)/5_2_route.odb $(ROUTE_DIR)/5_2_route_slow.spef flow/scripts/route_repair.tcl flow/scripts/reroute.tcl
	$(RUN_STAGE) flow/scripts/route_repair.tcl 2>&1 | tee $(LOG)/5_3_repair.log

# The second round ends with the skew and sizing ECO on its own
# extraction, which a session of its own makes (OPENROAD).
$(ROUTE_DIR)/5_4_repair.odb: private export ROUTE_ECO = 1
$(ROUTE_DIR)/5_4_repair.odb: private export OPENROAD := $(OPENROAD)
$(ROUTE_DIR)/5_4_repair.odb: $(ROUTE_DIR)/5_3_repair.odb $(ROUTE_DIR)/5_3_repair_slow.spef flow/scripts/route_repair.tcl flow/scripts/route_eco.tcl flow/scripts/reroute.tcl flow/scripts/extract.tcl
	$(RUN_STAGE) flow/scripts/route_repair.tcl 2>&1 | tee $(LOG)/5_4_repair.log

# Path sizing on the extraction of the second round, in a session of its own,
# which ends with the same ECO.
$(ROUTE_DIR)/5_5_size.odb: private export ROUTE_ECO = 1
$(ROUTE_DIR)/5_5_size.odb: private export OPENROAD := $(OPENROAD)
$(ROUTE_DIR)/5_5_size.odb: $(ROUTE_DIR)/5_4_repair.odb $(ROUTE_DIR)/5_4_repair_slow.spef flow/scripts/route_size.tcl flow/scripts/route_eco.tcl flow/scripts/reroute.tcl flow/scripts/extract.tcl
	$(RUN_STAGE) flow/scripts/route_size.tcl 2>&1 | tee $(LOG)/5_5_size.log

endif

# ------------------------------------------------------------------------------
# Final database and views
# ------------------------------------------------------------------------------
VIEW_CORNERS   = slow typical fast
VIEW_MODES     = func shift
FINAL_VIEWS    = $(foreach suffix,def v lef sdc,$(FINAL_DIR)/6_final.$(suffix)) \
                 $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/6_final_$(corner).spef)

final: $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.gds

$(FINAL_DIR)/6_final.odb: $(ROUTED_DB) flow/scripts/final.tcl $(SDC_FUNC_FILE)
	$(RUN_STAGE) flow/scripts/final.tcl 2>&1 | tee $(LOG)/6_final.log

$(FINAL_VIEWS): $(FINAL_DIR)/6_final.odb
	test -f $@

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# KLayout reads the DEF with a run-time copy of the platform's technology
# file. Its LEF paths count from the DEF's folder, or the vias are lost with
# only a warning. Fill shapes go to each metal's fill layer (datatype 28).
GDS_FILES      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                 $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
FILL_LAYERS    = 'li1.FILL : 56/28';'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';

gds: $(FINAL_DIR)/6_final.gds

$(FINAL_DIR)/klayout.lyt: $(PLATFORM_DIR)/$(PLATFORM).lyt $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@.tmp \
		--lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(FINAL_DIR)
	sed "s|layer_map('areaid.analog|layer_map($(FILL_LAYERS)'areaid.analog|" $@.tmp > $@
	rm $@.tmp
	cp $(PLATFORM_DIR)/$(PLATFORM).lyp $(@D)/

$(FINAL_DIR)/6_final.gds: $(FINAL_DIR)/6_final.def $(FINAL_DIR)/klayout.lyt $(GDS_FILES)
	$(TIME) $(KLAYOUT) -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$< -rd in_files="$(GDS_FILES)" \
		-rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG)/6_gds.log

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
route-image: $(FINAL_DIR)/numbat_tm_route.png

$(FINAL_DIR)/numbat_tm_route.png: $(FINAL_DIR)/6_final.gds flow/scripts/layout_image_gds.py
	IMAGE_GDS=$< IMAGE_PNG=$@ IMAGE_LYP=$(FINAL_DIR)/$(PLATFORM).lyp \
	    $(KLAYOUT) -zz -r flow/scripts/layout_image_gds.py

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------
# Skew and insertion delay at each corner, in a session of its own. It fails
# when an SRAM clock pin lies over 150 ps from the register mean.
CLOCK_DB       ?= $(FINAL_DIR)/6_final.odb

clock-report: $(foreach corner,$(CORNERS),clock-report-$(corner))

clock-report-%: $(CLOCK_DB)
	mkdir -p $(CLOCK_DIR)
	STAGE_IN=$< CORNER=$* REPORT=$(CLOCK_DIR)/$(basename $(notdir $<))_$*.rpt \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/scripts/clock_report.tcl

# ------------------------------------------------------------------------------
# Endpoint report
# ------------------------------------------------------------------------------
# The worst setup path into chosen registers at the slow corner, on a routed
# database and the sign-off extraction of that corner:
# make endpoint-report ENDPOINTS="u_visit.ready_word* u_visit.ready_context*" SPEF=FILE
ENDPOINT_DB    ?= $(FINAL_DIR)/6_final.odb

endpoint-report: $(ENDPOINT_DB)
	mkdir -p $(BUILD_DIR)/reports
	STAGE_IN=$< SPEF=$(SPEF) ENDPOINTS="$(ENDPOINTS)" \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/scripts/endpoint_report.tcl \
		2>&1 | tee $(BUILD_DIR)/reports/endpoint_report.log

# ------------------------------------------------------------------------------
# Clock-edge reset into the SRAM pins
# ------------------------------------------------------------------------------
# The path from the copy of the core reset to the port-0 gate of each kept
# macro must meet setup and hold at a corner, on a routed database with that
# corner's sign-off extraction. The paths through the clear pins, which
# timing analysis leaves out, are reported too.
# make reset-check CORNER=slow SPEF=FILE
RESET_DB       ?= $(FINAL_DIR)/6_final.odb

reset-check: $(RESET_DB)
	mkdir -p $(BUILD_DIR)/reports
	STAGE_IN=$< SPEF=$(SPEF) CORNER=$(CORNER) \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/scripts/reset_check.tcl \
		2>&1 | tee $(BUILD_DIR)/reports/reset_check_$(CORNER).log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
HANDOFF_VIEWS  = $(foreach suffix,gds lef v,$(HANDOFF_DIR)/$(DESIGN_NAME).$(suffix)) \
                 $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib \
                                                  $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef) \
                 $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc)

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/$(DESIGN_NAME).%: $(FINAL_DIR)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(FINAL_DIR)/6_final_%.spef
	mkdir -p $(@D)
	cp $< $@

# Each mode's constraints, resolved on the final database
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(FINAL_DIR)/6_final.odb flow/sdc/numbat_tm_%.sdc flow/scripts/final.tcl
	mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ VIEW_MODE=$* \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/scripts/final.tcl 2>&1 | tee $(LOG)/6_sdc_$*.log

# The timing models are written from the functional constraints without their
# driving cells, which the model would otherwise count into every arc.
$(FINAL_DIR)/timing_model.sdc: $(SDC_FUNC_FILE)
	mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final_%.spef $(FINAL_DIR)/timing_model.sdc flow/scripts/final.tcl
	mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ VIEW_CORNER=$* VIEW_SDC=$(FINAL_DIR)/timing_model.sdc \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/scripts/final.tcl 2>&1 | tee $(LOG)/6_view_$*.log
