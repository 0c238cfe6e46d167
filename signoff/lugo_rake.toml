# ============================================================================
# lugo_rake.toml
# Sign-off configuration of the lugo_rake block
# ============================================================================

include = "signoff/lugo_rake.limits.toml"
design = "design.json"

# Build folders; a run on a saved copy sets them with -D
[vars]
synth_dir = "build/synth"
layout_dir = "build/layout"

[files]
synth = "$synth_dir/lugo_rake.v"
def = "$layout_dir/final/lugo_rake.def"
gds = "$layout_dir/final/lugo_rake.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view, typical only, limits address and mask pins to 0.04 ns of slew; at the slow corner, with no wire, the best buffer (buf_12) reaches 0.057 ns and only clkinv_16 meets it, from an input edge under 0.1 ns (scripts/sram_pin_slew.tcl: 'best at input edge 0.05 ns: sky130_fd_sc_hd__clkinv_16, 0.0344 ns at addr0[0]', 0.0434 ns at 0.10 ns); the flow does not build such a pair of stages at each of the 264 pins, and the SDC holds them to the block's 0.5 ns"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# rx_data and rx_valid are timed on sample_clk and go straight into registers of
# the sample side, so they are no crossing and stay out of these entries.

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_rx_fifo.drop_gray"]
reason = "Gray-coded FIFO pointers and drop count, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_run", "u_rx_fifo.read_run"]
reason = "run flags of the FIFO's restart handshake, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["rst_n", "sample_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "sample_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches eight chains with lockup latches; the RTL leaves scan_in unread and scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock branches, open while the launching branch's clock is low"

# ----------------------------------------------------------------------------
# Power targets of release 2.0
# ----------------------------------------------------------------------------

# The block's own targets for the local clock gates: at most 240 mW in all,
# and a quarter off the standard cells' 150.1 mW of release 1.7
[[goal]]
figure = "power_mw"
max = 240.0

[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 112.6
