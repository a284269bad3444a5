# Addax-VWP sign-off settings shared by every configuration

design = "design.json"

# A flat block of 50,000 cells: gate simulation and the equivalence proof need more than the default time
patience = 4

# Files judged, of the flow variant that each configuration names
[files]
synth = "build/flow/results/asap7/addax_vwp/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/addax_vwp/$variant/6_final.odb"
gds = "build/flow/results/asap7/addax_vwp/$variant/6_final.gds"

# Kit macros with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches 16 chains after global placement"

# Zero fields of the triangle link
[[allow]]
what = "constant_output"
names = [
  "tri_data[32]", "tri_data[33]", "tri_data[34]", "tri_data[35]", "tri_data[36]", "tri_data[37]", "tri_data[38]", "tri_data[39]",
  "tri_data[40]", "tri_data[41]", "tri_data[42]", "tri_data[43]", "tri_data[44]", "tri_data[45]", "tri_data[46]", "tri_data[47]",
  "tri_data[48]", "tri_data[49]", "tri_data[50]", "tri_data[51]", "tri_data[52]", "tri_data[53]", "tri_data[54]", "tri_data[55]",
  "tri_data[56]", "tri_data[57]", "tri_data[58]", "tri_data[59]", "tri_data[60]", "tri_data[61]", "tri_data[62]", "tri_data[63]",
  "tri_data[96]", "tri_data[97]", "tri_data[98]", "tri_data[99]", "tri_data[100]", "tri_data[101]", "tri_data[102]", "tri_data[103]",
  "tri_data[104]", "tri_data[105]", "tri_data[106]", "tri_data[107]", "tri_data[108]", "tri_data[109]", "tri_data[110]", "tri_data[111]",
  "tri_data[112]", "tri_data[113]", "tri_data[114]", "tri_data[115]", "tri_data[116]", "tri_data[117]", "tri_data[118]", "tri_data[119]",
  "tri_data[120]", "tri_data[121]", "tri_data[122]", "tri_data[123]", "tri_data[124]", "tri_data[125]", "tri_data[126]", "tri_data[127]",
]
reason = "bits 63:32 of each 64-bit triangle on tri_data are zero by the link format"

# Reserved bits of the index link
[[allow]]
what = "unread_input"
names = [
  "idx_data[140]", "idx_data[141]", "idx_data[142]", "idx_data[143]", "idx_data[144]", "idx_data[145]", "idx_data[146]",
  "idx_data[147]", "idx_data[148]", "idx_data[149]", "idx_data[150]", "idx_data[151]", "idx_data[152]", "idx_data[153]",
  "idx_data[154]", "idx_data[155]", "idx_data[156]", "idx_data[157]", "idx_data[158]", "idx_data[159]",
]
reason = "bits 159:140 of each word on idx_data are reserved by the link format, and the block ignores them"

# Reset input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n is asynchronous and enters only the two-flop reset synchronizer"


