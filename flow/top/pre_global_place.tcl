source flow/top/reset_split.tcl
source flow/top/port_registers.tcl
