run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
flow_bringup,3_5 detailed placement,-36.1,-153.6,20.9,,,9638
first_placement,3_5 detailed placement,-29.9,-575.3,33.0,,,12419
lanes_choice,3_5 detailed placement,14.3,0.0,28.6,,,10913
