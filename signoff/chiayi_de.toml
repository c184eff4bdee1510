include = "signoff/chiayi_de.limits.toml"
design = "designs/chiayi_de.json"

[files]
synth = "build/chiayi_de/synth.v"
odb = "build/chiayi_de/final.odb"
gds = "build/chiayi_de/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the SRAM Liberty limits these inputs to 0.04 ns of slew, which no cell of the kit meets; they are held to the SDC's max transition"

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["pix_in_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["pix_out_*"]
modes = ["shift"]
output_ns = [0.0, 5.7]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_control.request_toggle", "u_control.acknowledge_toggle"]
reason = "the transfer's request and acknowledge are toggles, each through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_control.held_bypass", "u_control.held_eps", "u_control.held_gain_fine", "u_control.held_gain_medium"]
reason = "the held set is loaded with the request toggle and stays still until the acknowledge returns; the pixel domain loads it only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_reset.second", "u_register_reset.second"]
reason = "each domain's synchronized reset enters the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets inactive through the shift"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

# Outline frozen with the RTL
[[goal]]
figure = "die_area_um2"
min = 5291394
max = 5291396
