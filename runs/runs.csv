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
slice-m4pad,apg_slice,gds,52.9,0.0,13.3,0,0,2109.3,63.0,make route-slice slice-views slice-gds SLICE_THREADS=4 (M4 pads of the SRAM rail vias 72 nm)
top-m4pad,evora_apg,gds,9.3,0.0,22.6,,0,2486.3,,make route-top top-gds TOP_THREADS=4 (around slice-m4pad)
top-west-r1,evora_apg,route,12.5,0.0,22.0,,0,2466.5,,make route-top TOP_THREADS=4 (commit 99fc1af)
top-west-r2,evora_apg,route,5.5,0.0,20.3,,0,2435.4,,make route-top TOP_THREADS=4 (commit 11780cc)
top-west-r2,evora_apg,route,5.5,0.0,20.3,,0,2435.4,,make route-top TOP_THREADS=4 (commit beb91db)
top-eco-noop,evora_apg,eco,5.5,0.0,20.3,,0,2435.4,,make eco-top TOP_THREADS=4 (no change)
top-eco-demo,evora_apg,eco,1.3,0.0,20.3,,0,2435.4,,$(LAYOUT_TOOL) -exit flow/top/eco.tcl with ECO_EXTRA_SDC=tests/cases/eco/tight_gap.sdc (BUILD_DIR=build/top/eco_demo; figures under those constraints)
top-eco-m40,evora_apg,eco,18.7,0.0,20.5,,0,2447.4,,$(LAYOUT_TOOL) -exit flow/top/eco.tcl with ECO_SETUP_MARGIN=40 (BUILD_DIR=build/top/eco_margin; trial)
top-eco-m70,evora_apg,eco,16.2,0.0,9.9,,0,2456.4,,$(LAYOUT_TOOL) -exit flow/top/eco.tcl with ECO_SETUP_MARGIN=70 (BUILD_DIR=build/top/eco_margin60; trial)
top-west-r3,evora_apg,route,13.3,0.0,19.4,,0,2423.0,,make route-top TOP_THREADS=4 with -hold_missed_only after the tree too (trial; flat func SS -1.1 ps; taken back)
top-ir,apg_slice,gds,43.3,0.0,13.2,,0,2102.9,62.9,make route-slice slice-views slice-gds (M6 pins in segments)
top-ir,evora_apg,gds,21.4,0.0,18.2,,0,2471.0,,make route-top top-gds top-power-sources (grid of runs/top-ir.rst)
top-drc-m3,apg_slice,gds,25.6,0.0,13.6,,0,2134.4,63.2,make route-slice slice-views slice-gds SLICE_THREADS=4 (commit f2c758d rebuilt from synthesis; runs/top-drc-m3.rst)
top-drc-m3,evora_apg,gds,11.5,0.0,9.9,,0,2427.3,,make route-top top-gds TOP_THREADS=4 (commit f2c758d; whole-GDS deck runs in runs/top-drc-m3.rst)
top-slew,evora_apg,gds,2.2,0.0,17.2,,0,2486.0,,make eco-top top-gds (TOP_THREADS=8; ECO slew round; signoff --only electrical and slack in build/signoff/slew_top; runs/top-slew.rst)
clean-af53b65,apg_slice,gds,25.4,0.0,10.9,2,0,2137.5,63.2,make signoff SIGNOFF_FLAGS=--record (clean checkout of af53b65; slice SIGNOFF PASS)
clean-af53b65,evora_apg,gds,3.2,0.0,14.4,,0,2454.7,,make signoff SIGNOFF_FLAGS=--record (clean checkout of af53b65; gates beside their registers; sign-off FAIL on clocks port skew; runs/top-clock-skew.rst)
top-gates-raised,evora_apg,gds,6.8,0.0,5.0,,0,2485.1,,make route-top top-gds (commit dc09bc9 flow in a work tree; sign-off clocks slack electrical pass; runs/top-clock-skew.rst)
clean-dc09bc9,apg_slice,gds,25.4,0.0,10.9,2,0,2137.5,63.2,make signoff SIGNOFF_FLAGS=--record (clean checkout of dc09bc9; the slice as in af53b65)
clean-dc09bc9,evora_apg,gds,6.8,0.0,5.0,,0,2485.1,,make signoff SIGNOFF_FLAGS=--record (clean checkout of dc09bc9; figures of build/top/8_eco.rpt)
pin-buffers-legalized,evora_apg,place,-935.5,-934983.3,15.2,,,2623.7,,make place-top (work tree of efa37ab's flow before its own site search; the legalizer moved the 2124 slice pin buffers up to 225 um; 148 slew and 10 capacitance violations; runs/budgets.rst)
pin-buffers-eco-miss,evora_apg,eco,6.4,0.0,-13.3,,0,2839.4,,make route-top (work tree; buffers beside the slice pins; the ECO stage left shift-mode hold from fail_ready to the fail link's output registers at -13.3 ps; runs/budgets.rst)
fail-leaf-no-delay,evora_apg,gds,24.2,0.0,14.3,,0,2840.8,,make route-top (work tree; the fail link's output registers on their own leaf without delay; flat pclk skew 172.3 ps at SS fails make clock-flat; runs/budgets.rst)
clean-75f9189,apg_slice,gds,21.8,0.0,14.3,,0,2133.1,63.2,make signoff SIGNOFF_FLAGS=--record (clean checkout of 75f9189; budgets derived again)
clean-75f9189,evora_apg,gds,20.4,0.0,13.0,,0,2798.4,,make signoff SIGNOFF_FLAGS=--record (clean checkout of 75f9189; buffers beside the slice pins; figures of build/top/8_eco.rpt)
tree-50ps-hold-missed,apg_slice,gds,19.7,0.0,8.8,,0,2042.4,62.4,make route-slice (work tree; tree leaves at 50 ps of clock slew; hold padded only where it misses; repair on the extracted routes; rst_n min 20 ps; runs/slice-area.rst)
clean-c3cf3c2,apg_slice,gds,17.9,0.0,8.2,,0,2038.6,62.3,make signoff SIGNOFF_FLAGS=--record (clean checkout of c3cf3c2; the slice's area fixes; runs/slice-area.rst)
clean-c3cf3c2,evora_apg,gds,15.2,0.0,10.0,,0,2792.6,,make signoff SIGNOFF_FLAGS=--record (clean checkout of c3cf3c2; pin buffers at sites fixed by rule; figures of build/top/8_eco.rpt)
rebuild-b73f13e,apg_slice,gds,17.9,0.0,8.2,,0,2038.6,62.3,make signoff SIGNOFF_JOBS=12 (clean checkout of b73f13e on a replaced machine; 37 minutes; same figures as clean-c3cf3c2; runs/releases.rst)
rebuild-b73f13e,evora_apg,gds,15.2,0.0,10.0,,0,2792.6,,make signoff SIGNOFF_JOBS=12 (clean checkout of b73f13e on a replaced machine; same figures as clean-c3cf3c2; runs/releases.rst)
record-314e826,apg_slice,gds,21.0,0.0,8.4,,0,2085.3,62.7,make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 (clean checkout of 314e826; base with 189 spares; build/slice/7_route.rpt; runs/releases.rst)
record-314e826,evora_apg,gds,14.1,0.0,14.4,,0,2812.6,,make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 (clean checkout of 314e826; base with 236 spares and the PHY input budget bound; build/top/8_eco.rpt)
record-314e826,apg_slice_eco,gds,21.0,0.0,8.4,,0,2085.3,62.7,make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 (clean checkout of 314e826; metal-only ECO of metal revision 1; build/eco/slice/7_eco.rpt; runs/eco.rst)
record-314e826,evora_apg_eco,gds,1.5,0.0,14.4,,0,2812.6,,make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 (clean checkout of 314e826; metal-only ECO of metal revision 1; build/eco/top/8_eco.eco.rpt; runs/eco.rst)
layout-164b994,evora_apg,gds,14.1,0.0,14.4,,0,2812.6,,make route-top eco (capture scenes in the top's flow; the same 6_cts/7_route/final DEF as record-314e826; capture slow setup +765.8 ps and fast hold +14.4 ps at 7_route; runs/capture.rst)
layout-164b994,evora_apg_eco,gds,1.5,0.0,14.4,,0,2812.6,,make eco (the same ECO layouts as record-314e826 at both levels; runs/capture.rst)
layout-10609ff,evora_apg,gds,5.3,0.0,,,0,,,make route-top (release 1.5's flow with apg_pllif's mend; make clock-flat: pclk skew 139.1 ps at SS judged with OCV; runs/top-clock-ocv.rst)
layout-quarter,evora_apg,gds,11.9,0.0,4.8,,0,,,make route-top (trunk delays ahead of both quarter branches and the gates' steps checked; skew 111.5 ps at SS; flat setup -0.8 ps; working tree before 08cac1e; runs/top-clock-ocv.rst)
record-d29a4d7,evora_apg,gds,14.5,0.0,-7.7,,0,2808.4,,make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 (clean checkout of d29a4d7; 7_route before the ECO stage's tree balance and hold repair; build/top/8_eco.rpt after it: setup +14.0 ps hold +4.5 ps; skew 94.3 ps SS)
record-d29a4d7,evora_apg_eco,gds,14.0,0.0,4.5,,0,2808.4,,make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 (clean checkout of d29a4d7; metal-only ECO of metal revision 1 on the new top base; 4 nets rerouted)
