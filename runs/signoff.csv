name,figure,value
wantage_pex,bench_corr_cycles_per_reply,1.931
wantage_pex,bench_corr_lanes,8
wantage_pex,cell_area_um2,990015
wantage_pex,core_area_um2,4.15145e+06
wantage_pex,die_area_um2,7.83642e+06
wantage_pex,excepted_endpoints,25210
wantage_pex,exceptions,31
wantage_pex,hold_slack_ns,0.113325
wantage_pex,lane_cycles_per_reply,15.448
wantage_pex,max_delays_ns,63.696
wantage_pex,period_ns,8.696
wantage_pex,power_mw,29.7551
wantage_pex,setup_slack_ns,0
wantage_pex,synth_cells,37716
wantage_pex,timed_endpoints,81796
wantage_pex,wire_length_um,4.89519e+06
wantage_pex-eco,bench_corr_cycles_per_reply,1.931
wantage_pex-eco,bench_corr_lanes,8
wantage_pex-eco,cell_area_um2,995088
wantage_pex-eco,core_area_um2,4.15145e+06
wantage_pex-eco,die_area_um2,7.83642e+06
wantage_pex-eco,excepted_endpoints,25361
wantage_pex-eco,exceptions,35
wantage_pex-eco,hold_slack_ns,0.065844
wantage_pex-eco,lane_cycles_per_reply,15.448
wantage_pex-eco,max_delays_ns,63.696
wantage_pex-eco,period_ns,8.696
wantage_pex-eco,power_mw,29.8072
wantage_pex-eco,setup_slack_ns,0
wantage_pex-eco,synth_cells,37741
wantage_pex-eco,timed_endpoints,81718
wantage_pex-eco,wire_length_um,4.78276e+06
