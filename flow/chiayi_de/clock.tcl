# CLOCK TREE
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_clocks {pix_clk reg_clk}
# The registers are spread thinly over the spine, so clusters of 60 um held
# few of them and left many hanging on branch buffers, 1 ns early at ss.
# Clusters of 150 um take up to 30 registers behind one leaf buffer.
set cts_sink_cluster_size 30
set cts_sink_cluster_diameter 150
set port_buffer_inset 5.0

# SRAM READ CLOCK
# Each macro's clk1 leaves the tree and is driven from its capture gate's leaf
# net through a chain of delay cells, so that the read clock always follows
# the capture register's clock. The chain grows until every corner leads by
# the lead plus a guard for later placement and routing.
set sram_read_clock_pin clk1
set capture_gate_cell u_capture_gate.u_cell
set capture_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_2
set capture_lead_ns 0.2
set capture_guard_ns 0.15
set capture_max_stages 8

# REPAIR AFTER THE TREE
set setup_margin_ns 0.05
set hold_margin_ns 0.05
