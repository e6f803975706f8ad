# Foulard-HDM sign-off settings shared by the base layout and its ECO

# Modes: the functional mode first, since it is the main one

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: the kit's views, with the project's behavioural models

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan is stitched in the layout

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched after the floorplan"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.write_gray"]
reason = "each lane's Gray-coded FIFO write pointer, read by the core through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.request_q", "u_lane*.u_request_sync.stage*_q"]
reason = "the lane reset request and its acknowledge, levels held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_toggle", "u_bridge.response_toggle"]
reason = "the ring bridge's request and response toggles"

[[crossing]]
scheme = "reset"
from = ["u_bridge.ring_reset_q"]
reason = "the ring reset, synchronized into the core half of the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.entry"]
to = ["u_lane*.head_data", "u_lane*.head_filler", "u_lane*.head_marker"]
reason = "FIFO words, read only behind the synchronized write pointer; every read side holds at that pointer until all four lanes run, so no entry is read while its writer may overwrite it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_write", "u_ring.access_wdata", "u_ring.access_address"]
to = ["u_bridge.core_access_write", "u_bridge.core_access_wdata", "u_bridge.core_access_address"]
reason = "the ring request, held until the core has answered, taken when the request toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_data", "u_bridge.response_status"]
to = ["u_ring.ring_out_flit"]
reason = "the core's response, held until the ring node has sent it, taken when the response toggle arrives"

# Netlist structure

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the port is kept for the chip's test controller; no cell needs it, since every domain shifts on its own clock with no test mux and every reset is synchronous"

# Register pairing against the RTL

[[retimed]]
registers = ["g_tile[*].u_tile.u_engine.u_dfe.outcome_q", "g_tile[*].u_tile.u_engine.u_ffe.product_high_q",
    "g_tile[*].u_tile.u_engine.u_ffe.product_low_q"]
reason = "the scan swap rebuilds a few bits of these multi-dimensional registers under names that the pairing does not match; the equivalence checker proves the routed netlist equal to the RTL (make equiv-final)"
