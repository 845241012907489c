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

[[allow]]
what = "constant_output"
names = ["m_axis_llr_tdata[24]", "m_axis_llr_tdata[25]", "m_axis_llr_tdata[26]", "m_axis_llr_tdata[27]", "m_axis_llr_tdata[28]", "m_axis_llr_tdata[29]", "m_axis_llr_tdata[30]", "m_axis_llr_tdata[31]", "m_axis_llr_tdata[32]", "m_axis_llr_tdata[33]", "m_axis_llr_tdata[34]", "m_axis_llr_tdata[35]", "m_axis_llr_tdata[36]", "m_axis_llr_tdata[37]", "m_axis_llr_tdata[38]", "m_axis_llr_tdata[39]", "m_axis_llr_tdata[40]", "m_axis_llr_tdata[41]", "m_axis_llr_tdata[42]", "m_axis_llr_tdata[43]", "m_axis_llr_tdata[44]", "m_axis_llr_tdata[45]", "m_axis_llr_tdata[46]", "m_axis_llr_tdata[47]"]
reason = "with two lanes an LLR beat carries two symbols in bits 23:0, and the specification's beat layout drives bits 47:24 to zero"

[[allow]]
what = "unread_input"
names = ["s_axis_app_tdata[24]", "s_axis_app_tdata[25]", "s_axis_app_tdata[26]", "s_axis_app_tdata[27]", "s_axis_app_tdata[28]", "s_axis_app_tdata[29]", "s_axis_app_tdata[30]", "s_axis_app_tdata[31]", "s_axis_app_tdata[32]", "s_axis_app_tdata[33]", "s_axis_app_tdata[34]", "s_axis_app_tdata[35]", "s_axis_app_tdata[36]", "s_axis_app_tdata[37]", "s_axis_app_tdata[38]", "s_axis_app_tdata[39]", "s_axis_app_tdata[40]", "s_axis_app_tdata[41]", "s_axis_app_tdata[42]", "s_axis_app_tdata[43]", "s_axis_app_tdata[44]", "s_axis_app_tdata[45]", "s_axis_app_tdata[46]", "s_axis_app_tdata[47]"]
reason = "with two lanes an APP beat carries two symbols in bits 23:0, in the LLR beat's layout, and bits 47:24 are ignored"

[[allow]]
what = "unread_input"
names = ["csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register field that takes a write lies above bit 4, so the register table leaves bits 31:5 of a write without effect"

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

# The abstract and the timing models are committed for the chip, and make views writes them again from
# the final database.
[[rebuilt]]
committed = "views/bpe.lef"
built = "build/views/bpe.lef"

[[rebuilt]]
committed = "views/bpe_slow_1p08V_125C.lib"
built = "build/views/bpe_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/bpe_fast_1p32V_m40C.lib"
built = "build/views/bpe_fast_1p32V_m40C.lib"

# Release 1.3 targets: the power virus at the typical corner, and setup and hold over every mode and
# corner, the clock gates' enable checks included
[[goal]]
figure = "power_mw"
max = 70

[[goal]]
figure = "setup_slack_ns"
min = 0.30

[[goal]]
figure = "hold_slack_ns"
min = 0.04
