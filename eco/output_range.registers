u_control.cfg_rdata[?]$_DFFE_PN0P_
u_control.cfg_rdata[18]$_DFFE_PN0P_
u_reconstruct.out_data[?]$_DFF_P_
