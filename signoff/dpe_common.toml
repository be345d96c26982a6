# Sign-off settings that every revision of dpe shares

# Time-outs five times the tool's own. The single-threaded timing audit took 54 minutes on dpe
# beside a second run, and both grade layouts' audits were cut off at 60 minutes (patience 3)
# with about three quarters of their endpoint tables written (run u1).
patience = 5

# SRAM macros, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after the floorplan; the RTL ties the scan outputs low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous pin into the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous pin into the ring reset synchronizer"

# ring bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.request_level"]
reason = "request level of the four-phase handshake, ring to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.acknowledge", "u_ring_bridge.engaged", "u_ring_bridge.busy"]
reason = "acknowledge, engaged and busy levels of the handshake, core to ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.held_write", "u_ring_bridge.held_addr", "u_ring_bridge.held_wdata"]
reason = "request words held stable from a ring cycle before the request level rises until the next request; the core loads them once it has synchronized the request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.response_error", "u_ring_bridge.response_rdata"]
reason = "response words held from the core cycle that raises acknowledge until the next request; the ring loads them once it has synchronized acknowledge"

# ports
[[allow]]
what = "unread_input"
names = ["ats_addr[0]", "ats_addr[1]", "ats_addr[2]", "ats_addr[3]", "ats_addr[4]", "ats_addr[5]", "ats_addr[6]", "ats_addr[7]", "ats_addr[8]", "ats_addr[9]", "ats_addr[10]", "ats_addr[11]"]
reason = "translations and Invalidate Requests name 4 KB pages, so the interface defines only ats_addr[63:12]; the byte offset bits are part of the link's message format and carry nothing"

# Hand-off margins, kept for the top's own parasitics and clock arrival at the pins, which the
# block's sign-off cannot see: 5 ps of hold at FF and 10 ps of setup at SS in every mode.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.010
