name,figure,value
dufftown_scu,bench_cycles,6855
dufftown_scu,bench_vectors_per_kcycle,1000
dufftown_scu,cell_area_um2,1.02207e+06
dufftown_scu,core_area_um2,4.87476e+06
dufftown_scu,die_area_um2,4.92364e+06
dufftown_scu,excepted_endpoints,21628
dufftown_scu,exceptions,16
dufftown_scu,hold_slack_ns,0.077627
dufftown_scu,max_delays_ns,29.259
dufftown_scu,period_ns,9.259
dufftown_scu,power_mw,405.517
dufftown_scu,setup_slack_ns,0.00807
dufftown_scu,synth_cells,69147
dufftown_scu,timed_endpoints,101874
dufftown_scu,wire_length_um,4.97021e+06
dufftown_scu_eco,bench_cycles,6855
dufftown_scu_eco,bench_vectors_per_kcycle,1000
dufftown_scu_eco,cell_area_um2,1.02223e+06
dufftown_scu_eco,core_area_um2,4.87476e+06
dufftown_scu_eco,die_area_um2,4.92364e+06
dufftown_scu_eco,excepted_endpoints,21628
dufftown_scu_eco,exceptions,16
dufftown_scu_eco,hold_slack_ns,0.057563
dufftown_scu_eco,max_delays_ns,29.259
dufftown_scu_eco,period_ns,9.259
dufftown_scu_eco,power_mw,405.53
dufftown_scu_eco,setup_slack_ns,0.008521
dufftown_scu_eco,synth_cells,69147
dufftown_scu_eco,timed_endpoints,101874
dufftown_scu_eco,wire_length_um,4.96788e+06
dufftown_scu_fast,bench_cycles,6880
dufftown_scu_fast,bench_vectors_per_kcycle,1000
dufftown_scu_fast,cell_area_um2,1.08605e+06
dufftown_scu_fast,core_area_um2,4.87476e+06
dufftown_scu_fast,die_area_um2,4.92364e+06
dufftown_scu_fast,excepted_endpoints,21678
dufftown_scu_fast,exceptions,16
dufftown_scu_fast,hold_slack_ns,0.063408
dufftown_scu_fast,max_delays_ns,28
dufftown_scu_fast,period_ns,8
dufftown_scu_fast,power_mw,463.083
dufftown_scu_fast,setup_slack_ns,0.069564
dufftown_scu_fast,synth_cells,71232
dufftown_scu_fast,timed_endpoints,105009
dufftown_scu_fast,wire_length_um,4.95092e+06
dufftown_scu_spare,bench_cycles,6855
dufftown_scu_spare,bench_vectors_per_kcycle,1000
dufftown_scu_spare,cell_area_um2,1.03532e+06
dufftown_scu_spare,core_area_um2,4.87476e+06
dufftown_scu_spare,die_area_um2,4.92364e+06
dufftown_scu_spare,excepted_endpoints,21628
dufftown_scu_spare,exceptions,16
dufftown_scu_spare,hold_slack_ns,0.057241
dufftown_scu_spare,max_delays_ns,29.259
dufftown_scu_spare,period_ns,9.259
dufftown_scu_spare,power_mw,405.575
dufftown_scu_spare,setup_slack_ns,0.007746
dufftown_scu_spare,synth_cells,69147
dufftown_scu_spare,timed_endpoints,101874
dufftown_scu_spare,wire_length_um,4.97747e+06
