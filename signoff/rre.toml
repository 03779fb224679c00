include = "signoff/rre.limits.toml"
design = "design.json"

[files]
synth = "build/rre/synth/rre.v"
def = "build/rre/layout/6_final.def"
gds = "build/rre/layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rre_shift.sdc"]

# SRAMs from the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Ports that are constant or unread by design
[[allow]]
what = "constant_output"
names = ["seg0_cmd[114]", "seg0_cmd[115]", "seg0_cmd[116]", "seg0_cmd[117]", "seg0_cmd[118]", "seg0_cmd[119]", "seg0_cmd[120]", "seg0_cmd[121]", "seg0_cmd[122]", "seg0_cmd[123]", "seg0_cmd[124]", "seg0_cmd[125]", "seg0_cmd[126]", "seg0_cmd[127]", "seg1_cmd[114]", "seg1_cmd[115]", "seg1_cmd[116]", "seg1_cmd[117]", "seg1_cmd[118]", "seg1_cmd[119]", "seg1_cmd[120]", "seg1_cmd[121]", "seg1_cmd[122]", "seg1_cmd[123]", "seg1_cmd[124]", "seg1_cmd[125]", "seg1_cmd[126]", "seg1_cmd[127]"]
reason = "bits 127 to 114 of a segment command are reserved and 0 by the interface"

[[allow]]
what = "unread_input"
names = ["cnp_data[11]", "cnp_data[12]", "cnp_data[13]", "cnp_data[14]", "cnp_data[15]", "req_data[15]", "req_data[16]", "req_data[17]", "req_data[18]", "req_data[19]", "req_data[20]", "req_data[21]", "req_data[22]", "req_data[23]"]
reason = "reserved fields of the CNP and the request descriptor, ignored by the interface"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the two low address bits are not decoded"


# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters clk through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
modes = ["func"]
reason = "the AXI4-Lite reset pin is asynchronous and enters axil_clk through a two-flop synchronizer"


