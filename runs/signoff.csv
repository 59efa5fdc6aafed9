name,figure,value
popa_rcr,bench_pilot_gap_cycles,14
popa_rcr,bench_tile_cycles,97
popa_rcr,cell_area_um2,921848
popa_rcr,core_area_um2,8.09664e+06
popa_rcr,die_area_um2,8.36508e+06
popa_rcr,excepted_endpoints,11040
popa_rcr,exceptions,20
popa_rcr,hold_slack_ns,0.062654
popa_rcr,max_delays_ns,198.528
popa_rcr,period_ns,11.764
popa_rcr,power_mw,20.5709
popa_rcr,setup_slack_ns,0.455741
popa_rcr,synth_cells,49327
popa_rcr,timed_endpoints,59584
popa_rcr,wire_length_um,4.65665e+06
popa_rcr_460,bench_pilot_gap_cycles,14
popa_rcr_460,bench_tile_cycles,168
popa_rcr_460,cell_area_um2,809850
popa_rcr_460,core_area_um2,6.98152e+06
popa_rcr_460,die_area_um2,7.21461e+06
popa_rcr_460,excepted_endpoints,10330
popa_rcr_460,exceptions,20
popa_rcr_460,hold_slack_ns,0.066909
popa_rcr_460,max_delays_ns,198.528
popa_rcr_460,period_ns,11.764
popa_rcr_460,power_mw,16.9214
popa_rcr_460,setup_slack_ns,0.236585
popa_rcr_460,synth_cells,40292
popa_rcr_460,timed_endpoints,55440
popa_rcr_460,wire_length_um,4.38958e+06
