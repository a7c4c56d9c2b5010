name,figure,value
amasya_cdef,bench_cycles_per_superblock,12430
amasya_cdef,cell_area_um2,23673.5
amasya_cdef,core_area_um2,103077
amasya_cdef,die_area_um2,104507
amasya_cdef,excepted_endpoints,1056
amasya_cdef,exceptions,11
amasya_cdef,hold_slack_ns,0.001531
amasya_cdef,max_delays_ns,0.941
amasya_cdef,period_ns,0.941
amasya_cdef,power_mw,212.31
amasya_cdef,setup_slack_ns,0.012697
amasya_cdef,synth_cells,147913
amasya_cdef,timed_endpoints,126231
amasya_cdef,wire_length_um,1.23553e+06
