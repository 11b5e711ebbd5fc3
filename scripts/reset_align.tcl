# CELLS
foreach lib $::env(RESET_ALIGN_LIBS) {
  yosys read_liberty -lib $lib
}

# DESIGN
# A synthesized netlist is only flattened. RTL is elaborated and mapped to
# single-bit gates, without the passes that fold resets into flop types, so
# every reset stays a net that can be followed.
if { [info exists ::env(RESET_ALIGN_NETLIST)] } {
  yosys read_verilog $::env(RESET_ALIGN_NETLIST)
  yosys hierarchy -check -top cromarty_mtc
  yosys setattr -mod -unset keep_hierarchy
  yosys flatten
} else {
  yosys read_slang --top cromarty_mtc {*}$::env(RESET_ALIGN_RTL)
  yosys hierarchy -check -top cromarty_mtc
  yosys proc
  yosys flatten
  yosys memory
  yosys techmap
  yosys opt_clean
}

yosys write_json $::env(RESET_ALIGN_JSON)
