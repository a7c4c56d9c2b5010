name,figure,value
amasya_cdef,bench_cycles_per_superblock,12430
amasya_cdef,cell_area_um2,27313.3
amasya_cdef,core_area_um2,89519.5
amasya_cdef,die_area_um2,90875.5
amasya_cdef,excepted_endpoints,1056
amasya_cdef,exceptions,11
amasya_cdef,hold_slack_ns,-0.317911
amasya_cdef,max_delays_ns,0.941
amasya_cdef,period_ns,0.941
amasya_cdef,power_mw,241.053
amasya_cdef,setup_slack_ns,-0.914511
amasya_cdef,synth_cells,149296
amasya_cdef,timed_endpoints,121719
amasya_cdef,wire_length_um,1.99635e+06
