u_cfg_cdc.dst_data[46]_reg
u_cfg_cdc.transfer_data[46]_reg
u_proc.u_hist.g_side[0].stored_veto_reg
u_proc.u_hist.g_side[10].stored_veto_reg
u_proc.u_hist.g_side[11].stored_veto_reg
u_proc.u_hist.g_side[12].stored_veto_reg
u_proc.u_hist.g_side[13].stored_veto_reg
u_proc.u_hist.g_side[14].stored_veto_reg
u_proc.u_hist.g_side[15].stored_veto_reg
u_proc.u_hist.g_side[1].stored_veto_reg
u_proc.u_hist.g_side[2].stored_veto_reg
u_proc.u_hist.g_side[3].stored_veto_reg
u_proc.u_hist.g_side[4].stored_veto_reg
u_proc.u_hist.g_side[5].stored_veto_reg
u_proc.u_hist.g_side[6].stored_veto_reg
u_proc.u_hist.g_side[7].stored_veto_reg
u_proc.u_hist.g_side[8].stored_veto_reg
u_proc.u_hist.g_side[9].stored_veto_reg
u_proc.u_split.cap_veto_reg
u_regs.sat_veto_reg
