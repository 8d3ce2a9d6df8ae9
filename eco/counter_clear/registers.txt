# registers of the patched RTL whose next state differs from release 1.0's, besides the added ones
u_scheduler.pkt_count[*]
u_scheduler.cand_count[*]
u_scheduler.cand_lost[*]
u_scheduler.cand_dropped[*]
u_scheduler.dup_count[*]
u_scheduler.move_count[*]
u_apb_regs.read_data[2]
