[timing]
# longest set_max_delay: core_rst_n to the first synchronizer stage
max_delay_ns = 0.5

# test controller, west edge, with the share of core_clk's cycle that the
# lookup inputs and the prediction outputs have (0.5 and 0.556 ns at 900 MHz)
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist", "capture"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["scan_out*", "mbist_done", "mbist_fail*"]
modes = ["func", "mbist", "capture"]
output_pct = [0.0, 50.0]

# shift, against the tester's strobe
[[timing.port]]
name = ["scan_in*", "lkp*", "hist*", "trn*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*", "pred*", "mbist_done", "mbist_fail*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# each configuration names the folder of its constraints under [vars]
[[mode]]
name = "func"
sdc = ["$constraints/mdp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/mdp_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["$constraints/mdp_mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["$constraints/mdp_capture.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into eight chains after global placement"

[[allow]]
what = "unread_input"
names = ["trn0_record[173]", "trn0_record[174]", "trn0_record[175]", "trn1_record[173]", "trn1_record[174]", "trn1_record[175]"]
reason = "bits 175 to 173 of a returned record hold the alternate's confidence, which the prediction reports and no training update reads"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset at the pin, synchronized by two flops before it resets the control registers"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "the synchronizer still samples the pin, but test_mode holds the internal reset inactive"

[[crossing]]
scheme = "static"
from = ["mbist_en"]
reason = "changes only while core_rst_n is asserted, so MBIST is entered and left through a reset"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by the tester within each mode, and both clocks are stopped while scan_en changes"

[power]
mode = "func"
# bumps on the 50 um array, each as points on the M9 straps under its 16 um pad
sources.VDD = [
  ["M9", 25.16, 16.52], ["M9", 25.16, 22.52], ["M9", 25.16, 28.52], ["M9", 21.16, 16.52],
  ["M9", 21.16, 22.52], ["M9", 21.16, 28.52], ["M9", 17.16, 16.52], ["M9", 17.16, 22.52],
  ["M9", 17.16, 28.52], ["M9", 13.16, 16.52], ["M9", 13.16, 22.52], ["M9", 13.16, 28.52],
  ["M9", 125.16, 16.52], ["M9", 125.16, 22.52], ["M9", 125.16, 28.52], ["M9", 121.16, 16.52],
  ["M9", 121.16, 22.52], ["M9", 121.16, 28.52], ["M9", 117.16, 16.52], ["M9", 117.16, 22.52],
  ["M9", 117.16, 28.52], ["M9", 113.16, 16.52], ["M9", 113.16, 22.52], ["M9", 113.16, 28.52],
  ["M9", 73.16, 66.52], ["M9", 73.16, 72.52], ["M9", 73.16, 78.52], ["M9", 69.16, 66.52],
  ["M9", 69.16, 72.52], ["M9", 69.16, 78.52], ["M9", 65.16, 66.52], ["M9", 65.16, 72.52],
  ["M9", 65.16, 78.52], ["M9", 61.16, 66.52], ["M9", 61.16, 72.52], ["M9", 61.16, 78.52],
  ["M9", 173.16, 66.52], ["M9", 173.16, 72.52], ["M9", 173.16, 78.52], ["M9", 169.16, 66.52],
  ["M9", 169.16, 72.52], ["M9", 169.16, 78.52], ["M9", 165.16, 66.52], ["M9", 165.16, 72.52],
  ["M9", 165.16, 78.52], ["M9", 161.16, 66.52], ["M9", 161.16, 72.52], ["M9", 161.16, 78.52],
]
sources.VSS = [
  ["M9", 75.16, 16.52], ["M9", 75.16, 22.52], ["M9", 75.16, 28.52], ["M9", 71.16, 16.52],
  ["M9", 71.16, 22.52], ["M9", 71.16, 28.52], ["M9", 67.16, 16.52], ["M9", 67.16, 22.52],
  ["M9", 67.16, 28.52], ["M9", 63.16, 16.52], ["M9", 63.16, 22.52], ["M9", 63.16, 28.52],
  ["M9", 175.16, 16.52], ["M9", 175.16, 22.52], ["M9", 175.16, 28.52], ["M9", 171.16, 16.52],
  ["M9", 171.16, 22.52], ["M9", 171.16, 28.52], ["M9", 167.16, 16.52], ["M9", 167.16, 22.52],
  ["M9", 167.16, 28.52], ["M9", 163.16, 16.52], ["M9", 163.16, 22.52], ["M9", 163.16, 28.52],
  ["M9", 23.16, 66.52], ["M9", 23.16, 72.52], ["M9", 23.16, 78.52], ["M9", 19.16, 66.52],
  ["M9", 19.16, 72.52], ["M9", 19.16, 78.52], ["M9", 15.16, 66.52], ["M9", 15.16, 72.52],
  ["M9", 15.16, 78.52], ["M9", 11.16, 66.52], ["M9", 11.16, 72.52], ["M9", 11.16, 78.52],
  ["M9", 123.16, 66.52], ["M9", 123.16, 72.52], ["M9", 123.16, 78.52], ["M9", 119.16, 66.52],
  ["M9", 119.16, 72.52], ["M9", 119.16, 78.52], ["M9", 115.16, 66.52], ["M9", 115.16, 72.52],
  ["M9", 115.16, 78.52], ["M9", 111.16, 66.52], ["M9", 111.16, 72.52], ["M9", 111.16, 78.52],
]
