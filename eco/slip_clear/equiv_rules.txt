# Release 1.3's change at the register level, for scripts/stage_overlay.py: each line gives a
# register bit's next state from '@', its next state in release 1.2, and from other signals.
# Written from eco/slip_clear/rtl.patch; the equivalence check proves the result, not this file.
#
# PHASE_SLIP: a counter clear (cfg_clear) clears it at the clk_fast edge at which mem_recent is
# high, unless a realigning div_sync pulse sets it at that edge.
u_clock_reset.phase_slip = (@ & ~(({u_apb_regs.cfg_clear} & {u_clock_reset.mem_recent}) & ~({div_sync} & ({u_clock_reset.count[0]} | {u_clock_reset.count[1]}))))
# ID: word 0 reads 0x4c525832 in place of 0x4c525831, so bit 0 loads 0 and bit 1 loads 1 when a
# read's setup phase addresses word 0.
u_apb_regs.read_data[0] = (@ & ~((({apb_psel} & ~{apb_penable}) & ~{apb_pwrite}) & ~((((({apb_paddr[2]} | {apb_paddr[3]}) | ({apb_paddr[4]} | {apb_paddr[5]})) | (({apb_paddr[6]} | {apb_paddr[7]}) | ({apb_paddr[8]} | {apb_paddr[9]}))) | ({apb_paddr[10]} | {apb_paddr[11]})))))
u_apb_regs.read_data[1] = (@ | ((({apb_psel} & ~{apb_penable}) & ~{apb_pwrite}) & ~((((({apb_paddr[2]} | {apb_paddr[3]}) | ({apb_paddr[4]} | {apb_paddr[5]})) | (({apb_paddr[6]} | {apb_paddr[7]}) | ({apb_paddr[8]} | {apb_paddr[9]}))) | ({apb_paddr[10]} | {apb_paddr[11]})))))
