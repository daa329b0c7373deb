# ---------------------------------------------------------------------------
# srspm.common.toml   Macros, scan and crossings of every layout
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Kit SRAMs, simulated with the project's own models, which write the word
# as given where the kit's model ORs it into the old one
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched by place after global placement"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous reset pins, each sampled by its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_xfer.req_q", "u_cfg_xfer.ack_q", "u_res_xfer.req_q", "u_res_xfer.ack_q"]
reason = "request and acknowledge of the two four-phase word handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_xfer.word_q", "u_res_xfer.word_q"]
reason = "the configuration and result words, held from load until the acknowledge returns and captured only on the synchronized request"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axis_tlast"]
reason = "every report is one 64-bit beat, so tlast is 1 in every transfer as the interface specifies"
