foreach lib [glob $env(KIT_LIB_DIR)/*.lib] {
  read_liberty $lib
}
read_liberty $env(BANK_LIB)
read_verilog $env(NETLIST)
link_design boyle_dir

read_spef $env(SPEF)

# Turn on the set and clear arcs before writing, or the reset synchronizers' RESETN to QN
# paths are written as 0 ps in place of about 100 ps at SS.
set sta_preset_clear_arcs_enabled 1

# no constraints are read, so every pin takes the slew that its drivers give, in the clock trees too
write_sdf -divider . -digits 4 $env(SDF)
exit
