# REGISTER ARRAYS
# Arrays are mapped to one flop per element before synthesis. As memories,
# elements written on the same clock were merged into wide words, and the
# flops were named by word (group[0].part_x[1] held element 4).
# proc is Tcl's own command here, so the pass is called through yosys.
yosys proc
memory_collect
memory_map
opt_clean
