u_regs.u_read_data.q[1] D
