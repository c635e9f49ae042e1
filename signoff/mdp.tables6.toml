# six tagged tables, fourteen macros: releases 1.0 to 1.2

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[allow]]
what = "unread_input"
names = ["trn0_record[173]", "trn0_record[174]", "trn0_record[175]", "trn1_record[173]", "trn1_record[174]", "trn1_record[175]"]
reason = "bits 175 to 173 of a returned record hold the alternate's confidence, which the prediction reports and no training update reads"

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
