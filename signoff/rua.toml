include = "signoff/rua.limits.toml"
design = "design.json"

# The flow's build folder, which a run may name with -D flow=...
[vars]
flow = "build/rua"

[files]
synth = "$flow/synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rua_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rua_shift.sdc"]

[[allow]]
what = "latch"
names = ["scanlock_*"]
reason = "the scan order puts a lockup latch on a hop between clock branches whose skew one hop cannot hold in shift mode; the latch holds in the half period after its launching flop's edge, and only the next flop's SI reads it; trial-7 has two, scanlock_0 and scanlock_1"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.wr_ptr_gray", "u_cfg_cdc.ack_core", "u_cfg_cdc.request"]
reason = "lane FIFO write pointers cross in Gray code; the register port's request and acknowledge are a four-phase handshake"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in every domain it reaches"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.fifo_data"]
reason = "a lane FIFO word is read only after the Gray write pointer that covers it has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.request_write", "u_cfg_cdc.request_wdata", "u_cfg_cdc.request_addr", "u_cfg_cdc.read_hold"]
reason = "request fields and read data are held from before the request or acknowledge toggles until the handshake completes"
