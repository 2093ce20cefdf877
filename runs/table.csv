run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record,cells
top-guide-boxes,sph_top,global placement,failed,failed,not run,not run,not run,not run,runs/sph_top_guide_boxes.rst,not recorded
top-edges-off-grid,sph_top,placement,-0.0524,-0.2056,-0.0020,not run,not run,not run,runs/sph_top_trunk_overflow.rst,not recorded
top-edges-off-grid,sph_top,global route,-0.1152,-1.8243,not run,185,not run,not run,runs/sph_top_trunk_overflow.rst,not recorded
top-edges-on-grid,sph_top,placement,-0.0234,-0.0690,-0.0015,not run,not run,not run,runs/sph_top_trunk_overflow.rst,not recorded
top-edges-on-grid,sph_top,global route,-0.1052,-2.4308,not run,0,not run,not run,runs/sph_top_trunk_overflow.rst,not recorded
top-plain-channel,sph_top,placement,-0.0490,-0.5324,-0.0039,not run,not run,not run,runs/sph_top_trunk_overflow.rst,not recorded
top-plain-channel,sph_top,global route,-0.1362,-4.1435,not run,192,not run,not run,runs/sph_top_trunk_overflow.rst,not recorded
top-return-144-d060,sph_top,placement,-0.0304,-0.2010,-0.0039,not run,not run,not run,runs/sph_top_trunk_overflow.rst,not recorded
top-return-144-d060,sph_top,global route,-0.0568,-0.8089,not run,0,not run,not run,runs/sph_top_trunk_overflow.rst,not recorded
top-return-144-d050,sph_top,placement,-0.0116,-0.0579,-0.0084,not run,not run,4590,runs/sph_top_trunk_overflow.rst,not recorded
top-return-144-d050,sph_top,global route,-0.0178,-0.1167,not run,0,not run,4590,runs/sph_top_trunk_overflow.rst,not recorded
part-synth-20bc440,sph_part,synthesis,-0.3720,-138.1934,not run,not run,not run,20335.4,runs/sph_part_first_place.rst,87785
part-place-0662db4,sph_part,synthesis,-0.1610,-63.0344,not run,not run,not run,20321.7,runs/sph_part_first_place.rst,88487
part-place-0662db4,sph_part,global placement,0.0343,0.0000,-0.0088,not run,not run,22443.7,runs/sph_part_first_place.rst,93387
part-cts-0662db4,sph_part,clock tree,0.0281,0.0000,0.0086,not run,not run,23244.8,runs/sph_part_first_place.rst,100199
part-route-abutted,sph_part,detailed route,0.0263,0.0000,0.0037,0,1,not recorded,runs/sph_part_route.rst,not recorded
part-route-gap,sph_part,global placement,0.0344,0.0000,not run,not run,not run,22542.5,runs/sph_part_route.rst,94169
part-route-gap,sph_part,clock tree,0.0258,0.0000,0.0091,not run,not run,23353.6,runs/sph_part_route.rst,101583
part-route-gap,sph_part,global route,0.0128,0.0000,0.0100,0,not run,not recorded,runs/sph_part_route.rst,not recorded
part-route-gap,sph_part,detailed route,0.0163,0.0000,0.0079,0,0,23540.7,runs/sph_part_route.rst,103924
ci-2c99c7b,sph_part,synthesis,-0.1842,not recorded,not run,not run,not run,19022.5,runs/sph_part_ci.rst,74861
ci-2c99c7b,sph_part,global placement,0.0347,0.0000,not run,not run,not run,21174.4,runs/sph_part_ci.rst,79618
part-fold4-ff2ce6c,sph_part,synthesis,-0.1421,not recorded,not run,not run,not run,16885.5,runs/sph_part_fold4_outline.rst,58725
part-fold4-ff2ce6c,sph_part,global placement,0.0604,0.0000,not run,not run,not run,18841.8,runs/sph_part_fold4_outline.rst,63172
part-route-316e84d,sph_part,synthesis,not run,not run,not run,not run,not run,11271.6,runs/sph_part_route_fold4.rst,58720
part-route-316e84d,sph_part,global placement,0.0592,0.0000,not run,not run,not run,11675.3,runs/sph_part_route_fold4.rst,62987
part-route-316e84d,sph_part,clock tree,0.0134,0.0000,0.0099,not run,not run,12473.0,runs/sph_part_route_fold4.rst,71314
part-route-316e84d,sph_part,global route,0.0155,0.0000,0.0100,0,not run,12631.8,runs/sph_part_route_fold4.rst,73481
part-route-316e84d,sph_part,detailed route,0.0196,0.0000,0.0048,0,0,12631.8,runs/sph_part_route_fold4.rst,73481
part-signoff-64113c7,sph_part,sign-off,0.0303,0.0000,0.0025,0,0,12631.8,runs/sph_part_route_fold4.rst,73481
top-route-64113c7,sph_top,global placement,0.0763,0.0000,not run,not run,not run,not recorded,runs/sph_top_route.rst,not recorded
top-route-64113c7,sph_top,global route,0.0732,0.0000,not run,0,not run,not recorded,runs/sph_top_route.rst,not recorded
top-route-64113c7,sph_top,clock tree,0.0290,0.0000,0.0100,not run,not run,not recorded,runs/sph_top_route.rst,not recorded
top-route-64113c7,sph_top,detailed route,0.0296,0.0000,0.0101,0,0,5704.4,runs/sph_top_route.rst,37859
top-signoff-64113c7,sph_top,sign-off,0.0422,0.0000,0.0097,0,0,5704.4,runs/sph_top_route.rst,37859
top-route-4281e4d,sph_top,global placement,0.0905,0.0000,not run,not run,not run,not recorded,runs/sph_top_route.rst,not recorded
top-route-4281e4d,sph_top,global route,0.0830,0.0000,not run,0,not run,not recorded,runs/sph_top_route.rst,not recorded
top-route-4281e4d,sph_top,clock tree,0.0683,0.0000,0.0100,not run,not run,not recorded,runs/sph_top_route.rst,not recorded
top-route-4281e4d,sph_top,detailed route,0.0760,0.0000,0.0087,0,0,not recorded,runs/sph_top_route.rst,36640
flat-timing-4281e4d,both,flat timing,0.0218,0.0000,0.0048,not run,not run,not recorded,runs/flat_timing.rst,330564
top-signoff-4281e4d,sph_top,sign-off,0.0892,0.0000,0.0080,0,0,5599.5,runs/sph_top_route.rst,36640
part-signoff-616b106,sph_part,sign-off,0.0303,0.0000,0.0025,0,0,12631.8,runs/sph_part_route_fold4.rst,73481
part-signoff-fa67963,sph_part,sign-off,0.0303,0.0000,0.0025,0,0,12631.8,runs/signoff_excerpts.rst,73481
top-signoff-fa67963,sph_top,sign-off,0.0892,0.0000,0.0080,0,0,5599.5,runs/signoff_excerpts.rst,36640
signoff-05630ca,sph_part,detailed route,0.0196,0.0000,0.0048,0,0,12631.8,runs/make_signoff.rst,73481
signoff-05630ca,sph_top,detailed route,0.0760,0.0000,0.0087,0,0,not recorded,runs/make_signoff.rst,36640
signoff-05630ca,sph_part,sign-off,0.0303,0.0000,0.0025,0,0,12631.8,runs/make_signoff.rst,73481
signoff-05630ca,sph_top,sign-off,0.0892,0.0000,0.0080,0,0,5599.5,runs/make_signoff.rst,36640
signoff-05630ca,both,flat timing,0.0218,0.0000,0.0048,not run,not run,not recorded,runs/make_signoff.rst,330564
signoff-4bae37a,sph_part,detailed route,0.0392,0.0000,0.0098,0,0,12201.4,runs/make_signoff_1_1.rst,67209
signoff-4bae37a,sph_top,detailed route,0.0521,0.0000,0.0100,0,0,not recorded,runs/make_signoff_1_1.rst,34656
signoff-4bae37a,sph_part,sign-off,0.0526,0.0000,0.0093,0,0,12201.4,runs/make_signoff_1_1.rst,67209
signoff-4bae37a,sph_top,sign-off,0.0662,0.0000,0.0097,0,0,5430.1,runs/make_signoff_1_1.rst,34656
signoff-4bae37a,both,flat timing,0.0423,0.0000,0.0085,not run,not run,not recorded,runs/make_signoff_1_1.rst,303492
signoff-fbce337,sph_part,sign-off 800 MHz,0.1649,0.0000,0.0085,0,0,12337.4,runs/make_signoff_1_2.rst,68582
signoff-fbce337,sph_part,sign-off 900 MHz,0.0259,0.0000,0.0085,0,0,12337.4,runs/make_signoff_1_2.rst,68582
signoff-fbce337,sph_top,sign-off 800 MHz,0.1855,0.0000,0.0092,0,0,5543.9,runs/make_signoff_1_2.rst,35707
signoff-fbce337,sph_top,sign-off 900 MHz,0.0465,0.0000,0.0092,0,0,5543.9,runs/make_signoff_1_2.rst,35707
signoff-fbce337,both,flat timing 800 MHz,0.1564,0.0000,0.0094,not run,not run,not recorded,runs/make_signoff_1_2.rst,310035
signoff-fbce337,both,flat timing 900 MHz,0.0174,0.0000,0.0094,not run,not run,not recorded,runs/make_signoff_1_2.rst,310035
release-6bfbb84,sph_part,release sign-off 800 MHz,0.1649,0.0000,0.0085,0,0,12337.4,runs/make_signoff_1_2.rst,68582
release-6bfbb84,sph_part,release sign-off 900 MHz,0.0259,0.0000,0.0085,0,0,12337.4,runs/make_signoff_1_2.rst,68582
release-6bfbb84,sph_top,release sign-off 800 MHz,0.1855,0.0000,0.0092,0,0,5543.9,runs/make_signoff_1_2.rst,35707
release-6bfbb84,sph_top,release sign-off 900 MHz,0.0465,0.0000,0.0092,0,0,5543.9,runs/make_signoff_1_2.rst,35707
signoff-7812033,sph_part,whole sign-off 800 MHz,0.1645,0.0000,-0.0055,0,0,12300.0,runs/make_signoff_1_3.rst,not recorded
signoff-0da8922,sph_part,whole sign-off 800 MHz,0.1653,0.0000,0.0089,0,0,12347.3,runs/make_signoff_1_3.rst,68956
signoff-0da8922,sph_part,whole sign-off 900 MHz,0.0263,0.0000,0.0089,0,0,12347.3,runs/make_signoff_1_3.rst,68956
signoff-0da8922,sph_top,whole sign-off 800 MHz,0.1776,0.0000,0.0094,0,0,5517.6,runs/make_signoff_1_3.rst,35211
signoff-0da8922,sph_top,whole sign-off 900 MHz,0.0386,0.0000,0.0094,0,0,5517.6,runs/make_signoff_1_3.rst,35211
signoff-0da8922,sph_top_eco1,whole sign-off 800 MHz,0.1777,0.0000,0.0093,0,0,5517.6,runs/eco1.rst,35211
signoff-0da8922,sph_top_eco1,whole sign-off 900 MHz,0.0387,0.0000,0.0093,0,0,5517.6,runs/eco1.rst,35211
release-f031597,sph_part,release sign-off 800 MHz,0.1653,0.0000,0.0089,0,0,12347.3,runs/make_signoff_1_3.rst,68956
release-f031597,sph_part,release sign-off 900 MHz,0.0263,0.0000,0.0089,0,0,12347.3,runs/make_signoff_1_3.rst,68956
release-f031597,sph_top,release sign-off 800 MHz,0.1776,0.0000,0.0094,0,0,5517.6,runs/make_signoff_1_3.rst,35211
release-f031597,sph_top,release sign-off 900 MHz,0.0386,0.0000,0.0094,0,0,5517.6,runs/make_signoff_1_3.rst,35211
release-f031597,sph_top_eco1,release sign-off 800 MHz,0.1777,0.0000,0.0093,0,0,5517.6,runs/make_signoff_1_3.rst,35211
release-f031597,sph_top_eco1,release sign-off 900 MHz,0.0387,0.0000,0.0093,0,0,5517.6,runs/make_signoff_1_3.rst,35211
eco2-record,sph_part_eco2,whole sign-off 800 MHz,0.1653,0.0000,0.0089,0,0,12347.3,runs/eco2.rst,68956
eco2-record,sph_part_eco2,whole sign-off 900 MHz,0.0263,0.0000,0.0089,0,0,12347.3,runs/eco2.rst,68956
eco2-record,sph_top_eco2,whole sign-off 800 MHz,0.1777,0.0000,0.0093,0,0,5517.6,runs/eco2.rst,35211
eco2-record,sph_top_eco2,whole sign-off 900 MHz,0.0387,0.0000,0.0093,0,0,5517.6,runs/eco2.rst,35211
release-d0261ce,sph_part,release sign-off 800 MHz,0.1653,0.0000,0.0089,0,0,12347.3,runs/make_signoff_1_4.rst,68956
release-d0261ce,sph_part,release sign-off 900 MHz,0.0263,0.0000,0.0089,0,0,12347.3,runs/make_signoff_1_4.rst,68956
release-d0261ce,sph_top,release sign-off 800 MHz,0.1776,0.0000,0.0094,0,0,5517.6,runs/make_signoff_1_4.rst,35211
release-d0261ce,sph_top,release sign-off 900 MHz,0.0386,0.0000,0.0094,0,0,5517.6,runs/make_signoff_1_4.rst,35211
release-d0261ce,sph_part_eco2,release sign-off 800 MHz,0.1653,0.0000,0.0089,0,0,12347.3,runs/make_signoff_1_4.rst,68956
release-d0261ce,sph_part_eco2,release sign-off 900 MHz,0.0263,0.0000,0.0089,0,0,12347.3,runs/make_signoff_1_4.rst,68956
release-d0261ce,sph_top_eco2,release sign-off 800 MHz,0.1777,0.0000,0.0093,0,0,5517.6,runs/make_signoff_1_4.rst,35211
release-d0261ce,sph_top_eco2,release sign-off 900 MHz,0.0387,0.0000,0.0093,0,0,5517.6,runs/make_signoff_1_4.rst,35211
budgets-a3530c6,sph_part,port budget reports 800 and 900 MHz,0.0702,0.0000,0.0288,0,0,12347.3,doc/spec.rst,68956
eco3-50bbd6a,sph_part,ECO 3 metal-only route (router 900 MHz),0.0187,0.0000,0.0249,0,0,12347.3,runs/eco3.rst,68956
signoff-dc65e40,sph_part,sign-off 800 MHz,0.1653,0.0000,0.0089,0,0,12347.3,runs/make_signoff_1_5.rst,68956
signoff-dc65e40,sph_part,sign-off 900 MHz,0.0263,0.0000,0.0089,0,0,12347.3,runs/make_signoff_1_5.rst,68956
signoff-dc65e40,sph_top,sign-off 800 MHz,0.1777,0.0000,0.0094,0,0,5517.6,runs/make_signoff_1_5.rst,35211
signoff-dc65e40,sph_top,sign-off 900 MHz,0.0386,0.0000,0.0094,0,0,5517.6,runs/make_signoff_1_5.rst,35211
signoff-dc65e40,sph_part_eco3,sign-off 800 MHz,0.1628,0.0000,0.0089,0,0,12347.3,runs/make_signoff_1_5.rst,68956
signoff-dc65e40,sph_part_eco3,sign-off 900 MHz,0.0238,0.0000,0.0089,0,0,12347.3,runs/make_signoff_1_5.rst,68956
signoff-dc65e40,sph_top_eco3,sign-off 800 MHz (step run again),0.1777,0.0000,0.0093,0,0,5517.6,runs/make_signoff_1_5.rst,35211
signoff-dc65e40,sph_top_eco3,sign-off 900 MHz (step run again),0.0387,0.0000,0.0093,0,0,5517.6,runs/make_signoff_1_5.rst,35211
