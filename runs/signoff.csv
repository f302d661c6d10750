name,figure,value
amo_bank,bench_cycles,4927
amo_bank,bench_flits_per_cycle,1
amo_bank,bench_hit_latency_cycles,11
amo_bank,bench_one_bank_elements_per_cycle,1
amo_bank,bench_scattered_flits_per_cycle,0.808
amo_bank,cell_area_um2,6158.91
amo_bank,core_area_um2,13085.5
amo_bank,die_area_um2,13591.6
amo_bank,excepted_endpoints,0
amo_bank,exceptions,2
amo_bank,hold_slack_ns,0.008674
amo_bank,period_ns,1
amo_bank,power_mw,54.9392
amo_bank,setup_slack_ns,0.014277
amo_bank,synth_cells,31193
amo_bank,timed_endpoints,35290
amo_bank,wire_length_um,283892
amo_bank-prod,bench_cycles,4937
amo_bank-prod,bench_flits_per_cycle,1
amo_bank-prod,bench_hit_latency_cycles,11
amo_bank-prod,bench_one_bank_elements_per_cycle,1
amo_bank-prod,bench_scattered_flits_per_cycle,0.806
amo_bank-prod,cell_area_um2,6147.69
amo_bank-prod,core_area_um2,13085.5
amo_bank-prod,die_area_um2,13591.6
amo_bank-prod,eco_changed_pct,0.00254712
amo_bank-prod,excepted_endpoints,0
amo_bank-prod,exceptions,2
amo_bank-prod,hold_slack_ns,0.001812
amo_bank-prod,period_ns,1
amo_bank-prod,power_mw,54.9108
amo_bank-prod,setup_slack_ns,0.011035
amo_bank-prod,synth_cells,31193
amo_bank-prod,timed_endpoints,35290
amo_bank-prod,wire_length_um,279045
lyttelton_amo,bench_cycles,4937
lyttelton_amo,bench_flits_per_cycle,1
lyttelton_amo,bench_hit_latency_cycles,11
lyttelton_amo,bench_one_bank_elements_per_cycle,1
lyttelton_amo,bench_scattered_flits_per_cycle,0.806
lyttelton_amo,cell_area_um2,8914.62
lyttelton_amo,core_area_um2,163007
lyttelton_amo,die_area_um2,165014
lyttelton_amo,excepted_endpoints,8
lyttelton_amo,exceptions,6
lyttelton_amo,hold_slack_ns,-0.269257
lyttelton_amo,max_delays_ns,0.5
lyttelton_amo,period_ns,1
lyttelton_amo,power_mw,460.452
lyttelton_amo,setup_slack_ns,-0.329099
lyttelton_amo,synth_cells,37507
lyttelton_amo,timed_endpoints,46684
lyttelton_amo,wire_length_um,1.98038e+06
