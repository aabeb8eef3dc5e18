# The name is the design's, so that the run record of the release holds the changed layout to the same figures.
include = "signoff/esfahan_cnr.limits.toml"
name = "esfahan_cnr"
design = "design.json"
patience = 4

[files]
synth = "build/esfahan_cnr/1_synth.v"
odb = "build/esfahan_cnr/6_final.odb"
gds = "build/esfahan_cnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/esfahan_cnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esfahan_cnr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "output TDATA[31:30] is reserved and driven low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n comes from the ISP reset controller with no relation to clk and is taken only by the two-flop reset synchroniser"

# A metal-only change: the ECO round's start is the released final database, with its fill.
[frozen]
start = "build/esfahan_cnr/5_3_eco_start.odb"
keep = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree", "logic"]
layers = ["M8", "V8", "M9"]

# The spare buffer changes three nets (the net it joins, its new output net and its tie net), and the router
# may move a few neighbours to clear its markers.
[[goal]]
figure = "nets_rerouted"
max = 20
