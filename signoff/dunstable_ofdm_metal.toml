include = "signoff/dunstable_ofdm.limits.toml"
design = "build/eco_src/design.json"

# A metal-only change on release 2.0's routed database, after its hold-fix stage: the trial that sets
# REVISION to 0x0201 (eco/revision-0x0201.patch). The patched copy of the RTL and bench, and its
# synthesis, are made by make. -D layout=FOLDER points the run at another build of the change.
[vars]
layout = "build/pnr/metal"

[files]
synth = "build/eco_synth/dunstable_ofdm.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# FROZEN
# A metal-only change keeps every cell of the base layout in its place and size.
[frozen]
start = "build/pnr/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a metal-only change rewires the base layout's cells and adds, moves and sizes none"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# PORTS
# In functional mode scan_in keeps the tester's 4.5 ns, so that its hold check pads the shift paths.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.5]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["*u_select_latch"]
reason = "each OCC retimes scan_en to the low phase of test_clk in a latch, so that its clock mux switches only while test_clk is low"

# CROSSINGS
# The reset scheme holds in functional operation only. In test mode each reset input bypasses its
# synchronizer, and the OCC enables go straight to the burst counters.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sample_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset input is synchronized into its own domain on assertion and release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "sample_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode routes each reset input past its synchronizer to the registers of its domain, and the tester holds it steady through shift and capture"

[[crossing]]
scheme = "static"
from = ["occ_core_en", "occ_sample_en"]
modes = ["shift", "capture"]
reason = "the tester sets each OCC enable before scan_en falls and holds it until the capture burst has ended"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray"]
reason = "Gray pointers of the sample FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_request", "u_sample_fifo.write_ack", "u_sample_fifo.read_request", "u_sample_fifo.read_ack"]
reason = "flush handshake of the sample FIFO, a request and an acknowledge level from each side"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.apply_request", "u_config_regs.run", "u_config_regs.clear", "u_config_regs.snapshot_request",
        "u_config_core.apply_ack", "u_config_core.apply_refused", "u_config_core.snapshot_ack", "u_config_core.rate_request",
        "u_config_sample.rate_ack", "u_config_sample.reload_request"]
reason = "request, acknowledge and control levels between the ring registers and the core and sample copies"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_core.core_apply_needed", "u_config_core.core_idle", "u_config_core.saturated", "u_config_core.realigned",
        "u_config_core.stream_error", "u_config_sample.sample_apply_needed", "u_sample_output.underflow"]
reason = "status levels that the ring reads through synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.memory"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.staged"]
reason = "staged carrier settings, stable while the apply request is up and loaded on its synchronized rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.snapshot_data"]
reason = "IFFT_CYCLES snapshot, held until its acknowledge has been synchronized into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.rate_log2", "u_config_core.rate_applied"]
reason = "rate and its applied flag, held while the rate request is up and loaded on its synchronized rising edge"

# In capture the last flop of each chain runs on its PLL clock, while scan_out is timed to test_clk.
# The tester reads scan_out only in shift, when every chain runs on test_clk.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["capture"]
reason = "scan_out is read by the tester only in shift; in capture its chain's last flop runs on the PLL clock"

# POWER
[power]
workload = "test=workload"
