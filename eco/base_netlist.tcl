# Netlist of release 1.0's final database, which the logic difference reads
source flow/setup.tcl
read_db $::env(ECO_BASE)/6_final.odb
write_verilog $build/base.v
