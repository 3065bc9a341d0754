# ----------------------------------------------------------------------------
# mattole_fwd.common.toml    Macros, modes and exceptions of every build
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/mattole_fwd.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mattole_fwd.shift.sdc"]

# ----------------------------------------------------------------------------
# Ports outside the specification's budgets
# ----------------------------------------------------------------------------

# Clocks and resets are driven like every other pin
[[timing.port]]
name   = ["clk", "pclk", "rst_n", "presetn"]
modes  = ["func", "shift"]
driver = "sg13g2_buf_2"

# Scan ports carry nothing in functional mode; they are timed there like
# the local bridge pins so that no endpoint is left unconstrained
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Scan shift runs at 25 MHz from a tester, with a quarter of the period on each side
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan muxes are stitched after placement; the scan ports stand in the RTL
# with scan_out tied low, so they are compared only with scan_en low
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops at the floorplan and the nine chains are stitched by location after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and release through two-flop chains in
# each domain. The table inputs and the crossing's core half take rst_n
# through plain two-flop chains in clk, and the APB slave's registers,
# which a core reset leaves alone, take it through u_core_seen in pclk.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, released through reset synchronizers in the clk and pclk domains; rst_n also reaches pclk as data, through the two-flop u_core_seen, so no APB register that a core reset leaves alone samples a register that it clears"

# APB bridge handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_reg", "u_apb.acknowledge_reg", "u_apb.armed_reg"]
reason = "request, acknowledge and ready levels of the APB bridge, each through a two-flop synchronizer"

# Request fields are held from the request until the acknowledge is seen,
# and read data from the acknowledge until the request drops
[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_address[*]_reg", "u_apb.request_write_reg", "prdata[*]_reg"]
reason = "address, direction and write data held in pclk while the request is up; the core samples them one cycle after request_seen"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.read_data[*]_reg", "u_apb.core_error_reg"]
reason = "read data and error held in clk while the acknowledge is up; pclk samples them when acknowledge_seen completes the access"
