# Simulation netlist of the synthesized card

yosys -import
set top $::env(TOP)
set out $::env(OUT)

# Read the netlist that nextpnr packs
read_json $out/$top.json

# Write the top module alone, with every ECP5 cell kept as an instance
# The JSON carries bare declarations of the cells without their parameters,
# so hierarchy is not run and the cell library comes from the simulator.
select $top
write_verilog -noattr -noexpr -selected $out/${top}_netlist.v
