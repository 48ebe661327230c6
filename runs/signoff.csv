name,figure,value
txnc,bench_msps,265.625
txnc,cell_area_um2,18783
txnc,core_area_um2,42440.7
txnc,die_area_um2,44592.2
txnc,excepted_endpoints,904
txnc,exceptions,22
txnc,hold_slack_ns,0.01187
txnc,max_delays_ns,17.5702
txnc,period_ns,0.94117
txnc,power_mw,105.117
txnc,setup_slack_ns,0.022275
txnc,synth_cells,130880
txnc,timed_endpoints,68522
txnc,wire_length_um,724868
txnc-rxc_clip,bench_msps,265.625
txnc-rxc_clip,cell_area_um2,18848.8
txnc-rxc_clip,core_area_um2,42440.7
txnc-rxc_clip,die_area_um2,44592.2
txnc-rxc_clip,excepted_endpoints,916
txnc-rxc_clip,exceptions,22
txnc-rxc_clip,hold_slack_ns,0.012513
txnc-rxc_clip,max_delays_ns,17.5702
txnc-rxc_clip,period_ns,0.94117
txnc-rxc_clip,power_mw,104.143
txnc-rxc_clip,setup_slack_ns,0.021021
txnc-rxc_clip,synth_cells,131045
txnc-rxc_clip,timed_endpoints,68528
txnc-rxc_clip,wire_length_um,734829
