# Reference of the ungated copy as Yosys gate cells, for eqcheck's second design
read_verilog -icells ungated_ref.v
hierarchy -top ktex_cmap
techmap
opt_clean

# The x that $shiftx leaves on its unused bits is refused in a netlist, so it
# is tied to 0. The golden's own x stays free.
setundef -zero

write_verilog -noattr -noexpr in/ungated.v