# Power at the bumps
[power]
# Bump feed points, written by scripts/power_sources.tcl from the floorplan database; do not edit
sources.VDD = [
  ["M9", 127.310, 174.980],
  ["M8", 117.310, 184.980],
  ["M9", 127.310, 177.480],
  ["M8", 119.810, 184.980],
  ["M9", 127.310, 179.980],
  ["M8", 122.310, 184.980],
  ["M9", 127.310, 182.480],
  ["M8", 124.810, 184.980],
  ["M9", 127.310, 184.980],
  ["M9", 127.310, 187.480],
  ["M9", 127.310, 189.980],
  ["M9", 127.310, 192.480],
  ["M9", 77.310, 174.980],
  ["M8", 67.310, 184.980],
  ["M9", 77.310, 177.480],
  ["M8", 69.810, 184.980],
  ["M9", 77.310, 179.980],
  ["M8", 72.310, 184.980],
  ["M9", 77.310, 182.480],
  ["M8", 74.810, 184.980],
  ["M9", 77.310, 184.980],
  ["M9", 77.310, 187.480],
  ["M8", 79.810, 184.980],
  ["M9", 77.310, 189.980],
  ["M8", 82.310, 184.980],
  ["M9", 77.310, 192.480],
  ["M8", 84.810, 184.980],
  ["M8", 87.310, 184.980],
  ["M9", 27.310, 174.980],
  ["M8", 17.310, 184.980],
  ["M9", 27.310, 177.480],
  ["M8", 19.810, 184.980],
  ["M9", 27.310, 179.980],
  ["M8", 22.310, 184.980],
  ["M9", 27.310, 182.480],
  ["M8", 24.810, 184.980],
  ["M9", 27.310, 184.980],
  ["M9", 27.310, 187.480],
  ["M8", 29.810, 184.980],
  ["M9", 27.310, 189.980],
  ["M8", 32.310, 184.980],
  ["M9", 27.310, 192.480],
  ["M8", 34.810, 184.980],
  ["M8", 37.310, 184.980],
  ["M9", 127.310, 124.980],
  ["M8", 117.310, 134.980],
  ["M9", 127.310, 127.480],
  ["M8", 119.810, 134.980],
  ["M9", 127.310, 129.980],
  ["M8", 122.310, 134.980],
  ["M9", 127.310, 132.480],
  ["M8", 124.810, 134.980],
  ["M9", 127.310, 134.980],
  ["M9", 127.310, 137.480],
  ["M9", 127.310, 139.980],
  ["M9", 127.310, 142.480],
  ["M9", 127.310, 144.980],
  ["M9", 77.310, 124.980],
  ["M8", 67.310, 134.980],
  ["M9", 77.310, 127.480],
  ["M8", 69.810, 134.980],
  ["M9", 77.310, 129.980],
  ["M8", 72.310, 134.980],
  ["M9", 77.310, 132.480],
  ["M8", 74.810, 134.980],
  ["M9", 77.310, 134.980],
  ["M9", 77.310, 137.480],
  ["M8", 79.810, 134.980],
  ["M9", 77.310, 139.980],
  ["M8", 82.310, 134.980],
  ["M9", 77.310, 142.480],
  ["M8", 84.810, 134.980],
  ["M9", 77.310, 144.980],
  ["M8", 87.310, 134.980],
  ["M9", 27.310, 124.980],
  ["M8", 17.310, 134.980],
  ["M9", 27.310, 127.480],
  ["M8", 19.810, 134.980],
  ["M9", 27.310, 129.980],
  ["M8", 22.310, 134.980],
  ["M9", 27.310, 132.480],
  ["M8", 24.810, 134.980],
  ["M9", 27.310, 134.980],
  ["M9", 27.310, 137.480],
  ["M8", 29.810, 134.980],
  ["M9", 27.310, 139.980],
  ["M8", 32.310, 134.980],
  ["M9", 27.310, 142.480],
  ["M8", 34.810, 134.980],
  ["M9", 27.310, 144.980],
  ["M8", 37.310, 134.980],
  ["M9", 127.310, 74.980],
  ["M8", 117.310, 84.980],
  ["M9", 127.310, 77.480],
  ["M8", 119.810, 84.980],
  ["M9", 127.310, 79.980],
  ["M8", 122.310, 84.980],
  ["M9", 127.310, 82.480],
  ["M8", 124.810, 84.980],
  ["M9", 127.310, 84.980],
  ["M9", 127.310, 87.480],
  ["M9", 127.310, 89.980],
  ["M9", 127.310, 92.480],
  ["M9", 127.310, 94.980],
  ["M9", 77.310, 74.980],
  ["M8", 67.310, 84.980],
  ["M9", 77.310, 77.480],
  ["M8", 69.810, 84.980],
  ["M9", 77.310, 79.980],
  ["M8", 72.310, 84.980],
  ["M9", 77.310, 82.480],
  ["M8", 74.810, 84.980],
  ["M9", 77.310, 84.980],
  ["M9", 77.310, 87.480],
  ["M8", 79.810, 84.980],
  ["M9", 77.310, 89.980],
  ["M8", 82.310, 84.980],
  ["M9", 77.310, 92.480],
  ["M8", 84.810, 84.980],
  ["M9", 77.310, 94.980],
  ["M8", 87.310, 84.980],
  ["M9", 27.310, 74.980],
  ["M8", 17.310, 84.980],
  ["M9", 27.310, 77.480],
  ["M8", 19.810, 84.980],
  ["M9", 27.310, 79.980],
  ["M8", 22.310, 84.980],
  ["M9", 27.310, 82.480],
  ["M8", 24.810, 84.980],
  ["M9", 27.310, 84.980],
  ["M9", 27.310, 87.480],
  ["M8", 29.810, 84.980],
  ["M9", 27.310, 89.980],
  ["M8", 32.310, 84.980],
  ["M9", 27.310, 92.480],
  ["M8", 34.810, 84.980],
  ["M9", 27.310, 94.980],
  ["M8", 37.310, 84.980],
  ["M9", 127.310, 24.980],
  ["M8", 117.310, 34.980],
  ["M9", 127.310, 27.480],
  ["M8", 119.810, 34.980],
  ["M9", 127.310, 29.980],
  ["M8", 122.310, 34.980],
  ["M9", 127.310, 32.480],
  ["M8", 124.810, 34.980],
  ["M9", 127.310, 34.980],
  ["M9", 127.310, 37.480],
  ["M9", 127.310, 39.980],
  ["M9", 127.310, 42.480],
  ["M9", 127.310, 44.980],
  ["M9", 77.310, 24.980],
  ["M8", 67.310, 34.980],
  ["M9", 77.310, 27.480],
  ["M8", 69.810, 34.980],
  ["M9", 77.310, 29.980],
  ["M8", 72.310, 34.980],
  ["M9", 77.310, 32.480],
  ["M8", 74.810, 34.980],
  ["M9", 77.310, 34.980],
  ["M9", 77.310, 37.480],
  ["M8", 79.810, 34.980],
  ["M9", 77.310, 39.980],
  ["M8", 82.310, 34.980],
  ["M9", 77.310, 42.480],
  ["M8", 84.810, 34.980],
  ["M9", 77.310, 44.980],
  ["M8", 87.310, 34.980],
  ["M9", 27.310, 24.980],
  ["M8", 17.310, 34.980],
  ["M9", 27.310, 27.480],
  ["M8", 19.810, 34.980],
  ["M9", 27.310, 29.980],
  ["M8", 22.310, 34.980],
  ["M9", 27.310, 32.480],
  ["M8", 24.810, 34.980],
  ["M9", 27.310, 34.980],
  ["M9", 27.310, 37.480],
  ["M8", 29.810, 34.980],
  ["M9", 27.310, 39.980],
  ["M8", 32.310, 34.980],
  ["M9", 27.310, 42.480],
  ["M8", 34.810, 34.980],
  ["M9", 27.310, 44.980],
  ["M8", 37.310, 34.980],
]
sources.VSS = [
  ["M9", 102.310, 149.980],
  ["M8", 92.310, 159.980],
  ["M9", 102.310, 152.480],
  ["M8", 94.810, 159.980],
  ["M9", 102.310, 154.980],
  ["M8", 97.310, 159.980],
  ["M9", 102.310, 157.480],
  ["M8", 99.810, 159.980],
  ["M9", 102.310, 159.980],
  ["M9", 102.310, 162.480],
  ["M8", 104.810, 159.980],
  ["M9", 102.310, 164.980],
  ["M8", 107.310, 159.980],
  ["M9", 102.310, 167.480],
  ["M8", 109.810, 159.980],
  ["M9", 102.310, 169.980],
  ["M8", 112.310, 159.980],
  ["M9", 52.310, 149.980],
  ["M8", 42.310, 159.980],
  ["M9", 52.310, 152.480],
  ["M8", 44.810, 159.980],
  ["M9", 52.310, 154.980],
  ["M8", 47.310, 159.980],
  ["M9", 52.310, 157.480],
  ["M8", 49.810, 159.980],
  ["M9", 52.310, 159.980],
  ["M9", 52.310, 162.480],
  ["M8", 54.810, 159.980],
  ["M9", 52.310, 164.980],
  ["M8", 57.310, 159.980],
  ["M9", 52.310, 167.480],
  ["M8", 59.810, 159.980],
  ["M9", 52.310, 169.980],
  ["M8", 62.310, 159.980],
  ["M9", 2.310, 149.980],
  ["M9", 2.310, 152.480],
  ["M9", 2.310, 154.980],
  ["M9", 2.310, 157.480],
  ["M9", 2.310, 159.980],
  ["M9", 2.310, 162.480],
  ["M8", 4.810, 159.980],
  ["M9", 2.310, 164.980],
  ["M8", 7.310, 159.980],
  ["M9", 2.310, 167.480],
  ["M8", 9.810, 159.980],
  ["M9", 2.310, 169.980],
  ["M8", 12.310, 159.980],
  ["M9", 102.310, 99.980],
  ["M8", 92.310, 109.980],
  ["M9", 102.310, 102.480],
  ["M8", 94.810, 109.980],
  ["M9", 102.310, 104.980],
  ["M8", 97.310, 109.980],
  ["M9", 102.310, 107.480],
  ["M8", 99.810, 109.980],
  ["M9", 102.310, 109.980],
  ["M9", 102.310, 112.480],
  ["M8", 104.810, 109.980],
  ["M9", 102.310, 114.980],
  ["M8", 107.310, 109.980],
  ["M9", 102.310, 117.480],
  ["M8", 109.810, 109.980],
  ["M9", 102.310, 119.980],
  ["M8", 112.310, 109.980],
  ["M9", 52.310, 99.980],
  ["M8", 42.310, 109.980],
  ["M9", 52.310, 102.480],
  ["M8", 44.810, 109.980],
  ["M9", 52.310, 104.980],
  ["M8", 47.310, 109.980],
  ["M9", 52.310, 107.480],
  ["M8", 49.810, 109.980],
  ["M9", 52.310, 109.980],
  ["M9", 52.310, 112.480],
  ["M8", 54.810, 109.980],
  ["M9", 52.310, 114.980],
  ["M8", 57.310, 109.980],
  ["M9", 52.310, 117.480],
  ["M8", 59.810, 109.980],
  ["M9", 52.310, 119.980],
  ["M8", 62.310, 109.980],
  ["M9", 2.310, 99.980],
  ["M9", 2.310, 102.480],
  ["M9", 2.310, 104.980],
  ["M9", 2.310, 107.480],
  ["M9", 2.310, 109.980],
  ["M9", 2.310, 112.480],
  ["M8", 4.810, 109.980],
  ["M9", 2.310, 114.980],
  ["M8", 7.310, 109.980],
  ["M9", 2.310, 117.480],
  ["M8", 9.810, 109.980],
  ["M9", 2.310, 119.980],
  ["M8", 12.310, 109.980],
  ["M9", 102.310, 49.980],
  ["M8", 92.310, 59.980],
  ["M9", 102.310, 52.480],
  ["M8", 94.810, 59.980],
  ["M9", 102.310, 54.980],
  ["M8", 97.310, 59.980],
  ["M9", 102.310, 57.480],
  ["M8", 99.810, 59.980],
  ["M9", 102.310, 59.980],
  ["M9", 102.310, 62.480],
  ["M8", 104.810, 59.980],
  ["M9", 102.310, 64.980],
  ["M8", 107.310, 59.980],
  ["M9", 102.310, 67.480],
  ["M8", 109.810, 59.980],
  ["M9", 102.310, 69.980],
  ["M8", 112.310, 59.980],
  ["M9", 52.310, 49.980],
  ["M8", 42.310, 59.980],
  ["M9", 52.310, 52.480],
  ["M8", 44.810, 59.980],
  ["M9", 52.310, 54.980],
  ["M8", 47.310, 59.980],
  ["M9", 52.310, 57.480],
  ["M8", 49.810, 59.980],
  ["M9", 52.310, 59.980],
  ["M9", 52.310, 62.480],
  ["M8", 54.810, 59.980],
  ["M9", 52.310, 64.980],
  ["M8", 57.310, 59.980],
  ["M9", 52.310, 67.480],
  ["M8", 59.810, 59.980],
  ["M9", 52.310, 69.980],
  ["M8", 62.310, 59.980],
  ["M9", 2.310, 49.980],
  ["M9", 2.310, 52.480],
  ["M9", 2.310, 54.980],
  ["M9", 2.310, 57.480],
  ["M9", 2.310, 59.980],
  ["M9", 2.310, 62.480],
  ["M8", 4.810, 59.980],
  ["M9", 2.310, 64.980],
  ["M8", 7.310, 59.980],
  ["M9", 2.310, 67.480],
  ["M8", 9.810, 59.980],
  ["M9", 2.310, 69.980],
  ["M8", 12.310, 59.980],
  ["M8", 92.310, 9.980],
  ["M9", 102.310, 2.480],
  ["M8", 94.810, 9.980],
  ["M9", 102.310, 4.980],
  ["M8", 97.310, 9.980],
  ["M9", 102.310, 7.480],
  ["M8", 99.810, 9.980],
  ["M9", 102.310, 9.980],
  ["M9", 102.310, 12.480],
  ["M8", 104.810, 9.980],
  ["M9", 102.310, 14.980],
  ["M8", 107.310, 9.980],
  ["M9", 102.310, 17.480],
  ["M8", 109.810, 9.980],
  ["M9", 102.310, 19.980],
  ["M8", 112.310, 9.980],
  ["M8", 42.310, 9.980],
  ["M9", 52.310, 2.480],
  ["M8", 44.810, 9.980],
  ["M9", 52.310, 4.980],
  ["M8", 47.310, 9.980],
  ["M9", 52.310, 7.480],
  ["M8", 49.810, 9.980],
  ["M9", 52.310, 9.980],
  ["M9", 52.310, 12.480],
  ["M8", 54.810, 9.980],
  ["M9", 52.310, 14.980],
  ["M8", 57.310, 9.980],
  ["M9", 52.310, 17.480],
  ["M8", 59.810, 9.980],
  ["M9", 52.310, 19.980],
  ["M8", 62.310, 9.980],
  ["M9", 2.310, 2.480],
  ["M9", 2.310, 4.980],
  ["M9", 2.310, 7.480],
  ["M9", 2.310, 9.980],
  ["M9", 2.310, 12.480],
  ["M8", 4.810, 9.980],
  ["M9", 2.310, 14.980],
  ["M8", 7.310, 9.980],
  ["M9", 2.310, 17.480],
  ["M8", 9.810, 9.980],
  ["M9", 2.310, 19.980],
  ["M8", 12.310, 9.980],
]
# End of bump feed points
