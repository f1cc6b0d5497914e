[[$block findInst {g_port\[3\].u_queue.u_sram.u_macro}] findITerm VDD] disconnect
