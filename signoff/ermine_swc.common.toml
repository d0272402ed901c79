# Macros, inserted scan, crossings and power, shared by revisions A, B and C and the 1.25 GHz speed grade.
# Each level names its own modes.

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# Scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis; functional mode holds scan_en low"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken by the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.xfer_req", "u_csr.xfer_ack", "u_core_reset.u_sync.q"]
reason = "four-phase request and acknowledge, and the core reset state, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.xfer_write", "u_apb_slave.xfer_addr", "u_apb_slave.xfer_wdata"]
reason = "request payload, held while the request is up and taken by csr only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.xfer_rdata", "u_csr.xfer_err"]
reason = "answer, held while the acknowledge is up and taken by the APB side only after its acknowledge synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from one clock's registers to the other's"

# Activity for power: the workload run, with the maps loaded at the signed-off pclk period
[power]
workload = "test=workload +load_pclk_ns=10"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
