# Halt on error, in the spare cells' types, on release 1.3's released netlist

# Functions that the released netlist already carries
find ctrl_write   = u_regs.u_request_sync.stage2 & ~u_regs.acc_done & u_ctrl.acc_write & address(0x0004)
find ctrl_address = address(0x0004)
find id_address   = address(0x0000)
find perform      = u_regs.u_request_sync.stage2 & ~u_regs.acc_done
find enable_n     = ~u_regs.enable

# The register, written with enable
register u_regs.halt_on_error halt D=halt_next
gate sg13g2_mux2_1 halt_next A0=halt A1=u_ctrl.acc_wdata[1] S=ctrl_write

# The block halts while halt_on_error is 1 and an error is recorded
gate sg13g2_o21ai_1 halt_low_01 A1=u_regs.errors[0] A2=u_regs.errors[1] B1=halt
gate sg13g2_o21ai_1 halt_low_23 A1=u_regs.errors[2] A2=u_regs.errors[3] B1=halt
gate sg13g2_nand2_1 halted A=halt_low_01 B=halt_low_23
gate sg13g2_nor2_1 run A=enable_n B=halted
gate sg13g2_inv_2 run_n A=run
cut run_n replaces ~u_regs.enable

# CTRL bit 1 reads halt_on_error
# The read path of acc_rdata is long, so the new term joins it in its last gate
gate sg13g2_nand2_1 ctrl_halt_n A=ctrl_address B=halt
gate sg13g2_inv_2 ctrl_halt A=ctrl_halt_n
gate sg13g2_nand2_1 ctrl_halt_read_n A=perform B=ctrl_halt
gate sg13g2_nand2_1 rdata1_next A=old_n(u_regs.acc_rdata[1]/D) B=ctrl_halt_read_n
endpoint u_regs.acc_rdata[1] D=rdata1_next

# The ID version reads 0x03
gate sg13g2_a22oi_1 rdata8_next_n A1=old(u_regs.acc_rdata[8]/D) A2=old(u_regs.acc_rdata[8]/D) B1=perform B2=id_address
gate sg13g2_inv_2 rdata8_next A=rdata8_next_n
endpoint u_regs.acc_rdata[8] D=rdata8_next
