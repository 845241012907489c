include = "signoff/bpe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[crossing]]
scheme = "other"
from = ["rst_n", "csr_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets inactive during shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func", "bist"]
reason = "outside pins that assert asynchronously and release through two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request"]
reason = "request toggle of the four-phase register-port handshake into the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.done"]
reason = "done toggle of the four-phase register-port handshake back into the csr_clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.held_we", "u_csr_port.held_addr", "u_csr_port.held_wdata"]
reason = "held stable from before the request toggle until the acknowledge, and loaded in the clk domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.read_data"]
reason = "held stable from before the done toggle until the request falls, and loaded in the csr_clk domain only after the synchronized done"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL until then"

# Ports the specification leaves to the project: the clocks, resets and test ports in every mode, and
# every port in shift, where the tester times them at 40% of the period.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 15
