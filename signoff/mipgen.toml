include = "signoff/mipgen.limits.toml"
design = "design.json"

# The block is large, so the mutant and equivalence proofs get three times the stock time
patience = 3

[files]
synth = "build/mipgen/1_synth.v"
odb = "build/mipgen/final.odb"
gds = "build/mipgen/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Standard-cell area of release 1.2, with hold buffering cut at its causes
[[goal]]
figure = "cell_area_um2"
max = 15900

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and function holds the test controls at 0"

# The fabric reset is an hclk input on the AHB-Lite budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]

# In function mode the chains hold still, and the scan ports are timed on the AXI4 budgets all the same
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

# In shift mode every port is timed against its shift clock, at 2.0 ns each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every burst starts on a 32-byte beat, because every base and pitch is a multiple of 32
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "bursts start on a 32-byte beat, since every base and pitch is a multiple of 32 bytes"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "bursts are at most 16 beats long"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are 32-bit and word-addressed, and only HTRANS[1] (NONSEQ or SEQ) starts a transfer"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "the port issues no exclusive access, so bit 1 alone tells SLVERR and DECERR from OKAY"

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.busy_held_reg", "u_cdc.finish_acknowledge_reg", "u_cdc.finish_request_reg", "u_cdc.launch_acknowledge_reg", "u_cdc.launch_request_reg"]
reason = "the four-phase launch and finish handshakes and the core busy level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.launch_descriptor[*]_reg"]
reason = "the descriptor is held from START until the launch acknowledge, and the core loads it only on the synchronized launch request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.finish_code[*]_reg"]
reason = "the error code is held until the finish acknowledge, and the fabric side loads it only on the synchronized finish request"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_first", "u_reset_sync.u_second"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.u_second"]
modes = ["func"]
reason = "the synchronized core reset, released on clk"
