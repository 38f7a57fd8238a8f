# Release 1.2, base revision: table 19 (slot disable) as a functional ECO on release 1.1's
# final database. The same locked limits as 1.1; the ECO's own targets are the goals at the end.
include = "signoff/izola_acl.limits.toml"
design = "designs/izola_acl_eco1.json"
patience = 4

[files]
# the patched RTL resynthesised with 1.1's settings (flow/eco1/izola_acl_eco1.mk)
synth = "build/orfs/results/asap7/izola_acl_eco1/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/izola_acl/eco1/6_final.odb"
gds = "build/orfs/results/asap7/izola_acl/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/izola_acl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/izola_acl_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# scan chains are stitched in layout; functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

[power]
mode = "func"
workload = "+case_root=tests/cases/eco1 +test=workload"

# Each 256x256 map must draw the specification's 3.0 mW. Its view gives 1.345 pJ on each
# clock edge, 2.859 mW at 941 ps, so the difference is added.
macro_mw.fakeram7_256x256 = 0.142

# Feed points on the M9 straps under each rail's 16 um bump pads at a 50 um pitch, written
# by flow/scripts/bump_sources.py --vdd-origin 133.326 83.16 from the release 1.1 floorplan
# (4,683 sites, the same points as at 4,696). The bump map keeps release 1.0's VDD bump at 1.0's die centre, so it stays
# fixed to the west and south edges with the pins, and the pads east of the new edge drop out.
sources.VDD = [["M9", 26.560, 25.960], ["M9", 26.560, 27.560], ["M9", 26.560, 29.160], ["M9", 26.560, 30.760], ["M9", 26.560, 32.360], ["M9", 26.560, 33.960], ["M9", 26.560, 35.560], ["M9", 26.560, 37.160], ["M9", 26.560, 38.760], ["M9", 26.560, 40.360], ["M9", 32.810, 25.960], ["M9", 32.810, 27.560], ["M9", 32.810, 29.160], ["M9", 32.810, 30.760], ["M9", 32.810, 32.360], ["M9", 32.810, 33.960], ["M9", 32.810, 35.560], ["M9", 32.810, 37.160], ["M9", 32.810, 38.760], ["M9", 32.810, 40.360], ["M9", 39.060, 25.960], ["M9", 39.060, 27.560], ["M9", 39.060, 29.160], ["M9", 39.060, 30.760], ["M9", 39.060, 32.360], ["M9", 39.060, 33.960], ["M9", 39.060, 35.560], ["M9", 39.060, 37.160], ["M9", 39.060, 38.760], ["M9", 39.060, 40.360], ["M9", 26.560, 75.960], ["M9", 26.560, 77.560], ["M9", 26.560, 79.160], ["M9", 26.560, 80.760], ["M9", 26.560, 82.360], ["M9", 26.560, 83.960], ["M9", 26.560, 85.560], ["M9", 26.560, 87.160], ["M9", 26.560, 88.760], ["M9", 26.560, 90.360], ["M9", 32.810, 75.960], ["M9", 32.810, 77.560], ["M9", 32.810, 79.160], ["M9", 32.810, 80.760], ["M9", 32.810, 82.360], ["M9", 32.810, 83.960], ["M9", 32.810, 85.560], ["M9", 32.810, 87.160], ["M9", 32.810, 88.760], ["M9", 32.810, 90.360], ["M9", 39.060, 75.960], ["M9", 39.060, 77.560], ["M9", 39.060, 79.160], ["M9", 39.060, 80.760], ["M9", 39.060, 82.360], ["M9", 39.060, 83.960], ["M9", 39.060, 85.560], ["M9", 39.060, 87.160], ["M9", 39.060, 88.760], ["M9", 39.060, 90.360], ["M9", 26.560, 125.960], ["M9", 26.560, 127.560], ["M9", 26.560, 129.160], ["M9", 26.560, 130.760], ["M9", 26.560, 132.360], ["M9", 26.560, 133.960], ["M9", 26.560, 135.560], ["M9", 26.560, 137.160], ["M9", 26.560, 138.760], ["M9", 26.560, 140.360], ["M9", 32.810, 125.960], ["M9", 32.810, 127.560], ["M9", 32.810, 129.160], ["M9", 32.810, 130.760], ["M9", 32.810, 132.360], ["M9", 32.810, 133.960], ["M9", 32.810, 135.560], ["M9", 32.810, 137.160], ["M9", 32.810, 138.760], ["M9", 32.810, 140.360], ["M9", 39.060, 125.960], ["M9", 39.060, 127.560], ["M9", 39.060, 129.160], ["M9", 39.060, 130.760], ["M9", 39.060, 132.360], ["M9", 39.060, 133.960], ["M9", 39.060, 135.560], ["M9", 39.060, 137.160], ["M9", 39.060, 138.760], ["M9", 39.060, 140.360], ["M9", 76.560, 25.960], ["M9", 76.560, 27.560], ["M9", 76.560, 29.160], ["M9", 76.560, 30.760], ["M9", 76.560, 32.360], ["M9", 76.560, 33.960], ["M9", 76.560, 35.560], ["M9", 76.560, 37.160], ["M9", 76.560, 38.760], ["M9", 76.560, 40.360], ["M9", 82.810, 25.960], ["M9", 82.810, 27.560], ["M9", 82.810, 29.160], ["M9", 82.810, 30.760], ["M9", 82.810, 32.360], ["M9", 82.810, 33.960], ["M9", 82.810, 35.560], ["M9", 82.810, 37.160], ["M9", 82.810, 38.760], ["M9", 82.810, 40.360], ["M9", 89.060, 25.960], ["M9", 89.060, 27.560], ["M9", 89.060, 29.160], ["M9", 89.060, 30.760], ["M9", 89.060, 32.360], ["M9", 89.060, 33.960], ["M9", 89.060, 35.560], ["M9", 89.060, 37.160], ["M9", 89.060, 38.760], ["M9", 89.060, 40.360], ["M9", 76.560, 75.960], ["M9", 76.560, 77.560], ["M9", 76.560, 79.160], ["M9", 76.560, 80.760], ["M9", 76.560, 82.360], ["M9", 76.560, 83.960], ["M9", 76.560, 85.560], ["M9", 76.560, 87.160], ["M9", 76.560, 88.760], ["M9", 76.560, 90.360], ["M9", 82.810, 75.960], ["M9", 82.810, 77.560], ["M9", 82.810, 79.160], ["M9", 82.810, 80.760], ["M9", 82.810, 82.360], ["M9", 82.810, 83.960], ["M9", 82.810, 85.560], ["M9", 82.810, 87.160], ["M9", 82.810, 88.760], ["M9", 82.810, 90.360], ["M9", 89.060, 75.960], ["M9", 89.060, 77.560], ["M9", 89.060, 79.160], ["M9", 89.060, 80.760], ["M9", 89.060, 82.360], ["M9", 89.060, 83.960], ["M9", 89.060, 85.560], ["M9", 89.060, 87.160], ["M9", 89.060, 88.760], ["M9", 89.060, 90.360], ["M9", 76.560, 125.960], ["M9", 76.560, 127.560], ["M9", 76.560, 129.160], ["M9", 76.560, 130.760], ["M9", 76.560, 132.360], ["M9", 76.560, 133.960], ["M9", 76.560, 135.560], ["M9", 76.560, 137.160], ["M9", 76.560, 138.760], ["M9", 76.560, 140.360], ["M9", 82.810, 125.960], ["M9", 82.810, 127.560], ["M9", 82.810, 129.160], ["M9", 82.810, 130.760], ["M9", 82.810, 132.360], ["M9", 82.810, 133.960], ["M9", 82.810, 135.560], ["M9", 82.810, 137.160], ["M9", 82.810, 138.760], ["M9", 82.810, 140.360], ["M9", 89.060, 125.960], ["M9", 89.060, 127.560], ["M9", 89.060, 129.160], ["M9", 89.060, 130.760], ["M9", 89.060, 132.360], ["M9", 89.060, 133.960], ["M9", 89.060, 135.560], ["M9", 89.060, 137.160], ["M9", 89.060, 138.760], ["M9", 89.060, 140.360], ["M9", 126.560, 25.960], ["M9", 126.560, 27.560], ["M9", 126.560, 29.160], ["M9", 126.560, 30.760], ["M9", 126.560, 32.360], ["M9", 126.560, 33.960], ["M9", 126.560, 35.560], ["M9", 126.560, 37.160], ["M9", 126.560, 38.760], ["M9", 126.560, 40.360], ["M9", 132.810, 25.960], ["M9", 132.810, 27.560], ["M9", 132.810, 29.160], ["M9", 132.810, 30.760], ["M9", 132.810, 32.360], ["M9", 132.810, 33.960], ["M9", 132.810, 35.560], ["M9", 132.810, 37.160], ["M9", 132.810, 38.760], ["M9", 132.810, 40.360], ["M9", 139.060, 25.960], ["M9", 139.060, 27.560], ["M9", 139.060, 29.160], ["M9", 139.060, 30.760], ["M9", 139.060, 32.360], ["M9", 139.060, 33.960], ["M9", 139.060, 35.560], ["M9", 139.060, 37.160], ["M9", 139.060, 38.760], ["M9", 139.060, 40.360], ["M9", 126.560, 75.960], ["M9", 126.560, 77.560], ["M9", 126.560, 79.160], ["M9", 126.560, 80.760], ["M9", 126.560, 82.360], ["M9", 126.560, 83.960], ["M9", 126.560, 85.560], ["M9", 126.560, 87.160], ["M9", 126.560, 88.760], ["M9", 126.560, 90.360], ["M9", 132.810, 75.960], ["M9", 132.810, 77.560], ["M9", 132.810, 79.160], ["M9", 132.810, 80.760], ["M9", 132.810, 82.360], ["M9", 132.810, 83.960], ["M9", 132.810, 85.560], ["M9", 132.810, 87.160], ["M9", 132.810, 88.760], ["M9", 132.810, 90.360], ["M9", 139.060, 75.960], ["M9", 139.060, 77.560], ["M9", 139.060, 79.160], ["M9", 139.060, 80.760], ["M9", 139.060, 82.360], ["M9", 139.060, 83.960], ["M9", 139.060, 85.560], ["M9", 139.060, 87.160], ["M9", 139.060, 88.760], ["M9", 139.060, 90.360], ["M9", 126.560, 125.960], ["M9", 126.560, 127.560], ["M9", 126.560, 129.160], ["M9", 126.560, 130.760], ["M9", 126.560, 132.360], ["M9", 126.560, 133.960], ["M9", 126.560, 135.560], ["M9", 126.560, 137.160], ["M9", 126.560, 138.760], ["M9", 126.560, 140.360], ["M9", 132.810, 125.960], ["M9", 132.810, 127.560], ["M9", 132.810, 129.160], ["M9", 132.810, 130.760], ["M9", 132.810, 132.360], ["M9", 132.810, 133.960], ["M9", 132.810, 135.560], ["M9", 132.810, 137.160], ["M9", 132.810, 138.760], ["M9", 132.810, 140.360], ["M9", 139.060, 125.960], ["M9", 139.060, 127.560], ["M9", 139.060, 129.160], ["M9", 139.060, 130.760], ["M9", 139.060, 132.360], ["M9", 139.060, 133.960], ["M9", 139.060, 135.560], ["M9", 139.060, 137.160], ["M9", 139.060, 138.760], ["M9", 139.060, 140.360], ["M9", 176.560, 25.960], ["M9", 176.560, 27.560], ["M9", 176.560, 29.160], ["M9", 176.560, 30.760], ["M9", 176.560, 32.360], ["M9", 176.560, 33.960], ["M9", 176.560, 35.560], ["M9", 176.560, 37.160], ["M9", 176.560, 38.760], ["M9", 176.560, 40.360], ["M9", 182.810, 25.960], ["M9", 182.810, 27.560], ["M9", 182.810, 29.160], ["M9", 182.810, 30.760], ["M9", 182.810, 32.360], ["M9", 182.810, 33.960], ["M9", 182.810, 35.560], ["M9", 182.810, 37.160], ["M9", 182.810, 38.760], ["M9", 182.810, 40.360], ["M9", 189.060, 25.960], ["M9", 189.060, 27.560], ["M9", 189.060, 29.160], ["M9", 189.060, 30.760], ["M9", 189.060, 32.360], ["M9", 189.060, 33.960], ["M9", 189.060, 35.560], ["M9", 189.060, 37.160], ["M9", 189.060, 38.760], ["M9", 189.060, 40.360], ["M9", 176.560, 75.960], ["M9", 176.560, 77.560], ["M9", 176.560, 79.160], ["M9", 176.560, 80.760], ["M9", 176.560, 82.360], ["M9", 176.560, 83.960], ["M9", 176.560, 85.560], ["M9", 176.560, 87.160], ["M9", 176.560, 88.760], ["M9", 176.560, 90.360], ["M9", 182.810, 75.960], ["M9", 182.810, 77.560], ["M9", 182.810, 79.160], ["M9", 182.810, 80.760], ["M9", 182.810, 82.360], ["M9", 182.810, 83.960], ["M9", 182.810, 85.560], ["M9", 182.810, 87.160], ["M9", 182.810, 88.760], ["M9", 182.810, 90.360], ["M9", 189.060, 75.960], ["M9", 189.060, 77.560], ["M9", 189.060, 79.160], ["M9", 189.060, 80.760], ["M9", 189.060, 82.360], ["M9", 189.060, 83.960], ["M9", 189.060, 85.560], ["M9", 189.060, 87.160], ["M9", 189.060, 88.760], ["M9", 189.060, 90.360], ["M9", 176.560, 125.960], ["M9", 176.560, 127.560], ["M9", 176.560, 129.160], ["M9", 176.560, 130.760], ["M9", 176.560, 132.360], ["M9", 176.560, 133.960], ["M9", 176.560, 135.560], ["M9", 176.560, 137.160], ["M9", 176.560, 138.760], ["M9", 176.560, 140.360], ["M9", 182.810, 125.960], ["M9", 182.810, 127.560], ["M9", 182.810, 129.160], ["M9", 182.810, 130.760], ["M9", 182.810, 132.360], ["M9", 182.810, 133.960], ["M9", 182.810, 135.560], ["M9", 182.810, 137.160], ["M9", 182.810, 138.760], ["M9", 182.810, 140.360], ["M9", 189.060, 125.960], ["M9", 189.060, 127.560], ["M9", 189.060, 129.160], ["M9", 189.060, 130.760], ["M9", 189.060, 132.360], ["M9", 189.060, 133.960], ["M9", 189.060, 135.560], ["M9", 189.060, 137.160], ["M9", 189.060, 138.760], ["M9", 189.060, 140.360], ["M9", 226.560, 25.960], ["M9", 226.560, 27.560], ["M9", 226.560, 29.160], ["M9", 226.560, 30.760], ["M9", 226.560, 32.360], ["M9", 226.560, 33.960], ["M9", 226.560, 35.560], ["M9", 226.560, 37.160], ["M9", 226.560, 38.760], ["M9", 226.560, 40.360], ["M9", 232.810, 25.960], ["M9", 232.810, 27.560], ["M9", 232.810, 29.160], ["M9", 232.810, 30.760], ["M9", 232.810, 32.360], ["M9", 232.810, 33.960], ["M9", 232.810, 35.560], ["M9", 232.810, 37.160], ["M9", 232.810, 38.760], ["M9", 232.810, 40.360], ["M9", 239.060, 25.960], ["M9", 239.060, 27.560], ["M9", 239.060, 29.160], ["M9", 239.060, 30.760], ["M9", 239.060, 32.360], ["M9", 239.060, 33.960], ["M9", 239.060, 35.560], ["M9", 239.060, 37.160], ["M9", 239.060, 38.760], ["M9", 239.060, 40.360], ["M9", 226.560, 75.960], ["M9", 226.560, 77.560], ["M9", 226.560, 79.160], ["M9", 226.560, 80.760], ["M9", 226.560, 82.360], ["M9", 226.560, 83.960], ["M9", 226.560, 85.560], ["M9", 226.560, 87.160], ["M9", 226.560, 88.760], ["M9", 226.560, 90.360], ["M9", 232.810, 75.960], ["M9", 232.810, 77.560], ["M9", 232.810, 79.160], ["M9", 232.810, 80.760], ["M9", 232.810, 82.360], ["M9", 232.810, 83.960], ["M9", 232.810, 85.560], ["M9", 232.810, 87.160], ["M9", 232.810, 88.760], ["M9", 232.810, 90.360], ["M9", 239.060, 75.960], ["M9", 239.060, 77.560], ["M9", 239.060, 79.160], ["M9", 239.060, 80.760], ["M9", 239.060, 82.360], ["M9", 239.060, 83.960], ["M9", 239.060, 85.560], ["M9", 239.060, 87.160], ["M9", 239.060, 88.760], ["M9", 239.060, 90.360], ["M9", 226.560, 125.960], ["M9", 226.560, 127.560], ["M9", 226.560, 129.160], ["M9", 226.560, 130.760], ["M9", 226.560, 132.360], ["M9", 226.560, 133.960], ["M9", 226.560, 135.560], ["M9", 226.560, 137.160], ["M9", 226.560, 138.760], ["M9", 226.560, 140.360], ["M9", 232.810, 125.960], ["M9", 232.810, 127.560], ["M9", 232.810, 129.160], ["M9", 232.810, 130.760], ["M9", 232.810, 132.360], ["M9", 232.810, 133.960], ["M9", 232.810, 135.560], ["M9", 232.810, 137.160], ["M9", 232.810, 138.760], ["M9", 232.810, 140.360], ["M9", 239.060, 125.960], ["M9", 239.060, 127.560], ["M9", 239.060, 129.160], ["M9", 239.060, 130.760], ["M9", 239.060, 132.360], ["M9", 239.060, 133.960], ["M9", 239.060, 135.560], ["M9", 239.060, 137.160], ["M9", 239.060, 138.760], ["M9", 239.060, 140.360]]
sources.VSS = [["M9", 4.685, 2.951], ["M9", 4.685, 4.551], ["M9", 4.685, 6.151], ["M9", 4.685, 7.751], ["M9", 4.685, 9.351], ["M9", 4.685, 10.951], ["M9", 4.685, 12.551], ["M9", 4.685, 14.151], ["M9", 10.935, 2.951], ["M9", 10.935, 4.551], ["M9", 10.935, 6.151], ["M9", 10.935, 7.751], ["M9", 10.935, 9.351], ["M9", 10.935, 10.951], ["M9", 10.935, 12.551], ["M9", 10.935, 14.151], ["M9", 4.685, 50.960], ["M9", 4.685, 52.560], ["M9", 4.685, 54.160], ["M9", 4.685, 55.760], ["M9", 4.685, 57.360], ["M9", 4.685, 58.960], ["M9", 4.685, 60.560], ["M9", 4.685, 62.160], ["M9", 4.685, 63.760], ["M9", 4.685, 65.360], ["M9", 10.935, 50.960], ["M9", 10.935, 52.560], ["M9", 10.935, 54.160], ["M9", 10.935, 55.760], ["M9", 10.935, 57.360], ["M9", 10.935, 58.960], ["M9", 10.935, 60.560], ["M9", 10.935, 62.160], ["M9", 10.935, 63.760], ["M9", 10.935, 65.360], ["M9", 4.685, 100.960], ["M9", 4.685, 102.560], ["M9", 4.685, 104.160], ["M9", 4.685, 105.760], ["M9", 4.685, 107.360], ["M9", 4.685, 108.960], ["M9", 4.685, 110.560], ["M9", 4.685, 112.160], ["M9", 4.685, 113.760], ["M9", 4.685, 115.360], ["M9", 10.935, 100.960], ["M9", 10.935, 102.560], ["M9", 10.935, 104.160], ["M9", 10.935, 105.760], ["M9", 10.935, 107.360], ["M9", 10.935, 108.960], ["M9", 10.935, 110.560], ["M9", 10.935, 112.160], ["M9", 10.935, 113.760], ["M9", 10.935, 115.360], ["M9", 4.685, 150.960], ["M9", 4.685, 152.560], ["M9", 4.685, 154.160], ["M9", 4.685, 155.760], ["M9", 4.685, 157.360], ["M9", 4.685, 158.960], ["M9", 4.685, 160.560], ["M9", 4.685, 162.160], ["M9", 10.935, 150.960], ["M9", 10.935, 152.560], ["M9", 10.935, 154.160], ["M9", 10.935, 155.760], ["M9", 10.935, 157.360], ["M9", 10.935, 158.960], ["M9", 10.935, 160.560], ["M9", 10.935, 162.160], ["M9", 54.685, 2.951], ["M9", 54.685, 4.551], ["M9", 54.685, 6.151], ["M9", 54.685, 7.751], ["M9", 54.685, 9.351], ["M9", 54.685, 10.951], ["M9", 54.685, 12.551], ["M9", 54.685, 14.151], ["M9", 60.935, 2.951], ["M9", 60.935, 4.551], ["M9", 60.935, 6.151], ["M9", 60.935, 7.751], ["M9", 60.935, 9.351], ["M9", 60.935, 10.951], ["M9", 60.935, 12.551], ["M9", 60.935, 14.151], ["M9", 54.685, 50.960], ["M9", 54.685, 52.560], ["M9", 54.685, 54.160], ["M9", 54.685, 55.760], ["M9", 54.685, 57.360], ["M9", 54.685, 58.960], ["M9", 54.685, 60.560], ["M9", 54.685, 62.160], ["M9", 54.685, 63.760], ["M9", 54.685, 65.360], ["M9", 60.935, 50.960], ["M9", 60.935, 52.560], ["M9", 60.935, 54.160], ["M9", 60.935, 55.760], ["M9", 60.935, 57.360], ["M9", 60.935, 58.960], ["M9", 60.935, 60.560], ["M9", 60.935, 62.160], ["M9", 60.935, 63.760], ["M9", 60.935, 65.360], ["M9", 54.685, 100.960], ["M9", 54.685, 102.560], ["M9", 54.685, 104.160], ["M9", 54.685, 105.760], ["M9", 54.685, 107.360], ["M9", 54.685, 108.960], ["M9", 54.685, 110.560], ["M9", 54.685, 112.160], ["M9", 54.685, 113.760], ["M9", 54.685, 115.360], ["M9", 60.935, 100.960], ["M9", 60.935, 102.560], ["M9", 60.935, 104.160], ["M9", 60.935, 105.760], ["M9", 60.935, 107.360], ["M9", 60.935, 108.960], ["M9", 60.935, 110.560], ["M9", 60.935, 112.160], ["M9", 60.935, 113.760], ["M9", 60.935, 115.360], ["M9", 54.685, 150.960], ["M9", 54.685, 152.560], ["M9", 54.685, 154.160], ["M9", 54.685, 155.760], ["M9", 54.685, 157.360], ["M9", 54.685, 158.960], ["M9", 54.685, 160.560], ["M9", 54.685, 162.160], ["M9", 60.935, 150.960], ["M9", 60.935, 152.560], ["M9", 60.935, 154.160], ["M9", 60.935, 155.760], ["M9", 60.935, 157.360], ["M9", 60.935, 158.960], ["M9", 60.935, 160.560], ["M9", 60.935, 162.160], ["M9", 104.685, 2.951], ["M9", 104.685, 4.551], ["M9", 104.685, 6.151], ["M9", 104.685, 7.751], ["M9", 104.685, 9.351], ["M9", 104.685, 10.951], ["M9", 104.685, 12.551], ["M9", 104.685, 14.151], ["M9", 110.935, 2.951], ["M9", 110.935, 4.551], ["M9", 110.935, 6.151], ["M9", 110.935, 7.751], ["M9", 110.935, 9.351], ["M9", 110.935, 10.951], ["M9", 110.935, 12.551], ["M9", 110.935, 14.151], ["M9", 104.685, 50.960], ["M9", 104.685, 52.560], ["M9", 104.685, 54.160], ["M9", 104.685, 55.760], ["M9", 104.685, 57.360], ["M9", 104.685, 58.960], ["M9", 104.685, 60.560], ["M9", 104.685, 62.160], ["M9", 104.685, 63.760], ["M9", 104.685, 65.360], ["M9", 110.935, 50.960], ["M9", 110.935, 52.560], ["M9", 110.935, 54.160], ["M9", 110.935, 55.760], ["M9", 110.935, 57.360], ["M9", 110.935, 58.960], ["M9", 110.935, 60.560], ["M9", 110.935, 62.160], ["M9", 110.935, 63.760], ["M9", 110.935, 65.360], ["M9", 104.685, 100.960], ["M9", 104.685, 102.560], ["M9", 104.685, 104.160], ["M9", 104.685, 105.760], ["M9", 104.685, 107.360], ["M9", 104.685, 108.960], ["M9", 104.685, 110.560], ["M9", 104.685, 112.160], ["M9", 104.685, 113.760], ["M9", 104.685, 115.360], ["M9", 110.935, 100.960], ["M9", 110.935, 102.560], ["M9", 110.935, 104.160], ["M9", 110.935, 105.760], ["M9", 110.935, 107.360], ["M9", 110.935, 108.960], ["M9", 110.935, 110.560], ["M9", 110.935, 112.160], ["M9", 110.935, 113.760], ["M9", 110.935, 115.360], ["M9", 104.685, 150.960], ["M9", 104.685, 152.560], ["M9", 104.685, 154.160], ["M9", 104.685, 155.760], ["M9", 104.685, 157.360], ["M9", 104.685, 158.960], ["M9", 104.685, 160.560], ["M9", 104.685, 162.160], ["M9", 110.935, 150.960], ["M9", 110.935, 152.560], ["M9", 110.935, 154.160], ["M9", 110.935, 155.760], ["M9", 110.935, 157.360], ["M9", 110.935, 158.960], ["M9", 110.935, 160.560], ["M9", 110.935, 162.160], ["M9", 154.685, 2.951], ["M9", 154.685, 4.551], ["M9", 154.685, 6.151], ["M9", 154.685, 7.751], ["M9", 154.685, 9.351], ["M9", 154.685, 10.951], ["M9", 154.685, 12.551], ["M9", 154.685, 14.151], ["M9", 160.935, 2.951], ["M9", 160.935, 4.551], ["M9", 160.935, 6.151], ["M9", 160.935, 7.751], ["M9", 160.935, 9.351], ["M9", 160.935, 10.951], ["M9", 160.935, 12.551], ["M9", 160.935, 14.151], ["M9", 154.685, 50.960], ["M9", 154.685, 52.560], ["M9", 154.685, 54.160], ["M9", 154.685, 55.760], ["M9", 154.685, 57.360], ["M9", 154.685, 58.960], ["M9", 154.685, 60.560], ["M9", 154.685, 62.160], ["M9", 154.685, 63.760], ["M9", 154.685, 65.360], ["M9", 160.935, 50.960], ["M9", 160.935, 52.560], ["M9", 160.935, 54.160], ["M9", 160.935, 55.760], ["M9", 160.935, 57.360], ["M9", 160.935, 58.960], ["M9", 160.935, 60.560], ["M9", 160.935, 62.160], ["M9", 160.935, 63.760], ["M9", 160.935, 65.360], ["M9", 154.685, 100.960], ["M9", 154.685, 102.560], ["M9", 154.685, 104.160], ["M9", 154.685, 105.760], ["M9", 154.685, 107.360], ["M9", 154.685, 108.960], ["M9", 154.685, 110.560], ["M9", 154.685, 112.160], ["M9", 154.685, 113.760], ["M9", 154.685, 115.360], ["M9", 160.935, 100.960], ["M9", 160.935, 102.560], ["M9", 160.935, 104.160], ["M9", 160.935, 105.760], ["M9", 160.935, 107.360], ["M9", 160.935, 108.960], ["M9", 160.935, 110.560], ["M9", 160.935, 112.160], ["M9", 160.935, 113.760], ["M9", 160.935, 115.360], ["M9", 154.685, 150.960], ["M9", 154.685, 152.560], ["M9", 154.685, 154.160], ["M9", 154.685, 155.760], ["M9", 154.685, 157.360], ["M9", 154.685, 158.960], ["M9", 154.685, 160.560], ["M9", 154.685, 162.160], ["M9", 160.935, 150.960], ["M9", 160.935, 152.560], ["M9", 160.935, 154.160], ["M9", 160.935, 155.760], ["M9", 160.935, 157.360], ["M9", 160.935, 158.960], ["M9", 160.935, 160.560], ["M9", 160.935, 162.160], ["M9", 204.685, 2.951], ["M9", 204.685, 4.551], ["M9", 204.685, 6.151], ["M9", 204.685, 7.751], ["M9", 204.685, 9.351], ["M9", 204.685, 10.951], ["M9", 204.685, 12.551], ["M9", 204.685, 14.151], ["M9", 210.935, 2.951], ["M9", 210.935, 4.551], ["M9", 210.935, 6.151], ["M9", 210.935, 7.751], ["M9", 210.935, 9.351], ["M9", 210.935, 10.951], ["M9", 210.935, 12.551], ["M9", 210.935, 14.151], ["M9", 204.685, 50.960], ["M9", 204.685, 52.560], ["M9", 204.685, 54.160], ["M9", 204.685, 55.760], ["M9", 204.685, 57.360], ["M9", 204.685, 58.960], ["M9", 204.685, 60.560], ["M9", 204.685, 62.160], ["M9", 204.685, 63.760], ["M9", 204.685, 65.360], ["M9", 210.935, 50.960], ["M9", 210.935, 52.560], ["M9", 210.935, 54.160], ["M9", 210.935, 55.760], ["M9", 210.935, 57.360], ["M9", 210.935, 58.960], ["M9", 210.935, 60.560], ["M9", 210.935, 62.160], ["M9", 210.935, 63.760], ["M9", 210.935, 65.360], ["M9", 204.685, 100.960], ["M9", 204.685, 102.560], ["M9", 204.685, 104.160], ["M9", 204.685, 105.760], ["M9", 204.685, 107.360], ["M9", 204.685, 108.960], ["M9", 204.685, 110.560], ["M9", 204.685, 112.160], ["M9", 204.685, 113.760], ["M9", 204.685, 115.360], ["M9", 210.935, 100.960], ["M9", 210.935, 102.560], ["M9", 210.935, 104.160], ["M9", 210.935, 105.760], ["M9", 210.935, 107.360], ["M9", 210.935, 108.960], ["M9", 210.935, 110.560], ["M9", 210.935, 112.160], ["M9", 210.935, 113.760], ["M9", 210.935, 115.360], ["M9", 204.685, 150.960], ["M9", 204.685, 152.560], ["M9", 204.685, 154.160], ["M9", 204.685, 155.760], ["M9", 204.685, 157.360], ["M9", 204.685, 158.960], ["M9", 204.685, 160.560], ["M9", 204.685, 162.160], ["M9", 210.935, 150.960], ["M9", 210.935, 152.560], ["M9", 210.935, 154.160], ["M9", 210.935, 155.760], ["M9", 210.935, 157.360], ["M9", 210.935, 158.960], ["M9", 210.935, 160.560], ["M9", 210.935, 162.160], ["M9", 254.685, 2.951], ["M9", 254.685, 4.551], ["M9", 254.685, 6.151], ["M9", 254.685, 7.751], ["M9", 254.685, 9.351], ["M9", 254.685, 10.951], ["M9", 254.685, 12.551], ["M9", 254.685, 14.151], ["M9", 254.685, 50.960], ["M9", 254.685, 52.560], ["M9", 254.685, 54.160], ["M9", 254.685, 55.760], ["M9", 254.685, 57.360], ["M9", 254.685, 58.960], ["M9", 254.685, 60.560], ["M9", 254.685, 62.160], ["M9", 254.685, 63.760], ["M9", 254.685, 65.360], ["M9", 254.685, 100.960], ["M9", 254.685, 102.560], ["M9", 254.685, 104.160], ["M9", 254.685, 105.760], ["M9", 254.685, 107.360], ["M9", 254.685, 108.960], ["M9", 254.685, 110.560], ["M9", 254.685, 112.160], ["M9", 254.685, 113.760], ["M9", 254.685, 115.360], ["M9", 254.685, 150.960], ["M9", 254.685, 152.560], ["M9", 254.685, 154.160], ["M9", 254.685, 155.760], ["M9", 254.685, 157.360], ["M9", 254.685, 158.960], ["M9", 254.685, 160.560], ["M9", 254.685, 162.160]]

# The ECO starts from release 1.1's final database as make rebuilds it, and keeps its ports,
# pins, outline, placement and clock tree. The one exception: the new registers of table 19
# and their clock gate are new sinks on the clock nets next to them (clock_tree). The fill that
# the ECO takes out and puts back is not counted as a change.
[frozen]
start = "build/orfs/results/asap7/izola_acl/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*slot_off*"]
reason = "the new table 19 registers and their clock gate are new sinks of the clock tree"

# The ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
