# The IHP reference's limits, unchanged for ECO 1 (programmable output range)
kind = "block"
kit = "ihp-sg13g2"

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 12.626
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 5.7]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0
