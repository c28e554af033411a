name,figure,value
harleston_ssa,bench_hold_response_lclk,8
harleston_ssa,bench_rx_line_rate_pct,100
harleston_ssa,cell_area_um2,2.63526e+06
harleston_ssa,core_area_um2,5.64258e+06
harleston_ssa,die_area_um2,5.753e+06
harleston_ssa,excepted_endpoints,2244
harleston_ssa,exceptions,28
harleston_ssa,hold_slack_ns,0.091486
harleston_ssa,max_delays_ns,16.666
harleston_ssa,period_ns,6.666
harleston_ssa,power_mw,200.756
harleston_ssa,setup_slack_ns,0.073934
harleston_ssa,synth_cells,116267
harleston_ssa,timed_endpoints,164462
harleston_ssa,wire_length_um,1.58113e+07
