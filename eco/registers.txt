u_regs.flush_busy_q$_DFF_P_
u_regs.flush_done_flag$_DFF_P_
u_regs.rdata_core[3]$_DFFE_PP_
