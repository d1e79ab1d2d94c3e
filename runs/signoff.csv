name,figure,value
ripple_lm,bench_compared_bits_per_cycle,384
ripple_lm,cell_area_um2,8815.33
ripple_lm,core_area_um2,27072
ripple_lm,die_area_um2,27428.6
ripple_lm,excepted_endpoints,15806
ripple_lm,exceptions,20
ripple_lm,hold_slack_ns,0.004588
ripple_lm,max_delays_ns,0.9
ripple_lm,period_ns,0.903
ripple_lm,power_mw,127.599
ripple_lm,setup_slack_ns,0.016319
ripple_lm,synth_cells,54878
ripple_lm,timed_endpoints,68305
ripple_lm,wire_length_um,338627
ripple_lm_56g,bench_compared_bits_per_cycle,384
ripple_lm_56g,cell_area_um2,9059.68
ripple_lm_56g,core_area_um2,27072
ripple_lm_56g,die_area_um2,27428.6
ripple_lm_56g,excepted_endpoints,15806
ripple_lm_56g,exceptions,20
ripple_lm_56g,hold_slack_ns,0.006022
ripple_lm_56g,max_delays_ns,0.85
ripple_lm_56g,period_ns,0.853
ripple_lm_56g,power_mw,133.164
ripple_lm_56g,setup_slack_ns,0.006179
ripple_lm_56g,synth_cells,54878
ripple_lm_56g,timed_endpoints,68305
ripple_lm_56g,wire_length_um,341157
ripple_lm_slip,bench_compared_bits_per_cycle,384
ripple_lm_slip,cell_area_um2,8777.95
ripple_lm_slip,core_area_um2,27072
ripple_lm_slip,die_area_um2,27428.6
ripple_lm_slip,excepted_endpoints,15742
ripple_lm_slip,exceptions,20
ripple_lm_slip,hold_slack_ns,0.002114
ripple_lm_slip,max_delays_ns,0.9
ripple_lm_slip,period_ns,0.903
ripple_lm_slip,power_mw,127.49
ripple_lm_slip,setup_slack_ns,0.018106
ripple_lm_slip,synth_cells,54806
ripple_lm_slip,timed_endpoints,68209
ripple_lm_slip,wire_length_um,341082
