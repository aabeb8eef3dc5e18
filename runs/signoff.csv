name,figure,value
esfahan_cnr,bench_stripe_cycles,44051
esfahan_cnr,cell_area_um2,9543.22
esfahan_cnr,core_area_um2,31931.4
esfahan_cnr,die_area_um2,33592.3
esfahan_cnr,excepted_endpoints,4
esfahan_cnr,exceptions,5
esfahan_cnr,hold_slack_ns,0.002144
esfahan_cnr,max_delays_ns,0.3
esfahan_cnr,period_ns,1
esfahan_cnr,power_mw,79.8524
esfahan_cnr,setup_slack_ns,0.006659
esfahan_cnr,synth_cells,51538
esfahan_cnr,timed_endpoints,46796
esfahan_cnr,wire_length_um,384493
