name,figure,value
lvd,bench_decoded_mbps,40
lvd,cell_area_um2,263232
lvd,core_area_um2,8.60431e+06
lvd,die_area_um2,8.66875e+06
lvd,excepted_endpoints,7252
lvd,exceptions,18
lvd,hold_slack_ns,0.079403
lvd,max_delays_ns,50
lvd,period_ns,12.5
lvd,power_mw,154.438
lvd,setup_slack_ns,1.07471
lvd,synth_cells,11828
lvd,timed_endpoints,21814
lvd,wire_length_um,4.55607e+06
lvd_acs,bench_decoded_mbps,40
lvd_acs,cell_area_um2,130172
lvd_acs,core_area_um2,213980
lvd_acs,die_area_um2,224240
lvd_acs,excepted_endpoints,0
lvd_acs,exceptions,2
lvd_acs,hold_slack_ns,0.082243
lvd_acs,period_ns,12.5
lvd_acs,power_mw,9.49577
lvd_acs,setup_slack_ns,-0.185431
lvd_acs,synth_cells,14986
lvd_acs,timed_endpoints,9152
lvd_acs,wire_length_um,745733
