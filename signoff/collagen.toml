include = "signoff/collagen.limits.toml"
design = "$eco_build/src/design.json"

# the copy that holds the bench with its LOG_SITE_OFF and conformance runs
[vars]
eco_build = "build/collagen_eco"

[files]
synth = "build/collagen/synth/collagen_chip.v"
def = "build/collagen/final/collagen_chip.def"
gds = "build/collagen/final/collagen_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# CORNERS
# The pads have their own Liberty at each corner.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/collagen_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/collagen_shift.sdc"]

# PADS
[[timing.macro_pin]]
name = ["u_pad_log_data_*/pad", "u_pad_clk_out/pad", "u_pad_log_valid/pad", "u_pad_site_fail_*/pad", "u_pad_spi_miso/pad"]
reason = "the board's 10 pF load is over the output pads' Liberty capacitance limit, inside the range of their delay tables"

# The corner cell's Liberty is the build's copy of the kit's ring library, cut before its
# first pad cell, so that each corner reads every pad cell from its own Liberty alone.
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
lib = "build/collagen/lib/sg13g2_io_ring.lib"
model = ["tb/cells/sg13g2_corner.v"]

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
lib = "tests/bondpad_70x70.lib"
model = ["tests/bondpad_70x70.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "the scan chains are stitched after global placement, with lockup latches and tap buffers; scan_in taps the lane pad buffers and the chains end on the log_data beat registers, so no port is added"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, where a chain enters a lane tree or passes from one clock tree to another"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "spi_mosi", "spi_sclk"]
to = ["u_core.u_spi_target.u_pin_sync.stage1"]
reason = "the SPI pins are sampled by clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx0.overflow_lane", "u_core.u_rx0.read_gray", "u_core.u_rx0.write_gray", "u_core.u_rx1.overflow_lane", "u_core.u_rx1.read_gray", "u_core.u_rx1.write_gray", "u_core.u_rx2.overflow_lane", "u_core.u_rx2.read_gray", "u_core.u_rx2.write_gray", "u_core.u_seq.overflow_lane", "u_core.u_seq.read_gray", "u_core.u_seq.write_gray"]
reason = "Gray pointers of the lane FIFOs both ways, and each lane's overflow level"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset.stage1", "u_core.u_core_reset.stage2"]
reason = "the reset pin enters clk_core through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_core_reset.stage2", "u_core.u_step.run"]
reason = "the core reset and each lane's hold enter the lane domains through the lanes' reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_seq.storage", "u_core.u_rx0.storage", "u_core.u_rx1.storage", "u_core.u_rx2.storage"]
reason = "FIFO words, read only at entries whose write pointer has passed the Gray pointer synchronizer"

# The lane data pins are false into the first lockup latches in func, which makes them
# asynchronous there. make check-lockups shows that every lockup latch drives only scan data pins.
[[crossing]]
scheme = "other"
from = ["rx0_data", "rx1_data", "rx2_data", "seq_data"]
to = ["scan_lockup_*"]
modes = ["func"]
reason = "scan_in reaches a chain's first lockup latch, which in func drives only scan data pins that no register reads with scan_en at 0"

# HAND-OFF
[[rebuilt]]
committed = "doc/pad_order.csv"
built = "build/collagen/views/pad_order.csv"
