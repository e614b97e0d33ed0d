include = "signoff/ampdu_aggregator.limits.toml"
design = "design.json"
patience = 4

# The database is the final one, after the timing ECO (flow variant eco); -D variant=base
# -D stage=5_1_grt judges the global-route database with --only, and -D variant=base the routed
# block before the ECO.
[vars]
stage = "6_final"
variant = "eco"

[files]
synth = "build/ampdu_aggregator/results/asap7/ampdu_aggregator/base/1_2_yosys.v"
odb = "build/ampdu_aggregator/results/asap7/ampdu_aggregator/$variant/$stage.odb"
gds = "build/ampdu_aggregator/results/asap7/ampdu_aggregator/$variant/6_final.gds"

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

# scan ports in functional mode: the register clock's chain, then the core clock's
[[timing.port]]
name = "scan_in[79]"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out[79]"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# corrected write: the kit's model ORs each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# registers are 32-bit words at byte addresses, so the two low address bits select nothing
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte offset within a 32-bit register; the register port ignores it"

# bits 23:20 of a request beat are reserved in the first user field and fall in the descriptor's ignored flags
[[allow]]
what = "unread_input"
names = ["mac_req_data[20]", "mac_req_data[21]", "mac_req_data[22]", "mac_req_data[23]"]
reason = "reserved in the first user field of HEAD and USERS beats and within the ignored descriptor flags, so no beat type reads them"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# configuration and status handshakes between the register and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.cfg_ack", "u_register_file.cfg_landed", "u_register_file.cfg_req", "u_register_file.status_ack", "u_register_file.status_req"]
reason = "request, acknowledge and landed flags, each into a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.send_flush", "u_register_file.send_single_eof", "u_register_file.send_max_mpdus"]
reason = "configuration words held in the register clock while the request passes its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.status_snapshot"]
reason = "status words held in the core clock while the status request passes its synchronizer"

# resets: asynchronous assertion, release through reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n", "u_reset_core.released", "u_reset_reg.released"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own reset_sync"

