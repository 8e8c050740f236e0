include = "signoff/dunstable_ofdm.limits.toml"
design = "build/eco_src/design.json"

# Release 1.2: release 1.1's routed database with the functional ECO of eco/release-1.2.patch. The
# patched copy of the RTL and bench, and its synthesis, are made by make. -D layout=FOLDER points the
# run at another build of the ECO.
[vars]
layout = "build/pnr/patch"

[files]
synth = "build/eco_synth/dunstable_ofdm.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# FROZEN
# The start is release 1.1's layout after its hold-fix stage. The ECO adds cells and rewires pins;
# the cells that it must remove are the old cones of the changed registers, which drive nothing
# once those registers take the new logic. The list is the output of make eco-frozen-except.
[frozen]
start = "build/pnr/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_088620_", "_101094_", "_101101_", "_101322_", "_124346_", "_124881_", "_129396_", "_129398_",
  "_129433_", "_129436_", "_129438_", "_129439_", "_129440_", "_129441_", "_129451_", "_129452_",
  "_129453_", "_129477_", "_129478_", "_129479_", "_129480_", "_129482_", "_129483_", "_129484_",
  "_129485_", "_129487_", "_129488_", "_129640_", "_129663_", "_129664_", "_129665_", "_129666_",
  "_129667_", "_129669_", "_129670_", "_129671_", "_129672_", "_129673_", "_129674_", "_129675_",
  "_129676_", "_129677_", "_129678_", "_129679_", "_129680_", "_129681_", "_129682_", "_129683_",
  "_129684_", "_129685_", "_129686_", "_129687_", "_129688_", "_129689_", "_129690_", "_129691_",
  "_129692_", "_129693_", "_129694_", "_129695_", "_129696_", "_129697_", "_129698_", "_129699_",
  "_129700_", "_129702_", "_129703_", "_129704_", "_129705_", "_129706_", "_129707_", "_129708_",
  "_129709_", "_129710_", "_129711_", "_129712_", "_129713_", "_129714_", "_129715_", "_129716_",
  "_129717_", "_129718_", "_129719_", "_129720_", "_129721_", "_129722_", "_129723_", "_129724_",
  "_129725_", "_129726_", "_129727_", "_129728_", "_129729_", "_129730_", "_129731_", "_129732_",
  "_129733_", "_129735_", "_129736_", "_129737_", "_129738_", "_129739_", "_129740_", "_129741_",
  "_129742_", "_129743_", "_129744_", "_129745_", "_129746_", "_129747_", "_129748_", "_129766_",
  "_129767_", "_129769_", "_129776_", "_129777_", "_129791_", "_129842_", "_129845_", "_129846_",
  "_129847_", "_129848_", "_129849_", "_129851_", "_129852_", "_129853_", "_129854_", "_129855_",
  "_129856_", "_129857_", "_129858_", "_129859_", "_129860_", "_129861_", "_129862_", "_129863_",
  "_129864_", "_129865_", "_129866_", "_129867_", "_129868_", "_129869_", "_129870_", "_131541_",
  "_131542_", "_131543_", "_131544_", "_131545_", "_131546_", "_131547_", "_131548_", "_131550_",
  "_131559_", "_136389_", "_136390_", "_136391_", "_136392_", "_136393_", "_136400_", "_136453_",
  "_136454_", "_136455_", "_136456_", "_136781_", "_136787_", "_136788_", "_136789_", "_136790_",
  "_138883_", "_138884_", "_138885_", "_138886_", "_138887_", "_138888_", "_138889_", "_138891_",
  "_138892_", "_138893_", "_138894_", "load_slew12452", "rebuffer10812", "rebuffer11086",
  "rebuffer11087", "rebuffer11089", "rebuffer11093", "rebuffer11094", "rebuffer11138",
  "rebuffer13591", "rebuffer13601", "rebuffer13602", "rebuffer13606", "rebuffer13608",
  "rebuffer13609", "rebuffer9891", "remap13864", "remap13865", "remap17043", "remap17136",
  "remap17137", "remap17138", "remap17139", "remap17140", "remap17153", "remap17154", "remap17156",
  "remap17157", "remap17158", "remap17163", "remap17164", "remap17176", "remap17177", "remap17178",
  "remap17180", "remap17181"
]
reason = "the cells of the old cones that drive nothing after the ECO are removed"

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

# RTL COMPARISON
# The RTL reader names a register array with two unpacked indices by two indices (s0_index[5][28]),
# synthesis by three (s0_index[0][0][0]), so the comparison cannot pair these arrays by name. They
# are listed by their RTL names, and the rest of both units is compared register by register.
[[retimed]]
registers = ["u_ifft_engine.u_butterfly.s0_index*", "u_ifft_engine.u_butterfly.s1_factor*",
             "u_ifft_engine.u_butterfly.s1_w*",
             "u_precoder.u_phase_multiplier.weight_i*", "u_precoder.u_phase_multiplier.weight_q*",
             "u_precoder.u_phase_multiplier.phase_i*", "u_precoder.u_phase_multiplier.phase_q*",
             "u_precoder.u_phase_multiplier.ii*", "u_precoder.u_phase_multiplier.qq*",
             "u_precoder.u_phase_multiplier.iq*", "u_precoder.u_phase_multiplier.qi*",
             "u_precoder.u_port*.code_i*", "u_precoder.u_port*.code_q*"]
reason = "two-dimensional register arrays, named apart by the RTL reader and by synthesis: the butterfly's table index copies and product operands, the precoder phase multiplier's operand copies and byte products, and each port combiner's code copies. The equivalence checker proves the placed netlist equal to the RTL (make equivalence-placed), and sign-off's equiv proves the final netlist equal to the synthesized one"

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

# ECO
# The functional ECO's own bounds: no cell of the start moved or resized, and the patch's cells
# with their repair buffers.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
