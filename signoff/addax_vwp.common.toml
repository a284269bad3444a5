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
  ["M9", 128.228, 176.060],
  ["M8", 118.228, 186.060],
  ["M9", 128.228, 178.560],
  ["M8", 120.728, 186.060],
  ["M9", 128.228, 181.060],
  ["M8", 123.228, 186.060],
  ["M9", 128.228, 183.560],
  ["M8", 125.728, 186.060],
  ["M9", 128.228, 186.060],
  ["M9", 128.228, 188.560],
  ["M9", 128.228, 191.060],
  ["M9", 128.228, 193.560],
  ["M9", 128.228, 196.060],
  ["M9", 78.228, 176.060],
  ["M8", 68.228, 186.060],
  ["M9", 78.228, 178.560],
  ["M8", 70.728, 186.060],
  ["M9", 78.228, 181.060],
  ["M8", 73.228, 186.060],
  ["M9", 78.228, 183.560],
  ["M8", 75.728, 186.060],
  ["M9", 78.228, 186.060],
  ["M9", 78.228, 188.560],
  ["M8", 80.728, 186.060],
  ["M9", 78.228, 191.060],
  ["M8", 83.228, 186.060],
  ["M9", 78.228, 193.560],
  ["M8", 85.728, 186.060],
  ["M9", 78.228, 196.060],
  ["M8", 88.228, 186.060],
  ["M9", 28.228, 176.060],
  ["M8", 18.228, 186.060],
  ["M9", 28.228, 178.560],
  ["M8", 20.728, 186.060],
  ["M9", 28.228, 181.060],
  ["M8", 23.228, 186.060],
  ["M9", 28.228, 183.560],
  ["M8", 25.728, 186.060],
  ["M9", 28.228, 186.060],
  ["M9", 28.228, 188.560],
  ["M8", 30.728, 186.060],
  ["M9", 28.228, 191.060],
  ["M8", 33.228, 186.060],
  ["M9", 28.228, 193.560],
  ["M8", 35.728, 186.060],
  ["M9", 28.228, 196.060],
  ["M8", 38.228, 186.060],
  ["M9", 128.228, 126.060],
  ["M8", 118.228, 136.060],
  ["M9", 128.228, 128.560],
  ["M8", 120.728, 136.060],
  ["M9", 128.228, 131.060],
  ["M8", 123.228, 136.060],
  ["M9", 128.228, 133.560],
  ["M8", 125.728, 136.060],
  ["M9", 128.228, 136.060],
  ["M9", 128.228, 138.560],
  ["M9", 128.228, 141.060],
  ["M9", 128.228, 143.560],
  ["M9", 128.228, 146.060],
  ["M9", 78.228, 126.060],
  ["M8", 68.228, 136.060],
  ["M9", 78.228, 128.560],
  ["M8", 70.728, 136.060],
  ["M9", 78.228, 131.060],
  ["M8", 73.228, 136.060],
  ["M9", 78.228, 133.560],
  ["M8", 75.728, 136.060],
  ["M9", 78.228, 136.060],
  ["M9", 78.228, 138.560],
  ["M8", 80.728, 136.060],
  ["M9", 78.228, 141.060],
  ["M8", 83.228, 136.060],
  ["M9", 78.228, 143.560],
  ["M8", 85.728, 136.060],
  ["M9", 78.228, 146.060],
  ["M8", 88.228, 136.060],
  ["M9", 28.228, 126.060],
  ["M8", 18.228, 136.060],
  ["M9", 28.228, 128.560],
  ["M8", 20.728, 136.060],
  ["M9", 28.228, 131.060],
  ["M8", 23.228, 136.060],
  ["M9", 28.228, 133.560],
  ["M8", 25.728, 136.060],
  ["M9", 28.228, 136.060],
  ["M9", 28.228, 138.560],
  ["M8", 30.728, 136.060],
  ["M9", 28.228, 141.060],
  ["M8", 33.228, 136.060],
  ["M9", 28.228, 143.560],
  ["M8", 35.728, 136.060],
  ["M9", 28.228, 146.060],
  ["M8", 38.228, 136.060],
  ["M9", 128.228, 76.060],
  ["M8", 118.228, 86.060],
  ["M9", 128.228, 78.560],
  ["M8", 120.728, 86.060],
  ["M9", 128.228, 81.060],
  ["M8", 123.228, 86.060],
  ["M9", 128.228, 83.560],
  ["M8", 125.728, 86.060],
  ["M9", 128.228, 86.060],
  ["M9", 128.228, 88.560],
  ["M9", 128.228, 91.060],
  ["M9", 128.228, 93.560],
  ["M9", 128.228, 96.060],
  ["M9", 78.228, 76.060],
  ["M8", 68.228, 86.060],
  ["M9", 78.228, 78.560],
  ["M8", 70.728, 86.060],
  ["M9", 78.228, 81.060],
  ["M8", 73.228, 86.060],
  ["M9", 78.228, 83.560],
  ["M8", 75.728, 86.060],
  ["M9", 78.228, 86.060],
  ["M9", 78.228, 88.560],
  ["M8", 80.728, 86.060],
  ["M9", 78.228, 91.060],
  ["M8", 83.228, 86.060],
  ["M9", 78.228, 93.560],
  ["M8", 85.728, 86.060],
  ["M9", 78.228, 96.060],
  ["M8", 88.228, 86.060],
  ["M9", 28.228, 76.060],
  ["M8", 18.228, 86.060],
  ["M9", 28.228, 78.560],
  ["M8", 20.728, 86.060],
  ["M9", 28.228, 81.060],
  ["M8", 23.228, 86.060],
  ["M9", 28.228, 83.560],
  ["M8", 25.728, 86.060],
  ["M9", 28.228, 86.060],
  ["M9", 28.228, 88.560],
  ["M8", 30.728, 86.060],
  ["M9", 28.228, 91.060],
  ["M8", 33.228, 86.060],
  ["M9", 28.228, 93.560],
  ["M8", 35.728, 86.060],
  ["M9", 28.228, 96.060],
  ["M8", 38.228, 86.060],
  ["M9", 128.228, 26.060],
  ["M8", 118.228, 36.060],
  ["M9", 128.228, 28.560],
  ["M8", 120.728, 36.060],
  ["M9", 128.228, 31.060],
  ["M8", 123.228, 36.060],
  ["M9", 128.228, 33.560],
  ["M8", 125.728, 36.060],
  ["M9", 128.228, 36.060],
  ["M9", 128.228, 38.560],
  ["M9", 128.228, 41.060],
  ["M9", 128.228, 43.560],
  ["M9", 128.228, 46.060],
  ["M9", 78.228, 26.060],
  ["M8", 68.228, 36.060],
  ["M9", 78.228, 28.560],
  ["M8", 70.728, 36.060],
  ["M9", 78.228, 31.060],
  ["M8", 73.228, 36.060],
  ["M9", 78.228, 33.560],
  ["M8", 75.728, 36.060],
  ["M9", 78.228, 36.060],
  ["M9", 78.228, 38.560],
  ["M8", 80.728, 36.060],
  ["M9", 78.228, 41.060],
  ["M8", 83.228, 36.060],
  ["M9", 78.228, 43.560],
  ["M8", 85.728, 36.060],
  ["M9", 78.228, 46.060],
  ["M8", 88.228, 36.060],
  ["M9", 28.228, 26.060],
  ["M8", 18.228, 36.060],
  ["M9", 28.228, 28.560],
  ["M8", 20.728, 36.060],
  ["M9", 28.228, 31.060],
  ["M8", 23.228, 36.060],
  ["M9", 28.228, 33.560],
  ["M8", 25.728, 36.060],
  ["M9", 28.228, 36.060],
  ["M9", 28.228, 38.560],
  ["M8", 30.728, 36.060],
  ["M9", 28.228, 41.060],
  ["M8", 33.228, 36.060],
  ["M9", 28.228, 43.560],
  ["M8", 35.728, 36.060],
  ["M9", 28.228, 46.060],
  ["M8", 38.228, 36.060],
]
sources.VSS = [
  ["M9", 103.228, 151.060],
  ["M8", 93.228, 161.060],
  ["M9", 103.228, 153.560],
  ["M8", 95.728, 161.060],
  ["M9", 103.228, 156.060],
  ["M8", 98.228, 161.060],
  ["M9", 103.228, 158.560],
  ["M8", 100.728, 161.060],
  ["M9", 103.228, 161.060],
  ["M9", 103.228, 163.560],
  ["M8", 105.728, 161.060],
  ["M9", 103.228, 166.060],
  ["M8", 108.228, 161.060],
  ["M9", 103.228, 168.560],
  ["M8", 110.728, 161.060],
  ["M9", 103.228, 171.060],
  ["M8", 113.228, 161.060],
  ["M9", 53.228, 151.060],
  ["M8", 43.228, 161.060],
  ["M9", 53.228, 153.560],
  ["M8", 45.728, 161.060],
  ["M9", 53.228, 156.060],
  ["M8", 48.228, 161.060],
  ["M9", 53.228, 158.560],
  ["M8", 50.728, 161.060],
  ["M9", 53.228, 161.060],
  ["M9", 53.228, 163.560],
  ["M8", 55.728, 161.060],
  ["M9", 53.228, 166.060],
  ["M8", 58.228, 161.060],
  ["M9", 53.228, 168.560],
  ["M8", 60.728, 161.060],
  ["M9", 53.228, 171.060],
  ["M8", 63.228, 161.060],
  ["M9", 3.228, 151.060],
  ["M9", 3.228, 153.560],
  ["M9", 3.228, 156.060],
  ["M9", 3.228, 158.560],
  ["M9", 3.228, 161.060],
  ["M9", 3.228, 163.560],
  ["M8", 5.728, 161.060],
  ["M9", 3.228, 166.060],
  ["M8", 8.228, 161.060],
  ["M9", 3.228, 168.560],
  ["M8", 10.728, 161.060],
  ["M9", 3.228, 171.060],
  ["M8", 13.228, 161.060],
  ["M9", 103.228, 101.060],
  ["M8", 93.228, 111.060],
  ["M9", 103.228, 103.560],
  ["M8", 95.728, 111.060],
  ["M9", 103.228, 106.060],
  ["M8", 98.228, 111.060],
  ["M9", 103.228, 108.560],
  ["M8", 100.728, 111.060],
  ["M9", 103.228, 111.060],
  ["M9", 103.228, 113.560],
  ["M8", 105.728, 111.060],
  ["M9", 103.228, 116.060],
  ["M8", 108.228, 111.060],
  ["M9", 103.228, 118.560],
  ["M8", 110.728, 111.060],
  ["M9", 103.228, 121.060],
  ["M8", 113.228, 111.060],
  ["M9", 53.228, 101.060],
  ["M8", 43.228, 111.060],
  ["M9", 53.228, 103.560],
  ["M8", 45.728, 111.060],
  ["M9", 53.228, 106.060],
  ["M8", 48.228, 111.060],
  ["M9", 53.228, 108.560],
  ["M8", 50.728, 111.060],
  ["M9", 53.228, 111.060],
  ["M9", 53.228, 113.560],
  ["M8", 55.728, 111.060],
  ["M9", 53.228, 116.060],
  ["M8", 58.228, 111.060],
  ["M9", 53.228, 118.560],
  ["M8", 60.728, 111.060],
  ["M9", 53.228, 121.060],
  ["M8", 63.228, 111.060],
  ["M9", 3.228, 101.060],
  ["M9", 3.228, 103.560],
  ["M9", 3.228, 106.060],
  ["M9", 3.228, 108.560],
  ["M9", 3.228, 111.060],
  ["M9", 3.228, 113.560],
  ["M8", 5.728, 111.060],
  ["M9", 3.228, 116.060],
  ["M8", 8.228, 111.060],
  ["M9", 3.228, 118.560],
  ["M8", 10.728, 111.060],
  ["M9", 3.228, 121.060],
  ["M8", 13.228, 111.060],
  ["M9", 103.228, 51.060],
  ["M8", 93.228, 61.060],
  ["M9", 103.228, 53.560],
  ["M8", 95.728, 61.060],
  ["M9", 103.228, 56.060],
  ["M8", 98.228, 61.060],
  ["M9", 103.228, 58.560],
  ["M8", 100.728, 61.060],
  ["M9", 103.228, 61.060],
  ["M9", 103.228, 63.560],
  ["M8", 105.728, 61.060],
  ["M9", 103.228, 66.060],
  ["M8", 108.228, 61.060],
  ["M9", 103.228, 68.560],
  ["M8", 110.728, 61.060],
  ["M9", 103.228, 71.060],
  ["M8", 113.228, 61.060],
  ["M9", 53.228, 51.060],
  ["M8", 43.228, 61.060],
  ["M9", 53.228, 53.560],
  ["M8", 45.728, 61.060],
  ["M9", 53.228, 56.060],
  ["M8", 48.228, 61.060],
  ["M9", 53.228, 58.560],
  ["M8", 50.728, 61.060],
  ["M9", 53.228, 61.060],
  ["M9", 53.228, 63.560],
  ["M8", 55.728, 61.060],
  ["M9", 53.228, 66.060],
  ["M8", 58.228, 61.060],
  ["M9", 53.228, 68.560],
  ["M8", 60.728, 61.060],
  ["M9", 53.228, 71.060],
  ["M8", 63.228, 61.060],
  ["M9", 3.228, 51.060],
  ["M9", 3.228, 53.560],
  ["M9", 3.228, 56.060],
  ["M9", 3.228, 58.560],
  ["M9", 3.228, 61.060],
  ["M9", 3.228, 63.560],
  ["M8", 5.728, 61.060],
  ["M9", 3.228, 66.060],
  ["M8", 8.228, 61.060],
  ["M9", 3.228, 68.560],
  ["M8", 10.728, 61.060],
  ["M9", 3.228, 71.060],
  ["M8", 13.228, 61.060],
  ["M8", 93.228, 11.060],
  ["M9", 103.228, 3.560],
  ["M8", 95.728, 11.060],
  ["M9", 103.228, 6.060],
  ["M8", 98.228, 11.060],
  ["M9", 103.228, 8.560],
  ["M8", 100.728, 11.060],
  ["M9", 103.228, 11.060],
  ["M9", 103.228, 13.560],
  ["M8", 105.728, 11.060],
  ["M9", 103.228, 16.060],
  ["M8", 108.228, 11.060],
  ["M9", 103.228, 18.560],
  ["M8", 110.728, 11.060],
  ["M9", 103.228, 21.060],
  ["M8", 113.228, 11.060],
  ["M8", 43.228, 11.060],
  ["M9", 53.228, 3.560],
  ["M8", 45.728, 11.060],
  ["M9", 53.228, 6.060],
  ["M8", 48.228, 11.060],
  ["M9", 53.228, 8.560],
  ["M8", 50.728, 11.060],
  ["M9", 53.228, 11.060],
  ["M9", 53.228, 13.560],
  ["M8", 55.728, 11.060],
  ["M9", 53.228, 16.060],
  ["M8", 58.228, 11.060],
  ["M9", 53.228, 18.560],
  ["M8", 60.728, 11.060],
  ["M9", 53.228, 21.060],
  ["M8", 63.228, 11.060],
  ["M9", 3.228, 3.560],
  ["M9", 3.228, 6.060],
  ["M9", 3.228, 8.560],
  ["M9", 3.228, 11.060],
  ["M9", 3.228, 13.560],
  ["M8", 5.728, 11.060],
  ["M9", 3.228, 16.060],
  ["M8", 8.228, 11.060],
  ["M9", 3.228, 18.560],
  ["M8", 10.728, 11.060],
  ["M9", 3.228, 21.060],
  ["M8", 13.228, 11.060],
]
# End of bump feed points
