# Registers whose next state the change adds or alters
u_slice_regs.entries_peak[*]$*
u_slice_regs.reg_rdata[0]$*
u_slice_regs.reg_rdata[1]$*
u_slice_regs.reg_rdata[2]$*
u_slice_regs.reg_rdata[3]$*
u_slice_regs.reg_rdata[4]$*
u_slice_regs.reg_rdata[5]$*
