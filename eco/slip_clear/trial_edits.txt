check spare_grid.cluster\[48\].buffer sky130_fd_sc_hd__buf_4
connect spare_grid.cluster\[48\].buffer A u_apb_regs.cfg_clear
