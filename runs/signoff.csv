name,figure,value
lvd_acs,bench_decoded_mbps,40
lvd_acs,cell_area_um2,127417
lvd_acs,core_area_um2,213980
lvd_acs,die_area_um2,224240
lvd_acs,excepted_endpoints,0
lvd_acs,exceptions,2
lvd_acs,hold_slack_ns,0.096215
lvd_acs,period_ns,12.5
lvd_acs,power_mw,9.05989
lvd_acs,setup_slack_ns,-0.073574
lvd_acs,synth_cells,14986
lvd_acs,timed_endpoints,9152
lvd_acs,wire_length_um,741529
