# four tagged tables, ten macros: release 1.3

# the copy with ten banks that the derivative's bench patch makes
[[macro]]
name = "fakeram7_256x32"
model = ["build/t4/src/tb/models/fakeram7_256x32.sv"]

[[allow]]
what = "unread_input"
names = ["trn0_record[127]", "trn0_record[128]", "trn0_record[129]", "trn1_record[127]", "trn1_record[128]", "trn1_record[129]"]
reason = "bits 129 to 127 of a returned record hold the alternate's confidence, which the prediction reports and no training update reads"

[power]
mode = "func"
# bumps on the 50 um array over the derivative's die, three a rail, each as
# points on the M9 straps under its 16 um pad (build/t4/pdn/sources.toml)
sources.VDD = [
  ["M9", 37.16, 10.31], ["M9", 37.16, 16.31], ["M9", 37.16, 22.31], ["M9", 33.16, 10.31],
  ["M9", 33.16, 16.31], ["M9", 33.16, 22.31], ["M9", 29.16, 10.31], ["M9", 29.16, 16.31],
  ["M9", 29.16, 22.31], ["M9", 25.16, 10.31], ["M9", 25.16, 16.31], ["M9", 25.16, 22.31],
  ["M9", 137.16, 10.31], ["M9", 137.16, 16.31], ["M9", 137.16, 22.31], ["M9", 133.16, 10.31],
  ["M9", 133.16, 16.31], ["M9", 133.16, 22.31], ["M9", 129.16, 10.31], ["M9", 129.16, 16.31],
  ["M9", 129.16, 22.31], ["M9", 125.16, 10.31], ["M9", 125.16, 16.31], ["M9", 125.16, 22.31],
  ["M9", 85.16, 60.31], ["M9", 85.16, 66.31], ["M9", 85.16, 72.31], ["M9", 81.16, 60.31],
  ["M9", 81.16, 66.31], ["M9", 81.16, 72.31], ["M9", 77.16, 60.31], ["M9", 77.16, 66.31],
  ["M9", 77.16, 72.31], ["M9", 73.16, 60.31], ["M9", 73.16, 66.31], ["M9", 73.16, 72.31],
]
sources.VSS = [
  ["M9", 87.16, 10.31], ["M9", 87.16, 16.31], ["M9", 87.16, 22.31], ["M9", 83.16, 10.31],
  ["M9", 83.16, 16.31], ["M9", 83.16, 22.31], ["M9", 79.16, 10.31], ["M9", 79.16, 16.31],
  ["M9", 79.16, 22.31], ["M9", 75.16, 10.31], ["M9", 75.16, 16.31], ["M9", 75.16, 22.31],
  ["M9", 35.16, 60.31], ["M9", 35.16, 66.31], ["M9", 35.16, 72.31], ["M9", 31.16, 60.31],
  ["M9", 31.16, 66.31], ["M9", 31.16, 72.31], ["M9", 27.16, 60.31], ["M9", 27.16, 66.31],
  ["M9", 27.16, 72.31], ["M9", 23.16, 60.31], ["M9", 23.16, 66.31], ["M9", 23.16, 72.31],
  ["M9", 135.16, 60.31], ["M9", 135.16, 66.31], ["M9", 135.16, 72.31], ["M9", 131.16, 60.31],
  ["M9", 131.16, 66.31], ["M9", 131.16, 72.31], ["M9", 127.16, 60.31], ["M9", 127.16, 66.31],
  ["M9", 127.16, 72.31], ["M9", 123.16, 60.31], ["M9", 123.16, 66.31], ["M9", 123.16, 72.31],
]
