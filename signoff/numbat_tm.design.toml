# Macros, crossings, inserted scan and listed pins, shared by the base and
# the stepping configurations

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[allow]]
what = "constant_output"
names = ["out_data[34]", "out_data[35]"]
reason = "bits 35:34 of both egress word formats are reserved and always 0 (Numbat-TM interface specification, section 7)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset asserts asynchronously and is released through a two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["u_ref_reset.stage1", "u_ref_reset.stage2"]
modes = ["func"]
reason = "reference reset asserts asynchronously and is released through a two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.count_gray", "u_timebase.running"]
reason = "Gray-coded timebase count and its running flag, each bit through a two-stage synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.count[15]"]
reason = "top bit of the Gray-coded timebase count, which synthesis merges with the equal top bit of the binary count, through its two-stage synchronizer into clk"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds the test inputs at 0"

[[timing.macro_pin]]
name = [
        "u_link_b0_lo.u_macro/addr0*", "u_link_b0_lo.u_macro/addr1*", "u_link_b0_lo.u_macro/wmask0*",
        "u_link_b0_hi.u_macro/addr0*", "u_link_b0_hi.u_macro/addr1*", "u_link_b0_hi.u_macro/wmask0*",
        "u_link_b1_lo.u_macro/addr0*", "u_link_b1_lo.u_macro/addr1*", "u_link_b1_lo.u_macro/wmask0*",
        "u_link_b1_hi.u_macro/addr0*", "u_link_b1_hi.u_macro/addr1*", "u_link_b1_hi.u_macro/wmask0*",
        "u_head_mem.u_macro/addr0*", "u_head_mem.u_macro/addr1*", "u_head_mem.u_macro/wmask0*",
        "u_tail_mem.u_macro/addr0*", "u_tail_mem.u_macro/addr1*", "u_tail_mem.u_macro/wmask0*",
        "u_drr_mem.u_macro/addr0*", "u_drr_mem.u_macro/addr1*", "u_drr_mem.u_macro/wmask0*",
        "u_shaper_mem.u_macro/addr0*", "u_shaper_mem.u_macro/addr1*", "u_shaper_mem.u_macro/wmask0*",
        "u_fanout_mem.u_macro/addr0*", "u_fanout_mem.u_macro/addr1*", "u_fanout_mem.u_macro/wmask0*",
        "u_group_mem.u_macro/addr0*", "u_group_mem.u_macro/addr1*", "u_group_mem.u_macro/wmask0*"
]
reason = "the SRAM Liberty limits address and mask transition to 0.04 ns, which no sky130_fd_sc_hd driver meets; the flow reads a run-time copy without that limit and the SDC's 1.5 ns block limit applies"

# The tester drives the functional inputs and strobes the functional outputs
# on the shift clock, at the scan ports' 30% of the period (specification,
# section 12).
[[timing.port]]
name = ["in_*", "drop_*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
