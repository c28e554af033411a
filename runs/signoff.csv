name,figure,value
harleston_ssa,bench_hold_response_lclk,8
harleston_ssa,bench_rx_line_rate_pct,100
harleston_ssa,cell_area_um2,2.6403e+06
harleston_ssa,core_area_um2,5.64258e+06
harleston_ssa,die_area_um2,5.753e+06
harleston_ssa,excepted_endpoints,2204
harleston_ssa,exceptions,28
harleston_ssa,hold_slack_ns,0.0768
harleston_ssa,max_delays_ns,16.666
harleston_ssa,period_ns,6.666
harleston_ssa,power_mw,202.261
harleston_ssa,setup_slack_ns,-0.057531
harleston_ssa,synth_cells,116366
harleston_ssa,timed_endpoints,164502
harleston_ssa,wire_length_um,1.69213e+07
