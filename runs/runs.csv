run,level,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,utilization_pct,command
slice-base,apg_slice,route,39.6,0.0,13.3,,0,2066.5,62.6,make route-slice
slice-vmem-r0,apg_slice,gds,72.5,0.0,14.5,0,0,2086.2,62.8,make route-slice slice-views slice-gds
slice-clean-r1,apg_slice,gds,72.5,0.0,14.5,0,0,2086.2,62.8,make clean-slice; make SLICE_THREADS=8 route-slice slice-views slice-gds equiv-slice scan-check-slice scan-sim-slice vt-slice utilization-slice floorplan-check-slice picture-slice
top-first,evora_apg,route,-227.7,-5300.0,6.5,,0,2245.0,,make route-top
top-causes,evora_apg,route,28.1,0.0,9.2,,0,2408.3,,make route-top
slice-grid-sparse,apg_slice,gds,47.0,0.0,11.1,0,0,2077.9,62.7,make route-slice slice-views slice-gds
slice-grid,apg_slice,gds,63.4,0.0,11.6,0,0,2077.1,62.7,make route-slice slice-views slice-gds
ci-9286c11,apg_slice,gds,63.4,0.0,11.6,0,0,2077.1,62.7,make ci (clean checkout)
ci-9286c11,evora_apg,route,33.2,0.0,6.7,,0,2357.8,,make ci (clean checkout)
slice-sramclk,apg_slice,gds,36.2,0.0,11.9,0,0,2102.7,62.9,make route-slice slice-views slice-gds (commit 6aaa317)
top-shift-slew,evora_apg,route,7.5,0.0,17.5,,0,2451.6,,make route-top (commit f070ab3)
top-m9-strips,evora_apg,gds,20.6,0.0,15.6,,0,2442.7,,make route-top top-gds (commit 2b0d933)
ci-2ddf470,apg_slice,gds,36.2,0.0,11.9,0,0,2102.7,62.9,make ci (clean checkout)
ci-2ddf470,evora_apg,route,20.6,0.0,15.6,,0,2442.7,,make ci (clean checkout)
top-ir,apg_slice,gds,43.3,0.0,13.2,,0,2102.9,62.9,make route-slice slice-views slice-gds (M6 pins in segments)
top-ir,evora_apg,gds,21.4,0.0,18.2,,0,2471.0,,make route-top top-gds top-power-sources (grid of runs/top-ir.rst)
