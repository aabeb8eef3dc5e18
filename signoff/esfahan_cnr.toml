include = "signoff/esfahan_cnr.limits.toml"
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

[[rebuilt]]
committed = "views/esfahan_cnr_*.lib"
built = "build/esfahan_cnr/views/esfahan_cnr_*.lib"

[[rebuilt]]
committed = "views/esfahan_cnr.lef"
built = "build/esfahan_cnr/views/esfahan_cnr.lef"

[[rebuilt]]
committed = "views/esfahan_cnr_*.sdc"
built = "build/esfahan_cnr/views/esfahan_cnr_*.sdc"

[[rebuilt]]
committed = "views/esfahan_cnr_scan_chains.txt"
built = "build/esfahan_cnr/views/esfahan_cnr_scan_chains.txt"

# The checksums of the final GDS and netlist: the release run of release 1.2 repeated its layout run at every stage
# database and gave the same files byte for byte, so a rebuild must give these files again.
[[rebuilt]]
committed = "views/esfahan_cnr_checksums.txt"
built = "build/esfahan_cnr/views/esfahan_cnr_checksums.txt"
