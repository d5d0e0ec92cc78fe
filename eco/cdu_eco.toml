include = "signoff/cdu.limits.toml"
design = "build/eco/src/design.json"

# cfg_clk is core_clk divided by two at the chip PLL, with aligned rising edges
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/eco/synth/cdu.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# FROZEN LAYOUT
# Revision 2 starts from the routed layout of release 1.2 and changes only wires and vias.
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "revision 2 is a metal-only change built from the spare cells of release 1.2"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

# POWER
[power]
workload = "test=workload"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx0_fifo.read_gray", "u_rx0_fifo.write_gray", "u_rx0_fifo.reset_request", "u_rx0_fifo.reset_acknowledge", "u_rx0_fifo.write_held",
        "u_rx1_fifo.read_gray", "u_rx1_fifo.write_gray", "u_rx1_fifo.reset_request", "u_rx1_fifo.reset_acknowledge", "u_rx1_fifo.write_held"]
reason = "Gray-coded FIFO pointers and the FIFO reset handshake, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_banks.ready"]
to = ["u_rx0_ready_sync.first_stage", "u_rx1_ready_sync.first_stage"]
reason = "core_ready, a level that changes only at reset and at the end of the bank clear, into each rx domain"

[[crossing]]
scheme = "qualified"
from = ["u_rx0_fifo.storage", "u_rx1_fifo.storage"]
reason = "FIFO words, written before their write pointer moves and read only once the core has seen that pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "rx0_rst_n", "rx1_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the asynchronous stages of its own reset synchronizer"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree or edge to another"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access gets an OKAY response, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[3]"]
reason = "address bits 1:0 are ignored and no register has a writable bit in 31:24, as the register map states"

# REVISION 2 GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change gives 116 nets whose pins change, and the repair of the router's
# spacing markers moves at most two more nets for each of its 82 markers.
# doc/plan.rst, Revision 2, derives the bound.
[[goal]]
figure = "nets_rerouted"
max = 280
