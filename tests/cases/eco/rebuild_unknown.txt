# deliberate bad input: names a register that the patched netlist lacks
u_pending.freed_late[*]
