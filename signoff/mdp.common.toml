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

# each configuration names the folder of its constraints under [vars]; the
# macro model, the unread record bits and the supply sources follow the
# table count and stand in signoff/mdp.tables6.toml and mdp.tables4.toml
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into eight chains after global placement"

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
