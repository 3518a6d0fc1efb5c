name,figure,value
pectolite_sde,bench_site_payload_per_kcycle,937.5
pectolite_sde,cell_area_um2,16652.7
pectolite_sde,core_area_um2,57254
pectolite_sde,die_area_um2,59348.6
pectolite_sde,excepted_endpoints,922
pectolite_sde,exceptions,51
pectolite_sde,hold_slack_ns,0.012246
pectolite_sde,max_delays_ns,0.7092
pectolite_sde,period_ns,0.7092
pectolite_sde,power_mw,168.517
pectolite_sde,setup_slack_ns,0.035491
pectolite_sde,synth_cells,73023
pectolite_sde,timed_endpoints,192641
pectolite_sde,wire_length_um,928908
