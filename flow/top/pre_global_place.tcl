source flow/top/reset_split.tcl
source flow/top/port_registers.tcl
source flow/top/ingress_regions.tcl
