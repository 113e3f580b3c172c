# ==============================================================================
# numbat_tm_common.sdc  Transition limit and derates for every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Electrical limits
# ------------------------------------------------------------------------------
set_max_transition 1.5 [current_design]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their arcs and their setup and hold
# checks carry 10% at every corner.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 0.90 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells
