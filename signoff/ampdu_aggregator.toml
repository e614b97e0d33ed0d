include = "signoff/ampdu_aggregator.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ampdu_aggregator/results/asap7/ampdu_aggregator/base/1_2_yosys.v"
odb = "build/ampdu_aggregator/results/asap7/ampdu_aggregator/base/6_final.odb"
gds = "build/ampdu_aggregator/results/asap7/ampdu_aggregator/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port drivers and loads, as the SDC sets them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan ports in shift mode, at a fifth of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# corrected write: the kit's model ORs each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
