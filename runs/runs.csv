run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
2026-12-22-lane-first-place,detail_place,0.084,0.000,0.087,0.62,,106072
2026-12-22-lane-first-place (depth 2),detail_place,0.090,0.000,0.087,,,79937
2026-12-22-lane-views,abstract,,,,,,
2026-12-22-top-supply-grid,pdn,,,,,,
2026-12-22-top-clamp-strip,global_place,,,,,,
2026-12-22-top-read-registers,detail_place,-1.509,-44.563,-0.243,446.7,,2486541
2026-12-22-top-routability,global_place,,,,51,,
2026-12-22-top-units-place,detail_place,-6.749,-11422.771,-0.343,,,3175516
2026-12-22-top-fanout-buffers,detail_place,-6.693,-10463.069,,,,3197679
2026-12-22-bench-integration,bench,,,,,,
2026-12-22-cell-count,synthesis,,,,,,
2026-12-22-mutants,mutants,,,,,,
2026-12-22-top-integrated-place,detail_place,-5.593,-10577.887,-0.224,341,,3184726
2026-12-22-top-integrated-place (second run),detail_place,-8.599,-3434.589,-0.232,,,3266553
2026-12-22-ci-flow,global_place,,,,,,
2026-12-22-top-pipelined-place,detail_place,-10.921,-2169.286,-0.225,,,3265189
2026-12-22-lane-route (clock tree),cts,0.000,0.000,0.046,,,88657
2026-12-22-lane-route (global route),global_route,-0.046,-0.046,0.046,0,,89276
2026-12-22-lane-route,final,0.166,0.000,0.047,0,0,89276
2026-12-22-top-timing-rework-place (f2321b0),detail_place,-2.929,-642.006,-0.220,,,
2026-12-22-top-timing-rework-place (2f4ada3),detail_place,-3.259,-657.789,-0.247,,,
2026-12-22-top-clock-tree,cts,-4.249,-950.776,-0.004,,,3671905
2026-12-22-top-clock-tree (global route),global_route,,,,48931,,
2026-12-22-top-sequencer-third-pass,detail_place,-3.249,-798.3,-0.220,,,
2026-12-22-top-timing-driven-place (2700 x 1800),detail_place,-1.617,-124.566,-0.234,,,
2026-12-22-top-timing-driven-place (2745 x 1830),detail_place,-1.989,-168.092,-0.242,,,
2026-12-23-sequencer-decision-rework (a6ae1ec),detail_place,0.083,0.000,-0.235,,,
2026-12-23-top-macro-clocks (route2 tree),cts,-1.516,-265.255,0.028,,,3442719
2026-12-23-top-macro-clocks (route2 global route),global_route,-1.713,-438.555,-0.194,0,,3473451
2026-12-23-top-macro-clocks (route3 tree),cts,-2.125,-288.033,-0.012,,,3429479
2026-12-23-top-first-route (route2),final,-2.081,-364.000,-0.243,0,0,3473451
2026-12-23-top-macro-clocks (route3 global route),global_route,-1.645,-282.086,-0.339,0,,3466565
2026-12-23-top-first-route (route3),final,-1.668,-168.800,-0.226,0,0,3466565
2026-12-23-top-first-route (route3 placement),detail_place,0.036,0.000,-0.277,,,
2026-12-23-top-gate-clocks (route3 placement tree trial),cts,-2.000,,-0.744,,,
2026-12-23-top-eco-outline (route3 with ECO),final,-1.073,-67.630,0.020,0,0,3477346
2026-12-23-top-eco-outline (route4 placement),detail_place,-0.139,-1.158,-0.277,,,
2026-12-23-top-eco-outline (route4 tree),cts,-0.574,-16.147,-0.078,,,3413864
2026-12-23-top-eco-outline (route4 global route),global_route,-2.964,-120.476,-0.609,0,,3419832
2026-12-23-top-eco-outline (route4),final,-1.771,-55.850,,0,,3433429
2026-12-23-top-eco-rounds (route5 round 1),eco,-1.209,-34.655,0.007,0,,
2026-12-23-top-eco-rounds (route5 round 2),eco,-0.618,-30.634,0.010,0,,
2026-12-23-top-eco-rounds (route5),final,-0.601,-37.336,0.010,0,0,3437626
2026-12-23-top-eco-clock-edits (route6 round 1),eco,-1.252,-13.060,-0.035,0,,
2026-12-23-top-eco-clock-edits (route6 round 2),eco,-0.114,-2.078,0.014,0,,
2026-12-23-top-eco-clock-edits (route6),final,-0.101,-0.729,0.013,0,0,3439600
2026-12-23-top-eco-clock-edits (route7 round 1),eco,-0.836,-10.893,-0.040,0,,
2026-12-23-top-eco-clock-edits (route7 round 2),eco,-0.132,-1.033,0.011,0,,
2026-12-23-top-eco-clock-edits (route7),final,-0.063,-0.096,0.011,0,0,3440512
2026-12-24-top-clock-trunk (guide trial 1 global route),global_route,,,,46,,
2026-12-24-top-clock-trunk (guide trial 2 global route),global_route,,,,673,,
2026-12-24-top-clock-trunk (guide trial 3 global route),global_route,,,,156,,
2026-12-24-top-clock-trunk (guide trial 4 global route),global_route,,,,546,,
2026-12-24-top-clock-trunk (route8 tree),cts,-0.309,-13.298,,,,3396027
2026-12-24-top-clock-trunk (route8 global route),global_route,-1.027,-103.161,-0.026,0,,3409034
2026-12-24-top-clock-trunk (route8 detailed route),detail_route,-0.729,-40.092,-0.146,0,0,
2026-12-24-top-clock-trunk (route8 round 1),eco,-0.556,-27.665,-0.014,0,,
2026-12-24-top-clock-trunk (route8 round 2),eco,-0.771,-36.414,0.044,0,,3417333
2026-12-24-top-clock-trunk (route8),final,-0.771,-36.414,0.044,0,0,3417333
2026-12-24-top-drain-flags (route9 tree),cts,0.000,0.000,,,,3396130
2026-12-24-top-drain-flags (route9 global route),global_route,-0.201,-1.291,,0,,3409667
2026-12-24-top-drain-flags (route9 detailed route),detail_route,-1.167,-19.219,-0.037,0,0,
2026-12-24-top-drain-flags (route9 round 1),eco,-0.287,-0.926,-0.007,0,,3415769
2026-12-24-top-drain-flags (route9 round 2),eco,0.050,0.000,-0.008,0,,3416862
2026-12-24-top-drain-flags (route9),final,0.050,0.000,-0.0076,0,0,3416862
2026-12-24-top-hold-close-cuts (route10 round 1),eco,-0.247,-0.687,0.067,0,,3425899
2026-12-24-top-hold-close-cuts (route10 round 2),eco,0.091,0.000,0.068,0,,3427216
2026-12-24-top-hold-close-cuts (route10),final,0.091,0.000,0.036,0,0,3427216
2026-12-24-release-1-1 (route11 round 1),eco,-0.247,-0.687,0.067,0,,3425899
2026-12-24-release-1-1 (route11 round 2),eco,0.091,0.000,0.068,0,,3427216
2026-12-24-release-1-1 (route11),final,0.091,0.000,0.036,0,0,3427216
2026-12-25-clock-gating (route11r tree),cts,0.050,,,,,3395040
2026-12-25-clock-gating (route11r global route),global_route,-0.026,,,0,,3407287
2026-12-25-clock-gating (route11r round 1),eco,0.089,0.000,0.043,0,,
2026-12-25-clock-gating (trial1 tree),cts,-0.809,,,,,3424235
2026-12-25-clock-gating (trial1 detailed route),detail_route,-1.086,-71.603,-0.128,0,0,
2026-12-25-clock-gating (trial1 round 2),eco,-1.100,-63.649,0.098,0,,
2026-12-25-clock-gating (trial2 tree),cts,-0.160,,,,,3421098
2026-12-25-clock-gating (trial2 detailed route),detail_route,-1.011,-28.989,-0.159,0,0,
2026-12-25-clock-gating (route12 tree),cts,-0.145,,,,,3421301
2026-12-25-clock-gating (route12 global route),global_route,-0.010,,,0,,3437538
2026-12-25-clock-gating (route12 detailed route),detail_route,-1.409,-65.313,-0.075,0,0,
2026-12-25-clock-gating (route12 round 1),eco,-0.856,-26.201,-0.017,0,,3456156
2026-12-25-clock-gating (route12 round 2),eco,-1.860,-89.618,0.094,0,,
2026-12-25-clock-gating (route13 tree),cts,-0.284,,,,,3398017
2026-12-25-clock-gating (route13 global route),global_route,-0.394,,,0,,3412463
2026-12-25-clock-gating (route13 detailed route),detail_route,-1.319,-7.514,-0.039,0,0,
2026-12-25-clock-gating (route13 round 1),eco,-0.277,-2.095,-0.024,0,,
2026-12-25-clock-gating (route13 round 2),eco,-0.142,-1.346,0.022,0,,3431974
2026-12-25-clock-gating (route12),final,-0.856,,-0.017,0,,3456156
2026-12-25-clock-gating (route13),final,-0.142,-1.346,0.022,0,0,3431974
2026-12-25-release-1-2 (route14 detailed route),detail_route,-0.601,-23.907,-0.065,0,0,
2026-12-25-release-1-2 (route14 round 1),eco,-0.339,-1.179,-0.000,0,,
2026-12-25-release-1-2 (route14 round 2),eco,-0.131,-1.162,0.072,0,,
2026-12-25-release-1-2 (route15 detailed route),detail_route,-0.601,-23.907,-0.065,0,0,
2026-12-25-release-1-2 (route15 round 1),eco,-0.341,-0.842,-0.001,0,,3432181
2026-12-25-release-1-2 (route15 round 2),eco,0.015,0.000,0.076,0,,3435401
2026-12-25-release-1-2 (route15 round 3),eco,0.030,0.000,0.099,0,,3437384
2026-12-25-release-1-2 (route15),final,0.030,0.000,0.099,0,0,3437384
2026-12-25-release-1-3 (eco_dev3 on route15's base),final,0.032,0.000,0.099,0,0,3438299
2026-12-25-release-1-3 (route16 base top),final,0.030,0.000,0.099,0,0,3437384
2026-12-25-release-1-3 (route16 ECO),final,0.032,0.000,0.099,0,0,3438299
2026-12-25-release-1-3 (route17 base top),final,0.030,0.000,0.099,0,0,3437384
2026-12-25-release-1-3 (route17 ECO),final,0.032,0.000,0.099,0,0,3438299
2026-12-26-release-1-4 (x1 trial),final,-0.274,,0.057,0,0,
2026-12-26-release-1-4 (route20 lane),final,0.149,0.000,0.046,0,0,90243
2026-12-26-release-1-4 (route20 top),final,0.117,0.000,0.073,0,0,3457617
2026-12-26-reset-fixes (trial A top),eco,-0.075,-0.265,0.075,0,,
2026-12-26-reset-fixes (route21 lane),final,0.125,0.000,0.031,0,0,90724
2026-12-26-reset-fixes (route21 top),eco,-0.058,,0.076,0,,
2026-12-26-reset-fixes (route22 lane),final,0.125,0.000,0.031,0,0,90724
2026-12-26-reset-fixes (route22 top),final,0.206,0.000,0.096,0,0,3424912
2026-12-27-macro-antennas (route22 rebuild top),final,0.206,0.000,0.096,0,0,3424912
2026-12-27-macro-antennas (route23 lane),final,0.125,0.000,0.031,0,0,90724
2026-12-27-macro-antennas (route23 top),final,0.248,0.000,0.106,0,0,3432182
