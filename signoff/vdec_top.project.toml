# Sivash-VDEC top level: the implementation's part of the sign-off configuration, shared by both steppings
design = "design.json"
patience = 12


[files]
synth = "$synth/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "vdec_idwt"
lef = "$idwt/vdec_idwt.lef"
gds = "$idwt/6_final.gds"
lib = { slow = "$idwt/vdec_idwt_slow.lib", typical = "$idwt/vdec_idwt_typ.lib", fast = "$idwt/vdec_idwt_fast.lib" }

# Scan lockup latches on the launching clock where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches that the scan stitch puts where a chain passes from one clock tree to the other"

# Register slave
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp", "s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[19]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[27]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "every access answers OKAY, and these read-data bits are zero in every register, the fixed ID value included (interface document, register map)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are word-addressed and no writable field lies above bit 15 (interface document, register map)"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL only declares the ports"

[power]
workload = "test=workload"
