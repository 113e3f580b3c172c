include = [
    "signoff/numbat_tm.limits.toml",
    "signoff/numbat_tm.design.toml",
    "signoff/numbat_tm.power.toml",
]
name = "numbat_tm-$variant"
design = "design.json"
patience = 4

[vars]
variant = "it"
base = "base"                           # the base revision's variant

# The stepping changes no RTL, so its netlist is compared with the base
# revision's synthesis.
[files]
synth = "build/numbat_tm-$base/synth/1_synth.v"
odb = "build/numbat_tm-$variant/final/6_final.odb"
gds = "build/numbat_tm-$variant/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/numbat_tm_func.sdc", "flow/sdc/numbat_tm_it.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/numbat_tm_shift.sdc", "flow/sdc/numbat_tm_it.sdc"]

[frozen]
start = "build/numbat_tm-$base/final/6_final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "outline"]
reason = "the stepping is an ECO on the routed base database: function, clock tree, macro placement and ports stay as they are"

[[goal]]
figure = "eco_cells_touched_pct"          # at most 3% of standard cells added, resized or moved
value = "100 * (cells_added + cells_resized + cells_moved) / placed_cells"
max = 3
