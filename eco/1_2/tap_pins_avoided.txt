u_control_registers._1509_ B1
u_control_registers._1509_ C
