# ==============================================================================
# config.mk  Flow settings for numbat_tm, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME        = numbat_tm
export DESIGN_NICKNAME    = numbat_tm
export PLATFORM           = sky130hd
export FLOW_VARIANT       ?= base

RTL_MODULES = numbat_pkg numbat_sram_512x32 numbat_sram_256x32 numbat_clock_gate \
              numbat_sync numbat_reset_sync numbat_timebase numbat_ingress \
              numbat_replication numbat_enqueue numbat_free_list numbat_search \
              numbat_visit numbat_sweeper numbat_egress numbat_tm
export VERILOG_FILES      ?= $(foreach module,$(RTL_MODULES),rtl/$(module).sv)
export SDC_FILE           = flow/sdc/numbat_tm_flow.sdc
export SDC_FUNC_FILE      = flow/sdc/numbat_tm_func.sdc

BUILD_DIR                 = build/numbat_tm-$(FLOW_VARIANT)
VIEW_DIR                  = $(BUILD_DIR)/views

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
export PLATFORM_DIR       = $(FLOW_HOME)/platforms/$(PLATFORM)
export TECH_LEF           = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF             = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SC_LIB_DIR                = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR                  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS               = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Run-time copies of the SRAM views: Liberty without the 0.04 ns address and
# mask transition limit, LEF with antenna gate area on every input.
export ADDITIONAL_LEFS    = $(foreach macro,$(SRAM_MACROS),$(VIEW_DIR)/$(macro).lef)
export ADDITIONAL_LIBS    = $(foreach macro,$(SRAM_MACROS),$(VIEW_DIR)/$(macro)_TT_1p8V_25C.lib)

# Probe cells carry metal on every layer and the low-power cells need their
# own supplies, so no stage may use them.
export DONT_USE_CELLS     = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export LIB_FILES          = $(SLOW_LIB_FILES)
# The typical corner serves only the hand-off views.
export TYPICAL_LIB_FILES  = $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis (ORFS)
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# The area script maps for delay. Without the adder map and Yosys's own ABC
# pass, arithmetic keeps its parallel-prefix structure: the synthesized
# netlist met 12.66 ns with 1.3 ns to spare, against 12.6 ns short with the
# platform's full-adder map.
export ABC_AREA           = 1
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12660

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline is frozen: CORE_HEIGHT is the height that 45% utilization gave
# for the synthesized area of the frozen RTL, and overrides the utilization.
export CORE_WIDTH         = 3740
export CORE_HEIGHT        = 1830.56
export CORE_UTILIZATION   = 45
export CORE_MARGIN        = 10.12
export MACRO_PITCH        = 743.1
export MACRO_OUTER_BAND   = 50
export MACRO_HALO         = 10
export MACRO_CHANNEL_MAX  = 100
export MACRO_TOP_GRID     = 6.9
# The south row's top edge, where the met4 dout1 pins sit, stands 1.2 um above
# a 6.9 um gcell boundary, so each pin lies wholly in the gcell above it. At
# 0.8 um, 48 pins fell in the covered gcell and global routing took their nets
# round the macro (run R3).
export MACRO_TOP_OFFSET   = 1.2
export PIN_HOR_LAYER      = met3
export PIN_VER_LAYER      = met2
export MIN_ROUTING_LAYER  = met1
export MAX_ROUTING_LAYER  = met4
export MIN_CLOCK_ROUTING_LAYER = met3
export TAP_CELL           = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE       = 14

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
export SCAN_CHAINS_CLK    = 7
export SCAN_CHAIN_REF     = 7
export SCAN_COLUMN_WIDTH  = 40

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# At 0.72 the search and visit cluster overflowed global routing in 4,966
# gcells after the tree (run B1). At 0.45 setup held at placement and the
# overflow fell to 20 gcells (run P5). At 0.35 the cluster spreads under
# columns 2 to 4 over the band's full height, and leaves room for the global
# router's layer reserves below (run R13).
export PLACE_DENSITY      ?= 0.35
export GPL_ROUTABILITY_DRIVEN ?= 0
export GPL_PAD            = 1
export SLEW_MARGIN        = 10
export CAP_MARGIN         = 10
export MAX_UTILIZATION    = 60
export SETUP_SLACK_MARGIN = 0.05
export REPAIR_PASSES      = 10000

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Register clock leaves over this transition at ss (ns) are regrouped by place
# (see flow/scripts/cts.tcl). Run R14, routed and signed off with 0.20,
# met the clock transition at tt (worst 131 ps); empty turns the step off.
export CTS_LEAF_SLEW_LIMIT ?= 0.20

# Clock gate leaves with a gate clock pin over this transition at ss (ns) get
# a buffer halfway to each far group of gates (see flow/scripts/cts.tcl). On
# run R22's tree the step took the worst gate clock pin from 0.90 to 0.44 ns
# with 23 buffers; R20's worst gate pin read 1.49 ns after routing without it.
export CTS_GATE_SLEW_LIMIT ?= 0.45

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Share of each layer's tracks, met1 to met4, that the global router leaves
# to the detailed router (see flow/scripts/global_route.tcl). With 0.30 and
# 0.25 on met1 and met2, the global-route estimate read -0.838 ns and the
# extraction of the detailed route -0.801 ns, and the detailed router took 11
# iterations and 27 minutes; with 0.20 on both, -0.419 against -0.835 ns
# (run R13).
export GRT_LAYER_ADJUST   ?= 0.30 0.25 0.10 0.10

export THREADS            ?= 8

# ------------------------------------------------------------------------------
# Stepping
# ------------------------------------------------------------------------------
# The industrial-temperature stepping (FLOW_VARIANT=it) is an ECO on the
# routed base database (ECO_BASE names the base's variant). Its limits are
# read after each mode's constraints. The ECO reads the parasitics of the
# base's sign-off run.
ECO_BASE                 ?= base
ECO_BASE_DIR              = build/numbat_tm-$(ECO_BASE)
export BASE_PARASITICS   ?= build/signoff/numbat_tm$(if $(filter-out base,$(ECO_BASE)),-$(ECO_BASE))/parasitics
export SDC_STEPPING_FILE  = $(if $(filter it,$(FLOW_VARIANT)),flow/sdc/numbat_tm_it.sdc)
