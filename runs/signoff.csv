name,figure,value
cromarty_mtc,bench_patch_cycles,18120
cromarty_mtc,cell_area_um2,18383.6
cromarty_mtc,core_area_um2,56220.9
cromarty_mtc,die_area_um2,58330.4
cromarty_mtc,excepted_endpoints,7402
cromarty_mtc,exceptions,16
cromarty_mtc,hold_slack_ns,0.004715
cromarty_mtc,max_delays_ns,5.943
cromarty_mtc,period_ns,0.943
cromarty_mtc,power_mw,75.7602
cromarty_mtc,setup_slack_ns,0.004523
cromarty_mtc,synth_cells,124613
cromarty_mtc,timed_endpoints,76831
cromarty_mtc,wire_length_um,954111
