# ----------------------------------------------------------------------
# hds.toml: sign-off configuration of the hds block
# ----------------------------------------------------------------------

include = "signoff/hds.limits.toml"
design  = "design.json"

# The flat block has about 80,000 instances after routing, so each tool
# gets three times its default time
patience = 3

[files]
synth = "build/flow/results/asap7/hds/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/hds/base/6_final.odb"
gds   = "build/flow/results/asap7/hds/base/6_final.gds"

# ======================================================================
# Macros
# ======================================================================

# The kit model ORs a write into the old word, so simulation uses our own
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ======================================================================
# Port budgets beyond the specification's
# ======================================================================

# The specification gives no budget for the TAP. The tester drives tms
# and tdi from the falling edge of tck and samples tdo on the next
# rising edge, half a period after it leaves.
[[timing.port]]
name     = "tms"
input_ns = [0.0, 10.0]

[[timing.port]]
name     = "tdi"
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "tdo"
output_ns = [0.0, 5.0]

# hresetn is released synchronously to hclk and takes the bus budget
[[timing.port]]
name     = "hresetn"
input_ns = [0.0, 1.0]

# Scan data while shifting, half of the 10 ns shift period at each end
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Standing chains in the other modes keep the budgets of the functional
# ports on their clock
[[timing.port]]
name      = "scan_in[15]"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 1.0]

[[timing.port]]
name      = "scan_out[15]"
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 0.40]

# The functional ports keep their budgets while shifting
[[timing.port]]
name     = "in_*"
modes    = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "meta_*"
modes     = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ======================================================================
# Power feed
# ======================================================================

# Bumps on a 50 um array from 25 um in, VDD where the column and row
# indices add to an even number and VSS elsewhere. Each bump feeds its
# own net's M9 strap, which lies east (VDD) or west (VSS) of the bump
# column, at five points 1.6 um off the column across a 16 um pad.
[power]
sources.VDD = [
    ["M9", 26.6, 19.0], ["M9", 26.6, 22.0], ["M9", 26.6, 25.0], ["M9", 26.6, 28.0], ["M9", 26.6, 31.0],  # bump at 25, 25
    ["M9", 26.6, 119.0], ["M9", 26.6, 122.0], ["M9", 26.6, 125.0], ["M9", 26.6, 128.0], ["M9", 26.6, 131.0],  # bump at 25, 125
    ["M9", 76.6, 69.0], ["M9", 76.6, 72.0], ["M9", 76.6, 75.0], ["M9", 76.6, 78.0], ["M9", 76.6, 81.0],  # bump at 75, 75
    ["M9", 126.6, 19.0], ["M9", 126.6, 22.0], ["M9", 126.6, 25.0], ["M9", 126.6, 28.0], ["M9", 126.6, 31.0],  # bump at 125, 25
    ["M9", 126.6, 119.0], ["M9", 126.6, 122.0], ["M9", 126.6, 125.0], ["M9", 126.6, 128.0], ["M9", 126.6, 131.0],  # bump at 125, 125
    ["M9", 176.6, 69.0], ["M9", 176.6, 72.0], ["M9", 176.6, 75.0], ["M9", 176.6, 78.0], ["M9", 176.6, 81.0],  # bump at 175, 75
    ["M9", 226.6, 19.0], ["M9", 226.6, 22.0], ["M9", 226.6, 25.0], ["M9", 226.6, 28.0], ["M9", 226.6, 31.0],  # bump at 225, 25
    ["M9", 226.6, 119.0], ["M9", 226.6, 122.0], ["M9", 226.6, 125.0], ["M9", 226.6, 128.0], ["M9", 226.6, 131.0],  # bump at 225, 125
]
sources.VSS = [
    ["M9", 23.4, 69.0], ["M9", 23.4, 72.0], ["M9", 23.4, 75.0], ["M9", 23.4, 78.0], ["M9", 23.4, 81.0],  # bump at 25, 75
    ["M9", 73.4, 19.0], ["M9", 73.4, 22.0], ["M9", 73.4, 25.0], ["M9", 73.4, 28.0], ["M9", 73.4, 31.0],  # bump at 75, 25
    ["M9", 73.4, 119.0], ["M9", 73.4, 122.0], ["M9", 73.4, 125.0], ["M9", 73.4, 128.0], ["M9", 73.4, 131.0],  # bump at 75, 125
    ["M9", 123.4, 69.0], ["M9", 123.4, 72.0], ["M9", 123.4, 75.0], ["M9", 123.4, 78.0], ["M9", 123.4, 81.0],  # bump at 125, 75
    ["M9", 173.4, 19.0], ["M9", 173.4, 22.0], ["M9", 173.4, 25.0], ["M9", 173.4, 28.0], ["M9", 173.4, 31.0],  # bump at 175, 25
    ["M9", 173.4, 119.0], ["M9", 173.4, 122.0], ["M9", 173.4, 125.0], ["M9", 173.4, 128.0], ["M9", 173.4, 131.0],  # bump at 175, 125
    ["M9", 223.4, 69.0], ["M9", 223.4, 72.0], ["M9", 223.4, 75.0], ["M9", 223.4, 78.0], ["M9", 223.4, 81.0],  # bump at 225, 75
]

# ======================================================================
# Structure
# ======================================================================

# AHB transfer type
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AMBA AHB-Lite protocol, section 3.2: a slave that treats NONSEQ and SEQ alike and IDLE and BUSY alike reads only HTRANS[1]"

# ======================================================================
# Clock-domain crossings
# ======================================================================

# Request, acknowledge, reset flags and BIST status
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req_q", "u_ahb.rst_flag_seen_q", "u_regs.ack_q", "u_regs.rst_flag_q",
          "u_tap.bist_request_q", "u_mbist.done_q", "u_mbist.fail_q", "u_mbist.fail_map_q"]
reason = "single-bit flags of the AHB handshake and the BIST request, each held until seen across, through a two-flop synchronizer; the BIST status bits cross bit by bit, and done rises two clk edges after fail and the map are final, so with each path bounded to one clk period the first capture that shows done also shows their final values"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "trst_n"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously and released through the reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "trst_n"]
modes  = ["capture"]
reason = "test_mode takes the reset synchronizers out, so the tester drives each reset straight to its registers and holds it through capture"

# Request and acknowledge payloads
[[crossing]]
scheme = "qualified"
from   = ["u_ahb.req_addr_q", "u_ahb.req_write_q", "u_ahb.req_wdata_q"]
reason = "held from the request until its acknowledge returns; the clk side loads from them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata_q", "u_regs.ack_error_q"]
reason = "held from the acknowledge until the request falls; the hclk side loads from them only after the synchronized acknowledge"

# ======================================================================
# Test insertion
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"
