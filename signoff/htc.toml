# -----------------------------------------------------------------------------
# htc.toml  Sign-off configuration of the block top
# -----------------------------------------------------------------------------
include = "signoff/htc.limits.toml"
name = "htc-$variant"
design = "designs/htc.json"

[vars]
variant = "base"

[files]
synth = "build/htc/$variant/synth.v"
odb = "build/htc/$variant/final.odb"
gds = "build/htc/$variant/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "htc_slice"
lef = "build/htc_slice/$variant/views/htc_slice.lef"
gds = "build/htc_slice/$variant/final.gds"
lib = { slow = "build/htc_slice/$variant/views/htc_slice_slow.lib", fast = "build/htc_slice/$variant/views/htc_slice_fast.lib", typical = "build/htc_slice/$variant/views/htc_slice_typical.lib" }
report = "build/signoff/htc_slice-$variant/report.json"

# -----------------------------------------------------------------------------
# Scan ports in functional mode
# -----------------------------------------------------------------------------
# In func the tester holds the scan inputs static and does not sample the
# scan outputs, so the specification gives them a token budget that only
# keeps them bounded against clk (Timing budgets).
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]

# -----------------------------------------------------------------------------
# Scan and clock gates
# -----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops and are stitched into chains in the flow, and the clock gates that synthesis infers are held open by test_mode or scan_en"

# -----------------------------------------------------------------------------
# Unread inputs
# -----------------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["enq_bytes"]
reason = "the traffic manager sends each cell's byte count, but the block stores and returns whole 64-byte cells and keeps no byte statistics, so the interface specification has the count taken and not stored (Enqueue, port table)"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# reg_clk is asynchronous to clk. The register port crosses by toggle flags,
# and the request words and read data are held until the flag that
# qualifies them has been synchronized.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_toggle", "u_regs.ack_toggle", "u_reset.init_done"]
reason = "request and acknowledge toggles of the register port, and the end of the init sweep (init_done) into the reg_clk domain, each through a two-flop synchronizer cleared by the link reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_write", "u_regs.req_addr", "u_regs.req_wdata"]
to = ["u_regs.access_write", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "the request words are held from reg_req until reg_ack, and the clk side loads them only when the synchronized request toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
to = ["u_regs.reg_rdata"]
reason = "the read word is held after the access, and the reg_clk side loads it only when the synchronized acknowledge toggle has changed"

# Resets assert asynchronously and are released through two-flop reset
# synchronizers. In test_mode the raw port resets bypass them for scan.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both port resets reach the core, register and link reset synchronizers only"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode selects the raw port resets, which the tester holds inactive while it shifts"

# A scan chain that ends on a reg_clk flop drives its scan output, which
# carries test data only
[[crossing]]
scheme = "other"
from = ["u_regs.reg_rdata"]
to = ["scan_out"]
modes = ["func"]
reason = "scan outputs are read only in shift, where both clocks run at the tester's 10 ns"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/htc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htc.sdc"]

# -----------------------------------------------------------------------------
# Coverage and mutants
# -----------------------------------------------------------------------------
# Every module is mutated as Yosys reads it; none needs its delays.
[[coverage.exclude]]
module = "htc_reset_sync"
text = ["assign reset_n_out = test_mode ? reset_n_in : sync_out;"]
reason = "test_mode selects the raw port reset for scan only, and every bench run holds it low"
