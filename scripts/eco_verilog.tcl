# Verilog of an ECO database

read_db $::env(ECO_DB)
write_verilog $::env(ECO_VERILOG)
puts "eco_verilog: wrote $::env(ECO_VERILOG)"
