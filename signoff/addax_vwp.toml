# Addax-VWP sign-off configuration

include = "signoff/addax_vwp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/addax_vwp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/addax_vwp/base/6_final.odb"
gds = "build/flow/results/asap7/addax_vwp/base/6_final.gds"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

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

# Reset input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n is asynchronous and enters only the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the scan enable selects every scan input, so rst_n reaches no register; the synchronizer's stages shift as part of a chain"

# Power at the bumps
[power]
# Bump feed points, written by scripts/power_sources.tcl from the floorplan database; do not edit
sources.VDD = [
  ["M9", 126.986, 174.980],
  ["M8", 116.986, 184.980],
  ["M9", 126.986, 177.480],
  ["M8", 119.486, 184.980],
  ["M9", 126.986, 179.980],
  ["M8", 121.986, 184.980],
  ["M9", 126.986, 182.480],
  ["M8", 124.486, 184.980],
  ["M9", 126.986, 184.980],
  ["M9", 126.986, 187.480],
  ["M9", 126.986, 189.980],
  ["M9", 126.986, 192.480],
  ["M9", 76.986, 174.980],
  ["M8", 66.986, 184.980],
  ["M9", 76.986, 177.480],
  ["M8", 69.486, 184.980],
  ["M9", 76.986, 179.980],
  ["M8", 71.986, 184.980],
  ["M9", 76.986, 182.480],
  ["M8", 74.486, 184.980],
  ["M9", 76.986, 184.980],
  ["M9", 76.986, 187.480],
  ["M8", 79.486, 184.980],
  ["M9", 76.986, 189.980],
  ["M8", 81.986, 184.980],
  ["M9", 76.986, 192.480],
  ["M8", 84.486, 184.980],
  ["M8", 86.986, 184.980],
  ["M9", 26.986, 174.980],
  ["M8", 16.986, 184.980],
  ["M9", 26.986, 177.480],
  ["M8", 19.486, 184.980],
  ["M9", 26.986, 179.980],
  ["M8", 21.986, 184.980],
  ["M9", 26.986, 182.480],
  ["M8", 24.486, 184.980],
  ["M9", 26.986, 184.980],
  ["M9", 26.986, 187.480],
  ["M8", 29.486, 184.980],
  ["M9", 26.986, 189.980],
  ["M8", 31.986, 184.980],
  ["M9", 26.986, 192.480],
  ["M8", 34.486, 184.980],
  ["M8", 36.986, 184.980],
  ["M9", 126.986, 124.980],
  ["M8", 116.986, 134.980],
  ["M9", 126.986, 127.480],
  ["M8", 119.486, 134.980],
  ["M9", 126.986, 129.980],
  ["M8", 121.986, 134.980],
  ["M9", 126.986, 132.480],
  ["M8", 124.486, 134.980],
  ["M9", 126.986, 134.980],
  ["M9", 126.986, 137.480],
  ["M9", 126.986, 139.980],
  ["M9", 126.986, 142.480],
  ["M9", 126.986, 144.980],
  ["M9", 76.986, 124.980],
  ["M8", 66.986, 134.980],
  ["M9", 76.986, 127.480],
  ["M8", 69.486, 134.980],
  ["M9", 76.986, 129.980],
  ["M8", 71.986, 134.980],
  ["M9", 76.986, 132.480],
  ["M8", 74.486, 134.980],
  ["M9", 76.986, 134.980],
  ["M9", 76.986, 137.480],
  ["M8", 79.486, 134.980],
  ["M9", 76.986, 139.980],
  ["M8", 81.986, 134.980],
  ["M9", 76.986, 142.480],
  ["M8", 84.486, 134.980],
  ["M9", 76.986, 144.980],
  ["M8", 86.986, 134.980],
  ["M9", 26.986, 124.980],
  ["M8", 16.986, 134.980],
  ["M9", 26.986, 127.480],
  ["M8", 19.486, 134.980],
  ["M9", 26.986, 129.980],
  ["M8", 21.986, 134.980],
  ["M9", 26.986, 132.480],
  ["M8", 24.486, 134.980],
  ["M9", 26.986, 134.980],
  ["M9", 26.986, 137.480],
  ["M8", 29.486, 134.980],
  ["M9", 26.986, 139.980],
  ["M8", 31.986, 134.980],
  ["M9", 26.986, 142.480],
  ["M8", 34.486, 134.980],
  ["M9", 26.986, 144.980],
  ["M8", 36.986, 134.980],
  ["M9", 126.986, 74.980],
  ["M8", 116.986, 84.980],
  ["M9", 126.986, 77.480],
  ["M8", 119.486, 84.980],
  ["M9", 126.986, 79.980],
  ["M8", 121.986, 84.980],
  ["M9", 126.986, 82.480],
  ["M8", 124.486, 84.980],
  ["M9", 126.986, 84.980],
  ["M9", 126.986, 87.480],
  ["M9", 126.986, 89.980],
  ["M9", 126.986, 92.480],
  ["M9", 126.986, 94.980],
  ["M9", 76.986, 74.980],
  ["M8", 66.986, 84.980],
  ["M9", 76.986, 77.480],
  ["M8", 69.486, 84.980],
  ["M9", 76.986, 79.980],
  ["M8", 71.986, 84.980],
  ["M9", 76.986, 82.480],
  ["M8", 74.486, 84.980],
  ["M9", 76.986, 84.980],
  ["M9", 76.986, 87.480],
  ["M8", 79.486, 84.980],
  ["M9", 76.986, 89.980],
  ["M8", 81.986, 84.980],
  ["M9", 76.986, 92.480],
  ["M8", 84.486, 84.980],
  ["M9", 76.986, 94.980],
  ["M8", 86.986, 84.980],
  ["M9", 26.986, 74.980],
  ["M8", 16.986, 84.980],
  ["M9", 26.986, 77.480],
  ["M8", 19.486, 84.980],
  ["M9", 26.986, 79.980],
  ["M8", 21.986, 84.980],
  ["M9", 26.986, 82.480],
  ["M8", 24.486, 84.980],
  ["M9", 26.986, 84.980],
  ["M9", 26.986, 87.480],
  ["M8", 29.486, 84.980],
  ["M9", 26.986, 89.980],
  ["M8", 31.986, 84.980],
  ["M9", 26.986, 92.480],
  ["M8", 34.486, 84.980],
  ["M9", 26.986, 94.980],
  ["M8", 36.986, 84.980],
  ["M9", 126.986, 24.980],
  ["M8", 116.986, 34.980],
  ["M9", 126.986, 27.480],
  ["M8", 119.486, 34.980],
  ["M9", 126.986, 29.980],
  ["M8", 121.986, 34.980],
  ["M9", 126.986, 32.480],
  ["M8", 124.486, 34.980],
  ["M9", 126.986, 34.980],
  ["M9", 126.986, 37.480],
  ["M9", 126.986, 39.980],
  ["M9", 126.986, 42.480],
  ["M9", 126.986, 44.980],
  ["M9", 76.986, 24.980],
  ["M8", 66.986, 34.980],
  ["M9", 76.986, 27.480],
  ["M8", 69.486, 34.980],
  ["M9", 76.986, 29.980],
  ["M8", 71.986, 34.980],
  ["M9", 76.986, 32.480],
  ["M8", 74.486, 34.980],
  ["M9", 76.986, 34.980],
  ["M9", 76.986, 37.480],
  ["M8", 79.486, 34.980],
  ["M9", 76.986, 39.980],
  ["M8", 81.986, 34.980],
  ["M9", 76.986, 42.480],
  ["M8", 84.486, 34.980],
  ["M9", 76.986, 44.980],
  ["M8", 86.986, 34.980],
  ["M9", 26.986, 24.980],
  ["M8", 16.986, 34.980],
  ["M9", 26.986, 27.480],
  ["M8", 19.486, 34.980],
  ["M9", 26.986, 29.980],
  ["M8", 21.986, 34.980],
  ["M9", 26.986, 32.480],
  ["M8", 24.486, 34.980],
  ["M9", 26.986, 34.980],
  ["M9", 26.986, 37.480],
  ["M8", 29.486, 34.980],
  ["M9", 26.986, 39.980],
  ["M8", 31.986, 34.980],
  ["M9", 26.986, 42.480],
  ["M8", 34.486, 34.980],
  ["M9", 26.986, 44.980],
  ["M8", 36.986, 34.980],
]
sources.VSS = [
  ["M9", 101.986, 149.980],
  ["M8", 91.986, 159.980],
  ["M9", 101.986, 152.480],
  ["M8", 94.486, 159.980],
  ["M9", 101.986, 154.980],
  ["M8", 96.986, 159.980],
  ["M9", 101.986, 157.480],
  ["M8", 99.486, 159.980],
  ["M9", 101.986, 159.980],
  ["M9", 101.986, 162.480],
  ["M8", 104.486, 159.980],
  ["M9", 101.986, 164.980],
  ["M8", 106.986, 159.980],
  ["M9", 101.986, 167.480],
  ["M8", 109.486, 159.980],
  ["M9", 101.986, 169.980],
  ["M8", 111.986, 159.980],
  ["M9", 51.986, 149.980],
  ["M8", 41.986, 159.980],
  ["M9", 51.986, 152.480],
  ["M8", 44.486, 159.980],
  ["M9", 51.986, 154.980],
  ["M8", 46.986, 159.980],
  ["M9", 51.986, 157.480],
  ["M8", 49.486, 159.980],
  ["M9", 51.986, 159.980],
  ["M9", 51.986, 162.480],
  ["M8", 54.486, 159.980],
  ["M9", 51.986, 164.980],
  ["M8", 56.986, 159.980],
  ["M9", 51.986, 167.480],
  ["M8", 59.486, 159.980],
  ["M9", 51.986, 169.980],
  ["M8", 61.986, 159.980],
  ["M9", 1.986, 149.980],
  ["M9", 1.986, 152.480],
  ["M9", 1.986, 154.980],
  ["M9", 1.986, 157.480],
  ["M9", 1.986, 159.980],
  ["M9", 1.986, 162.480],
  ["M8", 4.486, 159.980],
  ["M9", 1.986, 164.980],
  ["M8", 6.986, 159.980],
  ["M9", 1.986, 167.480],
  ["M8", 9.486, 159.980],
  ["M9", 1.986, 169.980],
  ["M8", 11.986, 159.980],
  ["M9", 101.986, 99.980],
  ["M8", 91.986, 109.980],
  ["M9", 101.986, 102.480],
  ["M8", 94.486, 109.980],
  ["M9", 101.986, 104.980],
  ["M8", 96.986, 109.980],
  ["M9", 101.986, 107.480],
  ["M8", 99.486, 109.980],
  ["M9", 101.986, 109.980],
  ["M9", 101.986, 112.480],
  ["M8", 104.486, 109.980],
  ["M9", 101.986, 114.980],
  ["M8", 106.986, 109.980],
  ["M9", 101.986, 117.480],
  ["M8", 109.486, 109.980],
  ["M9", 101.986, 119.980],
  ["M8", 111.986, 109.980],
  ["M9", 51.986, 99.980],
  ["M8", 41.986, 109.980],
  ["M9", 51.986, 102.480],
  ["M8", 44.486, 109.980],
  ["M9", 51.986, 104.980],
  ["M8", 46.986, 109.980],
  ["M9", 51.986, 107.480],
  ["M8", 49.486, 109.980],
  ["M9", 51.986, 109.980],
  ["M9", 51.986, 112.480],
  ["M8", 54.486, 109.980],
  ["M9", 51.986, 114.980],
  ["M8", 56.986, 109.980],
  ["M9", 51.986, 117.480],
  ["M8", 59.486, 109.980],
  ["M9", 51.986, 119.980],
  ["M8", 61.986, 109.980],
  ["M9", 1.986, 99.980],
  ["M9", 1.986, 102.480],
  ["M9", 1.986, 104.980],
  ["M9", 1.986, 107.480],
  ["M9", 1.986, 109.980],
  ["M9", 1.986, 112.480],
  ["M8", 4.486, 109.980],
  ["M9", 1.986, 114.980],
  ["M8", 6.986, 109.980],
  ["M9", 1.986, 117.480],
  ["M8", 9.486, 109.980],
  ["M9", 1.986, 119.980],
  ["M8", 11.986, 109.980],
  ["M9", 101.986, 49.980],
  ["M8", 91.986, 59.980],
  ["M9", 101.986, 52.480],
  ["M8", 94.486, 59.980],
  ["M9", 101.986, 54.980],
  ["M8", 96.986, 59.980],
  ["M9", 101.986, 57.480],
  ["M8", 99.486, 59.980],
  ["M9", 101.986, 59.980],
  ["M9", 101.986, 62.480],
  ["M8", 104.486, 59.980],
  ["M9", 101.986, 64.980],
  ["M8", 106.986, 59.980],
  ["M9", 101.986, 67.480],
  ["M8", 109.486, 59.980],
  ["M9", 101.986, 69.980],
  ["M8", 111.986, 59.980],
  ["M9", 51.986, 49.980],
  ["M8", 41.986, 59.980],
  ["M9", 51.986, 52.480],
  ["M8", 44.486, 59.980],
  ["M9", 51.986, 54.980],
  ["M8", 46.986, 59.980],
  ["M9", 51.986, 57.480],
  ["M8", 49.486, 59.980],
  ["M9", 51.986, 59.980],
  ["M9", 51.986, 62.480],
  ["M8", 54.486, 59.980],
  ["M9", 51.986, 64.980],
  ["M8", 56.986, 59.980],
  ["M9", 51.986, 67.480],
  ["M8", 59.486, 59.980],
  ["M9", 51.986, 69.980],
  ["M8", 61.986, 59.980],
  ["M9", 1.986, 49.980],
  ["M9", 1.986, 52.480],
  ["M9", 1.986, 54.980],
  ["M9", 1.986, 57.480],
  ["M9", 1.986, 59.980],
  ["M9", 1.986, 62.480],
  ["M8", 4.486, 59.980],
  ["M9", 1.986, 64.980],
  ["M8", 6.986, 59.980],
  ["M9", 1.986, 67.480],
  ["M8", 9.486, 59.980],
  ["M9", 1.986, 69.980],
  ["M8", 11.986, 59.980],
  ["M8", 91.986, 9.980],
  ["M9", 101.986, 2.480],
  ["M8", 94.486, 9.980],
  ["M9", 101.986, 4.980],
  ["M8", 96.986, 9.980],
  ["M9", 101.986, 7.480],
  ["M8", 99.486, 9.980],
  ["M9", 101.986, 9.980],
  ["M9", 101.986, 12.480],
  ["M8", 104.486, 9.980],
  ["M9", 101.986, 14.980],
  ["M8", 106.986, 9.980],
  ["M9", 101.986, 17.480],
  ["M8", 109.486, 9.980],
  ["M9", 101.986, 19.980],
  ["M8", 111.986, 9.980],
  ["M8", 41.986, 9.980],
  ["M9", 51.986, 2.480],
  ["M8", 44.486, 9.980],
  ["M9", 51.986, 4.980],
  ["M8", 46.986, 9.980],
  ["M9", 51.986, 7.480],
  ["M8", 49.486, 9.980],
  ["M9", 51.986, 9.980],
  ["M9", 51.986, 12.480],
  ["M8", 54.486, 9.980],
  ["M9", 51.986, 14.980],
  ["M8", 56.986, 9.980],
  ["M9", 51.986, 17.480],
  ["M8", 59.486, 9.980],
  ["M9", 51.986, 19.980],
  ["M8", 61.986, 9.980],
  ["M9", 1.986, 2.480],
  ["M9", 1.986, 4.980],
  ["M9", 1.986, 7.480],
  ["M9", 1.986, 9.980],
  ["M9", 1.986, 12.480],
  ["M8", 4.486, 9.980],
  ["M9", 1.986, 14.980],
  ["M8", 6.986, 9.980],
  ["M9", 1.986, 17.480],
  ["M8", 9.486, 9.980],
  ["M9", 1.986, 19.980],
  ["M8", 11.986, 9.980],
]
# End of bump feed points
