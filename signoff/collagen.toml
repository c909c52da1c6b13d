include = "signoff/collagen.limits.toml"
design = "design.json"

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

[[macro]]
name = "sg13g2_Corner"
model = ["tb/cells/sg13g2_corner.v"]
