date,run,stage,wns_ps,tns_ps,hold_wns_ps,overflow_edges,drc,cell_area_um2,commit
2026-12-22,place-baseline,detail_place,-3.9,-3.9,-7.6,,,7381.7,
2026-12-22,cts-free-test-mode,cts,-433.3,-5823.9,1.3,,,,
2026-12-22,cts-macro-buffers,cts,21.1,0.0,5.7,,,,
2026-12-22,grt-adjust-0.25,global_route,13.3,0.0,5.1,32,,,
2026-12-22,route-first,finish,46.0,0.0,-44.0,44,369,8017.2,
2026-12-22,rf-pin-strip,detail_route,,,,,6,,
2026-12-22,grt-m6-full,global_route,,,,0,,,
2026-12-22,route-eco-pad,finish,13.9,0.0,21.0,1,4,8184.6,
2026-12-22,route-m6-eco-pad,finish,52.8,0.0,21.8,0,4,8187.0,
2026-12-22,route-eco-missed,finish,52.8,0.0,18.1,0,4,8060.5,
2026-12-22,ram-joint-track-gap,detail_route,,,,1,4,,
2026-12-22,route-split-stack,finish,17.3,0.0,14.0,0,0,8046.0,
2026-12-22,route-closure,finish,17.4,0.0,19.0,0,0,8011.9,
2026-12-22,grid-drop,finish,17.4,0.0,19.0,0,0,8011.9,
2026-12-22,signoff-pass,finish,31.6,0.0,3.5,0,0,8053.4,4b3921b
2026-12-22,hold-target-10,finish,17.6,0.0,7.7,0,0,8134.5,b0c6427
2026-12-22,signoff-hold-target-10,signoff,33.4,0.0,9.0,0,0,8176.0,b0c6427
2026-12-22,head-signoff,signoff,33.4,0.0,9.0,0,0,8176.0,a6bf874
2026-12-22,eco-repair-trial-20ps,eco,17.6,0.0,7.7,,0,8134.9,edc00f8
2026-12-22,release-1.1-signoff,signoff,33.4,0.0,9.0,0,0,8176.0,3edbb1f
2026-12-22,release-1.1-eco-signoff,signoff,33.4,0.0,9.0,0,0,8176.0,3edbb1f
2026-12-22,grade-start-1.0-layout-at-909ps,signoff,-57.6,-7186.0,9.0,,,8176.0,05d300c
2026-12-22,grade-first-layout,signoff,23.0,0.0,8.8,0,0,8274.6,05d300c
2026-12-22,release-1.2-signoff-1.0,signoff,33.4,0.0,9.0,0,0,8176.0,59da9ab
2026-12-22,release-1.2-grade-signoff,signoff,23.0,0.0,8.8,0,0,8274.6,59da9ab
2026-12-22,release-1.2-grade-release,signoff,23.0,0.0,8.8,0,0,8274.6,59da9ab
2026-12-23,r13-new-ends-grt-as-copied,global_route,-22.7,,-2.7,,,,b02fcce
2026-12-23,r13-new-ends-grt-repaired,global_route,61.8,,14.7,,0,,b02fcce
2026-12-23,r13-first-signoff-unescaped-names,signoff,33.4,,-0.4,,0,8192.4,b02fcce
2026-12-23,r13-signoff,signoff,33.4,0.0,9.0,0,0,8192.4,69aaaee
2026-12-23,release-1.3-signoff-1.0,signoff,33.4,0.0,9.0,0,0,8176.0,6505c47
2026-12-23,release-1.3-signoff-r13,signoff,33.4,0.0,9.0,0,0,8192.4,6505c47
2026-12-23,release-1.3-r13-release,signoff,33.4,0.0,9.0,0,0,8192.4,6505c47
2026-12-23,release-1.3-rerun-signoff-1.0,signoff,33.4,0.0,9.0,0,0,8176.0,47be96e
2026-12-23,release-1.3-rerun-signoff-r13,signoff,33.4,0.0,9.0,0,0,8192.4,47be96e
2026-12-23,release-1.3-rerun-r13-release,signoff,33.4,0.0,9.0,0,0,8192.4,47be96e
2026-12-23,r14-first-layout-39-islands-hold-10,signoff-slack,25.6,,8.5,2,0,,
2026-12-23,r14-trial-hold-target-12,signoff-slack,26.5,,10.6,,0,,
2026-12-23,r14-41-islands-hold-12,signoff-slack,20.9,,-19.3,3,0,,b53c76a
2026-12-23,r14-shift-eco-pass-1100,signoff,20.9,0.0,10.2,3,0,8413.7,c85c4e5
2026-12-23,r14-shift-eco-pass-1000,signoff-slack,111.9,0.0,10.2,3,0,8413.7,c85c4e5
2026-12-23,release-1.4-clean-r14,signoff,20.9,0.0,10.2,,0,8413.7,5a733bd
2026-12-23,release-1.4-clean-r14-1000,signoff,111.9,0.0,10.2,,0,8413.7,5a733bd
2026-12-23,release-1.4-r14-release,signoff,20.9,0.0,10.2,,0,8413.7,5a733bd
2026-12-23,release-1.4-r14-1000-release,signoff,111.9,0.0,10.2,,0,8413.7,5a733bd
2026-12-23,r15-change,signoff,19.8,0.0,9.6,,0,8413.7,8b12300
2026-12-23,r15-change-1000,signoff,110.8,0.0,9.6,,0,8413.7,8b12300
2026-12-23,release-1.5-clean-r15,signoff,19.8,0.0,9.6,,0,8413.7,5c54baa
2026-12-23,release-1.5-clean-r15-1000,signoff,110.8,0.0,9.6,,0,8413.7,5c54baa
2026-12-23,release-1.5-r15-release,signoff,19.8,0.0,9.6,,0,8413.7,5c54baa
2026-12-23,release-1.5-r15-1000-release,signoff,110.8,0.0,9.6,,0,8413.7,5c54baa
2026-12-23,compact-trial-south-groups-unrepaired,global_route,12.6,0.0,0.8,0,,,
2026-12-23,compact-trial-north-groups-unrepaired,global_route,-12.1,,-10.7,1,,,
2026-12-23,compact-first-layout-rf-off-grid,detail_route,,,,0,12,,
2026-12-23,compact-rf-on-grid-1.4-band-straps,signoff-slack,23.0,,10.7,1,0,8431.1,
2026-12-23,compact-six-band-straps-1100,signoff,15.5,0.0,10.3,0,0,8447.8,
2026-12-23,compact-record-1100,signoff,15.5,0.0,10.3,,0,8447.8,5a3b668
2026-12-23,compact-record-1000,signoff,106.5,0.0,10.3,,0,8447.8,5a3b668
2026-12-24,release-2.0-clean-compact-1100,signoff,15.5,0.0,10.3,,0,8447.8,65a6f82
2026-12-24,release-2.0-clean-compact-1000,signoff,106.5,0.0,10.3,,0,8447.8,65a6f82
2026-12-24,release-2.0-compact-1100-release,signoff,15.5,0.0,10.3,,0,8447.8,65a6f82
2026-12-24,release-2.0-compact-1000-release,signoff,106.5,0.0,10.3,,0,8447.8,65a6f82
2026-12-24,release-2.1-gates-cells-16.800mW,signoff-power,,,,,,8411.0,
2026-12-24,release-2.1-t1-clock-buffers-cells-16.205mW,signoff-timing,21.3,0.0,10.4,,,8365.5,
2026-12-24,release-2.1-t2-recover-power-cells-16.791mW,signoff-power,,,,,,8404.7,
2026-12-24,release-2.1-t5-macro-gates-cells-16.113mW,signoff-slack,25.5,0.0,9.3,,,8405.6,
2026-12-24,release-2.1-t6-skew-24ps-cells-16.451mW,signoff-power,,,,,,8394.4,
2026-12-24,release-2.1-lowpower-1100,signoff,21.3,0.0,10.4,,0,8409.1,2cc47d7
2026-12-24,release-2.1-lowpower-1000,signoff,85.6,0.0,10.4,,0,8409.1,2cc47d7
2026-12-24,release-2.1-clean-lowpower-1100,signoff,21.3,0.0,10.4,,0,8409.1,961550b
2026-12-24,release-2.1-clean-lowpower-1000,signoff,85.6,0.0,10.4,,0,8409.1,961550b
2026-12-24,release-2.1-lowpower-1100-release,signoff,21.3,0.0,10.4,,0,8409.1,961550b
2026-12-24,release-2.1-lowpower-1000-release,signoff,85.6,0.0,10.4,,0,8409.1,961550b
2026-12-24,release-3.0-trial-centred,detail_place,9.2,0.0,17.1,0,,7084.9,0e2efe0
2026-12-24,release-3.0-trial-low,detail_place,2.7,0.0,17.2,0,,7088.4,0e2efe0
2026-12-24,release-3.0-first-pass,final,10.6,0.0,10.8,0,0,7938.6,64ef9f8
2026-12-24,release-3.0-second-pass-signoff,signoff,19.5,0.0,9.1,0,0,7877.1,0e2efe0
2026-12-24,release-3.0-one-build-eco-demo,final,15.6,0.0,13.3,,,7988.4,0482f19
2026-12-24,release-3.0-signoff-record,signoff,19.5,0.0,9.1,0,0,7877.1,d05c5ba
2026-12-24,release-3.0-clean-signoff,signoff,19.5,0.0,9.1,0,0,7877.1,d05c5ba
2026-12-24,release-3.0-release,signoff,19.5,0.0,9.1,0,0,7877.1,d05c5ba
2026-12-24,release-3.1-trial-3.0-flow,global_route,14.1,0.0,12.0,0,,7886.8,028d35b
2026-12-24,release-3.1-trial-lever2-scan-order,global_route,19.8,0.0,12.0,0,,7420.8,028d35b
2026-12-24,release-3.1-trial-lever3-effort-high,global_route,16.5,0.0,12.0,0,,7844.9,028d35b
2026-12-24,release-3.1-trial-lever3-effort-max,global_route,10.6,0.0,12.0,,,7851.3,028d35b
2026-12-24,release-3.1-trial-lever5-router-recovery,eco,15.6,0.0,12.0,,,7895.3,028d35b
2026-12-24,release-3.1-trial-lever5-guard5,eco,5.2,0.0,12.0,,,7851.0,
2026-12-24,release-3.1-trial-lever5-sizing,eco,15.2,0.0,12.0,,,7855.7,ac4d338
2026-12-24,release-3.1-first-pass-guard5,final,-2.8,-7.1,12.1,,0,7361.4,
2026-12-24,release-3.1-first-pass-signoff-record,signoff,16.4,0.0,8.2,0,0,7364.2,12f8747
2026-12-24,release-3.1-ci-clean-clone,ci,,,,,,,ce460ae
2026-12-25,mend-2.1-first-layout,final,-2.8,-2.8,11.7,,,8171.9,743b37f
2026-12-25,mend-deep-derived-die,final,25.3,0.0,11.9,,,7750.4,743b37f
2026-12-25,mend-2.1-trial-skew-target-25,final,23.8,0.0,9.8,,,8206.5,495049e
2026-12-25,mend-2.1-trial-cluster-span-80,final,19.2,0.0,12.0,,,8192.8,495049e
2026-12-25,mend-1.0-flow,final,16.3,0.0,9.6,,,8018.8,ea6ff64
2026-12-25,mend-grade,final,10.6,0.0,10.1,,,8023.2,ea6ff64
2026-12-25,mend-block-r14,final,29.0,0.0,11.7,,,8248.3,ea6ff64
2026-12-25,mend-2.0,final,26.7,0.0,10.4,,,8317.7,ea6ff64
2026-12-25,mend-2.1,final,19.2,0.0,12.0,,,8192.8,ea6ff64
2026-12-25,mend-3.0,final,20.6,0.0,11.1,,,7746.7,ea6ff64
2026-12-25,mend-3.1,final,18.6,0.0,10.7,,,7235.6,ea6ff64
2026-12-25,mend-block-1100-signoff-record,signoff,34.0,0.0,8.8,0,0,8291.9,7cc92c1
2026-12-25,mend-block-1000-signoff-record,signoff,125.0,0.0,8.8,0,0,8291.9,7cc92c1
2026-12-25,mend-2.1-1100-signoff-record,signoff,24.1,0.0,10.7,0,0,8236.4,7cc92c1
2026-12-25,mend-2.1-1000-signoff-record,signoff,115.1,0.0,10.7,0,0,8236.4,7cc92c1
2026-12-25,mend-3.0-signoff-record,signoff,28.1,0.0,9.6,0,0,7765.2,7cc92c1
2026-12-25,mend-3.1-signoff-record,signoff,24.9,0.0,8.4,0,0,7254.0,7cc92c1
2026-12-25,mend-2.0-1100-signoff-record,signoff,31.8,0.0,9.9,0,0,8361.3,7cc92c1
2026-12-25,mend-1.0-flow-signoff-record,signoff,21.8,0.0,8.5,0,0,8060.3,7cc92c1
2026-12-25,mend-grade-signoff-record,signoff,20.7,0.0,7.5,0,0,8064.7,7cc92c1
2026-12-25,mend-2.0-1000-signoff-record,signoff,122.8,0.0,9.9,0,0,8361.3,7cc92c1
2026-12-25,mend-ci-clean-clone,ci,,,,,,,cef2ae7
2026-12-26,clean-make-signoff-all-parts,signoff,,,,,,,005afbb
2026-12-26,clean-ci-clone,ci,,,,,,,005afbb
2026-12-26,clean-ci-clone-alone,ci,,,,,,,99a550a
