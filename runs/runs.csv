date,run,stage,wns_ps,tns_ps,hold_wns_ps,overflow_edges,drc,cell_area_um2
2026-12-22,place-baseline,detail_place,-3.9,-3.9,-7.6,,,7381.7
2026-12-22,cts-free-test-mode,cts,-433.3,-5823.9,1.3,,,
2026-12-22,cts-macro-buffers,cts,21.1,0.0,5.7,,,
2026-12-22,grt-adjust-0.25,global_route,13.3,0.0,5.1,32,,
2026-12-22,route-first,finish,46.0,0.0,-44.0,44,369,8017.2
