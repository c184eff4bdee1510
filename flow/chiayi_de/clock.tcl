# CLOCK TREE
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_clocks {pix_clk reg_clk}

# REPAIR AFTER THE TREE
set setup_margin_ns 0.05
set hold_margin_ns 0.05
