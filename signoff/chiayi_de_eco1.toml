include = "signoff/chiayi_de_eco1.limits.toml"
design = "designs/chiayi_de_eco1.json"
# A flat run of 70,000 cells and seven macros outlasts the tools' default time-outs
patience = 3

# The patched RTL in build/eco1/src, resynthesized, is what the ECO'd layout
# is compared with
[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

# The routed database of release 1.3 is the start. Pins, their order and the
# outline must not move, and no cell of the start may move (cells_moved). The
# targets were set before the ECO was run, from the patched synthesis: 150 new
# flops and about 500 gates in their cones and the clip, up to 100 clock,
# buffer and hold cells, about 115 gates of the old cones swept, and the new
# and touched nets with the neighbours that the detailed router moves.
[frozen]
start = "build/chiayi_de/final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "ECO 1 adds the output range on the routed database of release 1.3, whose pins, pin order and outline are kept; the cells_moved goal holds the placement, since the swept gates are removed on purpose"

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000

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
from = ["u_control.held_bypass", "u_control.held_eps", "u_control.held_gain_fine", "u_control.held_gain_medium", "u_control.held_output_low", "u_control.held_output_high"]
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

[[allow]]
what = "constant_output"
names = ["cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "no register has these bits and the identification value has them at 0, so they always read 0 as the interface document's register table states"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "OUTPUT_RANGE reaches bit 25, the highest written bit, so bits 31 to 26 of the write data are ignored as the interface document's register table states"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"



# Release 1.4's views, kept apart from release 1.3's
[[rebuilt]]
committed = "views/eco1/chiayi_de.lef"
built = "build/eco1/handoff/chiayi_de.lef"

[[rebuilt]]
committed = "views/eco1/chiayi_de_*.lib"
built = "build/eco1/handoff/chiayi_de_*.lib"
