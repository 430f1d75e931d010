run,level,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,utilization_pct,command
slice-base,apg_slice,route,39.6,0.0,13.3,,0,2066.5,62.6,make route-slice
slice-vmem-r0,apg_slice,gds,72.5,0.0,14.5,0,0,2086.2,62.8,make route-slice slice-views slice-gds
slice-clean-r1,apg_slice,gds,72.5,0.0,14.5,0,0,2086.2,62.8,make clean-slice; make SLICE_THREADS=8 route-slice slice-views slice-gds equiv-slice scan-check-slice scan-sim-slice vt-slice utilization-slice floorplan-check-slice picture-slice