# Supply bumps of the SoC over the block: a 43.2 um grid for each net, the first VDD bump 10.8 um
# into the core, VSS offset by half a pitch both ways. Each bump is a 16 um pad on the M9 strap of
# its net under it, fed at three points along it.
# Written by flow/supply_bumps.tcl (make supply-bumps).
[power]
# the workload run goes on with the deep-queue phases, which its power leaves out
to_ns = "deep_start_ns"
sources.VDD = [
  ["M9", 11.960, 5.960],
  ["M9", 11.960, 12.960],
  ["M9", 11.960, 19.960],
  ["M9", 11.960, 49.160],
  ["M9", 11.960, 56.160],
  ["M9", 11.960, 63.160],
  ["M9", 11.960, 92.360],
  ["M9", 11.960, 99.360],
  ["M9", 11.960, 106.360],
  ["M9", 11.960, 135.560],
  ["M9", 11.960, 142.560],
  ["M9", 11.960, 149.560],
  ["M9", 55.160, 5.960],
  ["M9", 55.160, 12.960],
  ["M9", 55.160, 19.960],
  ["M9", 55.160, 49.160],
  ["M9", 55.160, 56.160],
  ["M9", 55.160, 63.160],
  ["M9", 55.160, 92.360],
  ["M9", 55.160, 99.360],
  ["M9", 55.160, 106.360],
  ["M9", 55.160, 135.560],
  ["M9", 55.160, 142.560],
  ["M9", 55.160, 149.560],
  ["M9", 98.360, 5.960],
  ["M9", 98.360, 12.960],
  ["M9", 98.360, 19.960],
  ["M9", 98.360, 49.160],
  ["M9", 98.360, 56.160],
  ["M9", 98.360, 63.160],
  ["M9", 98.360, 92.360],
  ["M9", 98.360, 99.360],
  ["M9", 98.360, 106.360],
  ["M9", 98.360, 135.560],
  ["M9", 98.360, 142.560],
  ["M9", 98.360, 149.560],
  ["M9", 141.560, 5.960],
  ["M9", 141.560, 12.960],
  ["M9", 141.560, 19.960],
  ["M9", 141.560, 49.160],
  ["M9", 141.560, 56.160],
  ["M9", 141.560, 63.160],
  ["M9", 141.560, 92.360],
  ["M9", 141.560, 99.360],
  ["M9", 141.560, 106.360],
  ["M9", 141.560, 135.560],
  ["M9", 141.560, 142.560],
  ["M9", 141.560, 149.560],
  ["M9", 184.760, 5.960],
  ["M9", 184.760, 12.960],
  ["M9", 184.760, 19.960],
  ["M9", 184.760, 49.160],
  ["M9", 184.760, 56.160],
  ["M9", 184.760, 63.160],
  ["M9", 184.760, 92.360],
  ["M9", 184.760, 99.360],
  ["M9", 184.760, 106.360],
  ["M9", 184.760, 135.560],
  ["M9", 184.760, 142.560],
  ["M9", 184.760, 149.560],
  ["M9", 227.960, 5.960],
  ["M9", 227.960, 12.960],
  ["M9", 227.960, 19.960],
  ["M9", 227.960, 49.160],
  ["M9", 227.960, 56.160],
  ["M9", 227.960, 63.160],
  ["M9", 227.960, 92.360],
  ["M9", 227.960, 99.360],
  ["M9", 227.960, 106.360],
  ["M9", 227.960, 135.560],
  ["M9", 227.960, 142.560],
  ["M9", 227.960, 149.560],
]
sources.VSS = [
  ["M9", 35.560, 27.560],
  ["M9", 35.560, 34.560],
  ["M9", 35.560, 41.560],
  ["M9", 35.560, 70.760],
  ["M9", 35.560, 77.760],
  ["M9", 35.560, 84.760],
  ["M9", 35.560, 113.960],
  ["M9", 35.560, 120.960],
  ["M9", 35.560, 127.960],
  ["M9", 35.560, 157.160],
  ["M9", 35.560, 164.160],
  ["M9", 35.560, 171.160],
  ["M9", 78.760, 27.560],
  ["M9", 78.760, 34.560],
  ["M9", 78.760, 41.560],
  ["M9", 78.760, 70.760],
  ["M9", 78.760, 77.760],
  ["M9", 78.760, 84.760],
  ["M9", 78.760, 113.960],
  ["M9", 78.760, 120.960],
  ["M9", 78.760, 127.960],
  ["M9", 78.760, 157.160],
  ["M9", 78.760, 164.160],
  ["M9", 78.760, 171.160],
  ["M9", 121.960, 27.560],
  ["M9", 121.960, 34.560],
  ["M9", 121.960, 41.560],
  ["M9", 121.960, 70.760],
  ["M9", 121.960, 77.760],
  ["M9", 121.960, 84.760],
  ["M9", 121.960, 113.960],
  ["M9", 121.960, 120.960],
  ["M9", 121.960, 127.960],
  ["M9", 121.960, 157.160],
  ["M9", 121.960, 164.160],
  ["M9", 121.960, 171.160],
  ["M9", 165.160, 27.560],
  ["M9", 165.160, 34.560],
  ["M9", 165.160, 41.560],
  ["M9", 165.160, 70.760],
  ["M9", 165.160, 77.760],
  ["M9", 165.160, 84.760],
  ["M9", 165.160, 113.960],
  ["M9", 165.160, 120.960],
  ["M9", 165.160, 127.960],
  ["M9", 165.160, 157.160],
  ["M9", 165.160, 164.160],
  ["M9", 165.160, 171.160],
  ["M9", 208.360, 27.560],
  ["M9", 208.360, 34.560],
  ["M9", 208.360, 41.560],
  ["M9", 208.360, 70.760],
  ["M9", 208.360, 77.760],
  ["M9", 208.360, 84.760],
  ["M9", 208.360, 113.960],
  ["M9", 208.360, 120.960],
  ["M9", 208.360, 127.960],
  ["M9", 208.360, 157.160],
  ["M9", 208.360, 164.160],
  ["M9", 208.360, 171.160],
  ["M9", 251.560, 27.560],
  ["M9", 251.560, 34.560],
  ["M9", 251.560, 41.560],
  ["M9", 251.560, 70.760],
  ["M9", 251.560, 77.760],
  ["M9", 251.560, 84.760],
  ["M9", 251.560, 113.960],
  ["M9", 251.560, 120.960],
  ["M9", 251.560, 127.960],
  ["M9", 251.560, 157.160],
  ["M9", 251.560, 164.160],
  ["M9", 251.560, 171.160],
]
