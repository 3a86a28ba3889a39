name,figure,value
xcor,bench_context_loop_cycles,4
xcor,bench_deskew_spread_cycles,0
xcor,bench_eof_to_record_cycles,9
xcor,bench_line_rate_pct,100
xcor,cell_area_um2,762076
xcor,core_area_um2,6.97045e+06
xcor,die_area_um2,7.08494e+06
xcor,excepted_endpoints,3160
xcor,exceptions,70
xcor,hold_slack_ns,0.026584
xcor,max_delays_ns,8
xcor,period_ns,12.549
xcor,power_mw,156.088
xcor,setup_slack_ns,1.53562
xcor,synth_cells,39040
xcor,timed_endpoints,72758
xcor,wire_length_um,4.41431e+06
