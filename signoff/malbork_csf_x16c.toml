include = ["signoff/malbork_csf_x16c.limits.toml", "signoff/malbork_csf_x16c.sources.toml"]
design = "designs/malbork_csf_x16c.json"
related_clocks = [["clk", "aclk"]]
patience = 4

[files]
synth = "build/x16c/synth.v"
odb = "build/x16c/final.odb"
gds = "build/x16c/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# The raw reset pins reach only their two-stage synchronizers in functional mode. The
# command searches the scan shift mode for no crossing, since it only shifts the chains, so
# an entry for that mode matched nothing and failed (run 08) and there is none.
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in each clock domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# the block answers OKAY (00) or SLVERR (10) only, as the interface specifies
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI responses are OKAY or SLVERR only, so bit 0 of each response is always 0"

# bits 111:99 of the request word are reserved and ignored, as the interface specifies
[[allow]]
what = "unread_input"
names = ["req_data[99]", "req_data[100]", "req_data[101]", "req_data[102]", "req_data[103]",
  "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]",
  "req_data[109]", "req_data[110]", "req_data[111]"]
reason = "bits 111:99 of the request word are reserved and ignored"
