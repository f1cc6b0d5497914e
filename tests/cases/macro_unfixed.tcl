[$block findInst {g_port\[5\].u_queue.u_sram.u_macro}] setPlacementStatus PLACED
