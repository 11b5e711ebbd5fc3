# TEST CONTROL
# Functional mode holds scan shift off, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers stay in the reset path in functional mode.
set_case_analysis 0 [get_ports test_mode]

# The bounds that the flow puts on these two pins would match no path here.
set ::test_pins_held 1
