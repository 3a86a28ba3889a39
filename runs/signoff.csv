name,figure,value
xcor,bench_context_loop_cycles,4
xcor,bench_deskew_spread_cycles,0
xcor,bench_eof_to_record_cycles,9
xcor,bench_line_rate_pct,100
xcor,cell_area_um2,797878
xcor,core_area_um2,6.97045e+06
xcor,die_area_um2,7.08494e+06
xcor,excepted_endpoints,3168
xcor,exceptions,70
xcor,hold_slack_ns,0.027987
xcor,max_delays_ns,8
xcor,period_ns,12.549
xcor,power_mw,159.38
xcor,setup_slack_ns,1.22895
xcor,synth_cells,41910
xcor,timed_endpoints,75939
xcor,wire_length_um,4.63798e+06
