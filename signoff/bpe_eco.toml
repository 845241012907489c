include = "signoff/bpe_eco.limits.toml"
name = "bpe_eco"

# the patched copies that make eco-sources writes
design = "build/eco/src/design.json"

[files]
# the patched RTL through the frozen synthesis script, and the ECO's database
synth = "build/eco/flow/1_2_yosys.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

# The ECO starts from the release 1.1 final database. Its removed cells are the replaced cones and
# the fill cells under the new cells, and its new flops are new sinks of the clock tree.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1"]
except = [
  # the five APP_TIMEOUT flops, new sinks of the clock tree
  "u_regs.app_timeout[0]$_DFFE_PN1P_", "u_regs.app_timeout[1]$_DFFE_PN1P_", "u_regs.app_timeout[2]$_DFFE_PN1P_", "u_regs.app_timeout[3]$_DFFE_PN1P_", "u_regs.app_timeout[4]$_DFFE_PN1P_",
  # the 248 cells of the replaced cones, as the netlist patch's plan removes them
  "_130007_", "_130014_", "_130016_", "_130018_", "_130022_", "_130024_", "_130026_", "_130028_",
  "_130030_", "_130032_", "_130034_", "_130036_", "_130038_", "_130040_", "_130042_", "_130044_",
  "_130046_", "_130048_", "_130050_", "_130051_", "_130053_", "_130055_", "_130057_", "_130059_",
  "_130061_", "_130063_", "_130067_", "_130069_", "_130071_", "_130074_", "_130076_", "_130078_",
  "_130081_", "_130083_", "_130085_", "_130087_", "_130089_", "_130091_", "_130093_", "_130095_",
  "_130097_", "_130099_", "_130102_", "_130104_", "_130106_", "_130109_", "_130111_", "_130131_",
  "_130135_", "_130141_", "_130147_", "_130149_", "_130156_", "_130158_", "_130159_", "_130162_",
  "_130164_", "_130166_", "_130168_", "_130170_", "_130172_", "_130174_", "_130176_", "_130178_",
  "_130180_", "_130182_", "_130184_", "_130186_", "_130188_", "_130197_", "_130199_", "_130201_",
  "_130205_", "_130207_", "_130209_", "_130211_", "_130213_", "_130215_", "_130217_", "_130219_",
  "_130221_", "_130223_", "_130226_", "_130229_", "_130231_", "_130233_", "_130235_", "_130237_",
  "_130239_", "_130241_", "_130243_", "_130245_", "_130247_", "_130249_", "_130251_", "_130253_",
  "_130271_", "_130276_", "_130281_", "_130286_", "_130290_", "_130292_", "_130295_", "_130297_",
  "_130299_", "_130301_", "_130303_", "_130305_", "_130307_", "_130309_", "_130311_", "_130313_",
  "_130315_", "_130317_", "_130319_", "_130321_", "_130323_", "_130325_", "_130327_", "_130331_",
  "_130333_", "_130336_", "_130338_", "_130340_", "_130341_", "_130343_", "_130344_", "_130346_",
  "_130348_", "_130350_", "_130353_", "_130355_", "_130357_", "_130359_", "_130361_", "_130363_",
  "_130365_", "_130367_", "_130369_", "_130371_", "_130373_", "_130375_", "_149281_", "_149283_",
  "_149285_", "_149287_", "_149289_", "_149291_", "_149301_", "_149303_", "_149307_", "_149308_",
  "_149310_", "_149312_", "_149315_", "_149357_", "_149359_", "_149361_", "_149362_", "_149364_",
  "_149366_", "_149368_", "_149370_", "_149371_", "_149374_", "_149376_", "_149378_", "_149380_",
  "_149420_", "_149423_", "_149424_", "_149428_", "_149430_", "_149432_", "_151454_", "_151463_",
  "_151479_", "_151481_", "_151484_", "_151487_", "_151489_", "_151491_", "_151493_", "_151496_",
  "_151498_", "_151500_", "_151502_", "_151504_", "_151506_", "_151507_", "_151522_", "_151523_",
  "_151525_", "_151528_", "_151532_", "_151536_", "_151538_", "_151540_", "_151541_", "_151542_",
  "_151553_", "_151555_", "_151557_", "_151558_", "_151570_", "_151602_", "_151603_", "_151605_",
  "_151607_", "_151609_", "_151610_", "_151612_", "_151613_", "_151617_", "_151619_", "_151638_",
  "_151641_", "_151643_", "_151645_", "_151647_", "_151649_", "_151651_", "_151653_", "_151656_",
  "_151659_", "_151662_", "_151664_", "_151666_", "_151668_", "_151669_", "_151671_", "_151704_",
  "_151706_", "_151707_", "_151711_", "_151713_", "_151715_", "_151717_", "_151720_", "_151722_",
  "_151724_", "_151726_", "_168196_", "_168198_", "_169375_", "place15848", "place15849", "place15853",
]
reason = "the netlist patch removes the cells of the replaced cones, and the five flops of APP_TIMEOUT are new sinks of the clock tree"

# Ceilings at twice the estimate made from the netlist patch before the first layout run: 323 cells
# of the patch, about one fill cell for each to close its gap and up to 20 fanout and repair buffers
# (670 cells); 555 nets that the patch changes and about 20 for scan, clock and fanout, doubled for
# the neighbours that the router takes up again, as the release 1.1 antenna stage took 20 nets for
# its 10 (1,150 nets).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1340

[[goal]]
figure = "nets_rerouted"
max = 2300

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

# The ECO's abstract and timing models are committed under names of their own, and make eco-views
# writes them again from the ECO's database.
[[rebuilt]]
committed = "views/bpe_eco.lef"
built = "build/eco/views/bpe.lef"

[[rebuilt]]
committed = "views/bpe_eco_slow_1p08V_125C.lib"
built = "build/eco/views/bpe_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/bpe_eco_fast_1p32V_m40C.lib"
built = "build/eco/views/bpe_fast_1p32V_m40C.lib"
