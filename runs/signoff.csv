name,figure,value
txnc,bench_msps,265.625
txnc,cell_area_um2,18807.4
txnc,core_area_um2,42440.7
txnc,die_area_um2,44592.2
txnc,excepted_endpoints,916
txnc,exceptions,22
txnc,hold_slack_ns,0.003656
txnc,max_delays_ns,17.5702
txnc,period_ns,0.94117
txnc,power_mw,102.905
txnc,setup_slack_ns,0.010283
txnc,synth_cells,131724
txnc,timed_endpoints,68526
txnc,wire_length_um,738379
