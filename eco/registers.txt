# Frozen registers whose fan-in the change alters, as named in the synthesized netlist
# The read data register takes the two new addresses.
u_regport.core_read_data[*]
