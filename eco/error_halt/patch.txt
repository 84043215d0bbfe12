# Halt on error, in the spare cells' types, on release 1.3's released netlist
#
# find NAME = EXPRESSION     a net of the database that carries a function of its registers
# register RTL NAME PIN=... [near=inputs|middle]
#                            a spare flip-flop as a new register of the RTL
# gate CELL NAME PIN=... [near=inputs|middle]
#                            a spare gate; each takes the free spare of its type nearest its
#                            loads, with near=inputs nearest the drivers of its inputs, and
#                            with near=middle halfway between the two; they take their spares
#                            in this file's order, so the critical path comes first
# endpoint REGISTER PIN=NET  a register's input moved to a net of the patch
# pin INSTANCE/PIN=NET       a gate's input moved to a net of the patch or of the database
# old(REGISTER/PIN), old_n(REGISTER/PIN), pin(INSTANCE/PIN)
#                            the net on a pin of the database, or its complement ahead of the
#                            inverter that drives it

# Functions that the released netlist already carries
find ctrl_write   = u_regs.u_request_sync.stage2 & ~u_regs.acc_done & u_ctrl.acc_write & address(0x0004)
find ctrl_address = address(0x0004)
find id_address   = address(0x0000)
find perform      = u_regs.u_request_sync.stage2 & ~u_regs.acc_done

# The block runs while enable is 1, unless halt_on_error is 1 and an error is recorded. The
# writer and the dispatcher read enable through one inverter, whose net reaches Metal5 and must
# keep its wire and its pins, so that inverter now reads run, from a spare inverter beside it.
gate sg13g2_nor2_1 errors_low_01 A=u_regs.errors[0] B=u_regs.errors[1] near=inputs
gate sg13g2_nor2_1 errors_low_23 A=u_regs.errors[2] B=u_regs.errors[3] near=inputs
gate sg13g2_nand2_1 any_error A=errors_low_01 B=errors_low_23 near=inputs
gate sg13g2_nand2_1 halted_n A=halt B=any_error near=inputs
gate sg13g2_nand2_1 run_n A=u_regs.enable B=halted_n near=inputs
gate sg13g2_inv_2 run A=run_n
pin rebuffer9716/A=run
register u_regs.halt_on_error halt D=halt_next
gate sg13g2_inv_2 enable_n A=u_regs.enable near=inputs
gate sg13g2_mux2_1 halt_next A0=halt A1=u_ctrl.acc_wdata[1] S=ctrl_write near=inputs

# The inverted net's other three loads must still see enable, and are mended where they lead:
# the hold term of the enable register, ~((~run | write) & b), takes b = write ? ~wdata0 : ~enable
gate sg13g2_mux2_1 enable_hold A0=enable_n A1=pin(_34606_/B1) S=ctrl_write near=inputs
pin _34606_/B1=enable_hold

# the scan chain takes enable from the register itself, not through the inverted net
pin u_regs.energy_min[3]$_DFFE_PP0P_/SCD=u_regs.enable

# CTRL reads enable and halt_on_error: the read-back of bit 0 now sees run, so enable & halted
# is added back, and bit 1 reads the new register. The read path of acc_rdata is long, so each
# new term joins it in its last gate.
gate sg13g2_o21ai_1 rdata1_next A1=ctrl_read_n A2=halt_n B1=old_n(u_regs.acc_rdata[1]/D)
endpoint u_regs.acc_rdata[1] D=rdata1_next
gate sg13g2_o21ai_1 rdata0_next A1=ctrl_read_n A2=enable_halted_n B1=old_n(u_regs.acc_rdata[0]/D)
endpoint u_regs.acc_rdata[0] D=rdata0_next
gate sg13g2_nand2_1 ctrl_read_n A=perform B=ctrl_address
gate sg13g2_inv_2 halt_n A=halt
gate sg13g2_nand2_1 enable_halted_n A=u_regs.enable B=halted
gate sg13g2_inv_2 halted A=halted_n

# The ID version reads 0x03
gate sg13g2_inv_2 rdata8_next A=rdata8_next_n
endpoint u_regs.acc_rdata[8] D=rdata8_next
gate sg13g2_a22oi_1 rdata8_next_n A1=old(u_regs.acc_rdata[8]/D) A2=old(u_regs.acc_rdata[8]/D) B1=perform B2=id_address
