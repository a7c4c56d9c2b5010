name,figure,value
amasya_cdef,bench_cycles_per_superblock,12430
amasya_cdef,cell_area_um2,25628.6
amasya_cdef,core_area_um2,103077
amasya_cdef,die_area_um2,104507
amasya_cdef,excepted_endpoints,1056
amasya_cdef,exceptions,11
amasya_cdef,hold_slack_ns,0.00405
amasya_cdef,max_delays_ns,0.941
amasya_cdef,period_ns,0.941
amasya_cdef,power_mw,216.424
amasya_cdef,setup_slack_ns,0.015273
amasya_cdef,synth_cells,148460
amasya_cdef,timed_endpoints,126417
amasya_cdef,wire_length_um,1.27382e+06
