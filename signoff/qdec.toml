# ============================================================================
# qdec.toml          sign-off configuration of the decoder block
# ============================================================================

include = "signoff/qdec.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/qdec/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/qdec/base/6_final.odb"
gds   = "build/flow/results/asap7/qdec/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc", "flow/constraints/qdec.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc", "flow/constraints/qdec.sdc"]

# ----------------------------------------------------------------------------
# Port budgets outside the specification's modes
# ----------------------------------------------------------------------------

# Clock and reset pins are driven like the link pins
[[timing.port]]
name   = ["core_clk", "link_clk", "core_rst_n", "link_rst_n"]
driver = "BUFx2_ASAP7_75t_L"

# Scan pins keep the shift mode's share of the period when the clocks run at speed
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

# Link pins keep their functional budgets while the chains shift
[[timing.port]]
name      = ["ingress_*", "egress_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.8]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flip-flops for scan flip-flops after the floorplan and stitches the chains after placement"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The Gray count's top bit is the binary pointer's top bit, which synthesis keeps as one register
[[crossing]]
scheme = "synchroniser"
from   = ["u_link.u_ingress_fifo.write_gray", "u_link.u_ingress_fifo.write_pointer[4]",
          "u_link.u_ingress_fifo.read_gray", "u_link.u_ingress_fifo.read_pointer[4]",
          "u_link.u_egress_fifo.write_gray", "u_link.u_egress_fifo.write_pointer[4]",
          "u_link.u_egress_fifo.read_gray", "u_link.u_egress_fifo.read_pointer[4]"]
reason = "Gray-coded FIFO pointers, one bit changes per transfer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.u_sync.q", "u_link_reset.g_port_gate.second_stage", "u_link.u_egress_framer.egress_open"]
reason = "reset state of each domain and the end of an egress flush, held levels"

[[crossing]]
scheme = "qualified"
from   = ["u_link.u_ingress_fifo.gen_word*", "u_link.u_egress_fifo.gen_word*"]
reason = "FIFO words are read only behind the synchronized write pointer, which passes them after they settle"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "link_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted and released through each domain's two-stage reset synchronizer; the link reset also clears the stream handshake gate at once"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "link_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers and the tester holds both resets inactive while the chains shift"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "bp_control"
text   = ["default: begin"]
reason = "the 3-bit round state holds only its five named codes, so no input reaches the default item"

[[coverage.exclude]]
module = "config_engine"
text   = ["end else if (read_issue) begin"]
reason = "a read leaves READ_HEADER only with both stages idle, and the parser holds back rounds until the read is done, so READ_WORD never waits for the stages"

[[coverage.exclude]]
module = "flip_sequencer"
text   = ["default: begin"]
reason = "the flip loop state and the list read state hold only their named codes, so no input reaches their default items"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
