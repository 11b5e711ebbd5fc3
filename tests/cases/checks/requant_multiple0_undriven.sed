# Removes the zero multiple of rtl/requant.sv, so that a scale nibble field of zero selects an
# undriven multiple: x in four states, 0 in Verilator's two.
/^  assign multiple\[0\] = 36'sd0;$/d