# Power
# Each rail is fed at package bumps on a 50 um grid, VSS offset from VDD by half a pitch.
# A bump is the points where its 16 um pad covers the rail's M9 straps (1.6 um wide,
# 6.4 um pitch, VSS from x = 2.96 um, VDD 3.2 um east of VSS), three along each strap.
# Bumps whose pad would pass the die or the strap ends are left out.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 18.96, 17], ["M9", 18.96, 25], ["M9", 18.96, 33], ["M9", 25.36, 17], ["M9", 25.36, 25], ["M9", 25.36, 33], ["M9", 31.76, 17], ["M9", 31.76, 25], ["M9", 31.76, 33],
    ["M9", 70.16, 17], ["M9", 70.16, 25], ["M9", 70.16, 33], ["M9", 76.56, 17], ["M9", 76.56, 25], ["M9", 76.56, 33], ["M9", 82.96, 17], ["M9", 82.96, 25], ["M9", 82.96, 33],
    ["M9", 121.36, 17], ["M9", 121.36, 25], ["M9", 121.36, 33], ["M9", 127.76, 17], ["M9", 127.76, 25], ["M9", 127.76, 33],
    ["M9", 172.56, 17], ["M9", 172.56, 25], ["M9", 172.56, 33], ["M9", 178.96, 17], ["M9", 178.96, 25], ["M9", 178.96, 33],
    ["M9", 217.36, 17], ["M9", 217.36, 25], ["M9", 217.36, 33], ["M9", 223.76, 17], ["M9", 223.76, 25], ["M9", 223.76, 33], ["M9", 230.16, 17], ["M9", 230.16, 25], ["M9", 230.16, 33],
    ["M9", 268.56, 17], ["M9", 268.56, 25], ["M9", 268.56, 33], ["M9", 274.96, 17], ["M9", 274.96, 25], ["M9", 274.96, 33], ["M9", 281.36, 17], ["M9", 281.36, 25], ["M9", 281.36, 33],
    ["M9", 319.76, 17], ["M9", 319.76, 25], ["M9", 319.76, 33], ["M9", 326.16, 17], ["M9", 326.16, 25], ["M9", 326.16, 33], ["M9", 332.56, 17], ["M9", 332.56, 25], ["M9", 332.56, 33],
    ["M9", 18.96, 67], ["M9", 18.96, 75], ["M9", 18.96, 83], ["M9", 25.36, 67], ["M9", 25.36, 75], ["M9", 25.36, 83], ["M9", 31.76, 67], ["M9", 31.76, 75], ["M9", 31.76, 83],
    ["M9", 70.16, 67], ["M9", 70.16, 75], ["M9", 70.16, 83], ["M9", 76.56, 67], ["M9", 76.56, 75], ["M9", 76.56, 83], ["M9", 82.96, 67], ["M9", 82.96, 75], ["M9", 82.96, 83],
    ["M9", 121.36, 67], ["M9", 121.36, 75], ["M9", 121.36, 83], ["M9", 127.76, 67], ["M9", 127.76, 75], ["M9", 127.76, 83],
    ["M9", 172.56, 67], ["M9", 172.56, 75], ["M9", 172.56, 83], ["M9", 178.96, 67], ["M9", 178.96, 75], ["M9", 178.96, 83],
    ["M9", 217.36, 67], ["M9", 217.36, 75], ["M9", 217.36, 83], ["M9", 223.76, 67], ["M9", 223.76, 75], ["M9", 223.76, 83], ["M9", 230.16, 67], ["M9", 230.16, 75], ["M9", 230.16, 83],
    ["M9", 268.56, 67], ["M9", 268.56, 75], ["M9", 268.56, 83], ["M9", 274.96, 67], ["M9", 274.96, 75], ["M9", 274.96, 83], ["M9", 281.36, 67], ["M9", 281.36, 75], ["M9", 281.36, 83],
    ["M9", 319.76, 67], ["M9", 319.76, 75], ["M9", 319.76, 83], ["M9", 326.16, 67], ["M9", 326.16, 75], ["M9", 326.16, 83], ["M9", 332.56, 67], ["M9", 332.56, 75], ["M9", 332.56, 83],
    ["M9", 18.96, 117], ["M9", 18.96, 125], ["M9", 18.96, 133], ["M9", 25.36, 117], ["M9", 25.36, 125], ["M9", 25.36, 133], ["M9", 31.76, 117], ["M9", 31.76, 125], ["M9", 31.76, 133],
    ["M9", 70.16, 117], ["M9", 70.16, 125], ["M9", 70.16, 133], ["M9", 76.56, 117], ["M9", 76.56, 125], ["M9", 76.56, 133], ["M9", 82.96, 117], ["M9", 82.96, 125], ["M9", 82.96, 133],
    ["M9", 121.36, 117], ["M9", 121.36, 125], ["M9", 121.36, 133], ["M9", 127.76, 117], ["M9", 127.76, 125], ["M9", 127.76, 133],
    ["M9", 172.56, 117], ["M9", 172.56, 125], ["M9", 172.56, 133], ["M9", 178.96, 117], ["M9", 178.96, 125], ["M9", 178.96, 133],
    ["M9", 217.36, 117], ["M9", 217.36, 125], ["M9", 217.36, 133], ["M9", 223.76, 117], ["M9", 223.76, 125], ["M9", 223.76, 133], ["M9", 230.16, 117], ["M9", 230.16, 125], ["M9", 230.16, 133],
    ["M9", 268.56, 117], ["M9", 268.56, 125], ["M9", 268.56, 133], ["M9", 274.96, 117], ["M9", 274.96, 125], ["M9", 274.96, 133], ["M9", 281.36, 117], ["M9", 281.36, 125], ["M9", 281.36, 133],
    ["M9", 319.76, 117], ["M9", 319.76, 125], ["M9", 319.76, 133], ["M9", 326.16, 117], ["M9", 326.16, 125], ["M9", 326.16, 133], ["M9", 332.56, 117], ["M9", 332.56, 125], ["M9", 332.56, 133],
]
sources.VSS = [
    ["M9", 47.76, 42], ["M9", 47.76, 50], ["M9", 47.76, 58], ["M9", 54.16, 42], ["M9", 54.16, 50], ["M9", 54.16, 58],
    ["M9", 92.56, 42], ["M9", 92.56, 50], ["M9", 92.56, 58], ["M9", 98.96, 42], ["M9", 98.96, 50], ["M9", 98.96, 58], ["M9", 105.36, 42], ["M9", 105.36, 50], ["M9", 105.36, 58],
    ["M9", 143.76, 42], ["M9", 143.76, 50], ["M9", 143.76, 58], ["M9", 150.16, 42], ["M9", 150.16, 50], ["M9", 150.16, 58], ["M9", 156.56, 42], ["M9", 156.56, 50], ["M9", 156.56, 58],
    ["M9", 194.96, 42], ["M9", 194.96, 50], ["M9", 194.96, 58], ["M9", 201.36, 42], ["M9", 201.36, 50], ["M9", 201.36, 58], ["M9", 207.76, 42], ["M9", 207.76, 50], ["M9", 207.76, 58],
    ["M9", 246.16, 42], ["M9", 246.16, 50], ["M9", 246.16, 58], ["M9", 252.56, 42], ["M9", 252.56, 50], ["M9", 252.56, 58],
    ["M9", 297.36, 42], ["M9", 297.36, 50], ["M9", 297.36, 58], ["M9", 303.76, 42], ["M9", 303.76, 50], ["M9", 303.76, 58],
    ["M9", 47.76, 92], ["M9", 47.76, 100], ["M9", 47.76, 108], ["M9", 54.16, 92], ["M9", 54.16, 100], ["M9", 54.16, 108],
    ["M9", 92.56, 92], ["M9", 92.56, 100], ["M9", 92.56, 108], ["M9", 98.96, 92], ["M9", 98.96, 100], ["M9", 98.96, 108], ["M9", 105.36, 92], ["M9", 105.36, 100], ["M9", 105.36, 108],
    ["M9", 143.76, 92], ["M9", 143.76, 100], ["M9", 143.76, 108], ["M9", 150.16, 92], ["M9", 150.16, 100], ["M9", 150.16, 108], ["M9", 156.56, 92], ["M9", 156.56, 100], ["M9", 156.56, 108],
    ["M9", 194.96, 92], ["M9", 194.96, 100], ["M9", 194.96, 108], ["M9", 201.36, 92], ["M9", 201.36, 100], ["M9", 201.36, 108], ["M9", 207.76, 92], ["M9", 207.76, 100], ["M9", 207.76, 108],
    ["M9", 246.16, 92], ["M9", 246.16, 100], ["M9", 246.16, 108], ["M9", 252.56, 92], ["M9", 252.56, 100], ["M9", 252.56, 108],
    ["M9", 297.36, 92], ["M9", 297.36, 100], ["M9", 297.36, 108], ["M9", 303.76, 92], ["M9", 303.76, 100], ["M9", 303.76, 108],
    ["M9", 47.76, 142], ["M9", 47.76, 150], ["M9", 47.76, 158], ["M9", 54.16, 142], ["M9", 54.16, 150], ["M9", 54.16, 158],
    ["M9", 92.56, 142], ["M9", 92.56, 150], ["M9", 92.56, 158], ["M9", 98.96, 142], ["M9", 98.96, 150], ["M9", 98.96, 158], ["M9", 105.36, 142], ["M9", 105.36, 150], ["M9", 105.36, 158],
    ["M9", 143.76, 142], ["M9", 143.76, 150], ["M9", 143.76, 158], ["M9", 150.16, 142], ["M9", 150.16, 150], ["M9", 150.16, 158], ["M9", 156.56, 142], ["M9", 156.56, 150], ["M9", 156.56, 158],
    ["M9", 194.96, 142], ["M9", 194.96, 150], ["M9", 194.96, 158], ["M9", 201.36, 142], ["M9", 201.36, 150], ["M9", 201.36, 158], ["M9", 207.76, 142], ["M9", 207.76, 150], ["M9", 207.76, 158],
    ["M9", 246.16, 142], ["M9", 246.16, 150], ["M9", 246.16, 158], ["M9", 252.56, 142], ["M9", 252.56, 150], ["M9", 252.56, 158],
    ["M9", 297.36, 142], ["M9", 297.36, 150], ["M9", 297.36, 158], ["M9", 303.76, 142], ["M9", 303.76, 150], ["M9", 303.76, 158],
]
