# nets that the release 1.3 fix reads, by their function over registers named as in the RTL; a name stands for
# the register's value, which its QN pin holds inverted
alias rst ~u_rst_core.u_sync.stable
alias port_reset ~u_rst_cfg_in_core.u_sync.stable
alias register_phase u_regs.phase[1] & ~u_regs.phase[0]

# register_write[CTRL]
write_ctrl register_phase & ~rst & u_regs.access_we & u_regs.select[1]
write_data u_regs.access_wdata[1]
core_reset rst

# terms of a register read
access_we u_regs.access_we
port_reset port_reset
select_id u_regs.select[0]
select_ctrl u_regs.select[1]
