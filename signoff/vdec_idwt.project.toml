# Sivash-VDEC inverse wavelet partition: the implementation's part of the sign-off configuration, shared by both steppings
design = "designs/vdec_idwt.json"
patience = 3


[files]
synth = "build/flow/vdec_idwt/results/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# Port budgets inside the top, derived from its floorplan in the floorplan document
[[timing.port]]
name = "hl_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "vl_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pq_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "xp_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "l1_done*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20
optional = true

[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "row_done*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.167]
output_ns = [0.0, 4.167]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Ports that the partition's own logic leaves constant or unread
# SRAMs of the top, needed only because the partition is checked inside the
# top's testbench
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[allow]]
what = "constant_output"
names = ["vl_wl_wmask", "vl_wh_wmask"]
reason = "the vertical step always writes whole 64-bit words, so its lane masks are tied high"

[[allow]]
what = "unread_input"
names = ["pic_width[0]", "pic_width[1]", "pic_width[2]", "pic_width[3]", "pic_width[4]", "pic_width[5]"]
reason = "the transform counts the width in 64-sample blocks"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL only declares the ports"

# The partition's own testbench, on its ports, beside the top-level one
[[extra_bench]]
top = "vdec_idwt_tb"
files = ["tb/idwt/vdec_idwt_tb.sv"]
plusargs = ["+test=basic +seed=1", "+test=saturate +seed=2", "+test=stall +seed=3", "+test=abort +seed=4"]

[power]
workload = "test=workload"
