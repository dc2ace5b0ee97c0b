run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
power-grid-channels,2026-12-20,752126d,power,,,,,,,
regions-legalisation,2026-12-20,752126d,place,0.682,0.000,,,,550874,28989
scan-swap-order,2026-12-20,e050c3a,power,,,,,,,
layout-gate,2026-12-20,23a7702,stitch,,,,,,,
first-synthesis,2026-12-20,f925974,synth,,,,,,1257039,75081
shift-resets,2026-12-20,dbd5cc9,stitch,,,,,,,
first-placement,2026-12-20,4b6f0b2,place,1.116,0.000,,,,1539576,87211
early-signoff-views,2026-12-20,4b6f0b2,place,,,,,,,
layout-equivalence,2026-12-20,35e2975,stitch,,,,,,,
num-beams-6,2026-12-20,8017970,synth,,,,,,2363270,91880
num-beams-5,2026-12-20,8017970,synth,,,,,,2282732,87141
power-grid-rail-vias,2026-12-20,1052df6,groute,,,,41180,,,
placement-without-regions,2026-12-20,165734d,droute,1.711,0.000,,1,0,,69612
clock-tree-trunk,2026-12-20,c2b11f6,clock,1.788,0.000,0.100,,,,
full-signoff-1,2026-12-20,f30b6b2,signoff,1.828,0.000,0.018,72,0,1482231,74973
full-signoff-2,2026-12-20,bc98147,signoff,1.204,0.000,0.059,,0,1483830,
full-signoff-3,2026-12-20,f1b998d,signoff,0.855,0.000,0.040,,0,1501893,77080
routed-repair,2026-12-20,c2a6e02,droute,0.851,0.000,0.040,42,0,1501935,
full-signoff-4,2026-12-20,8a81a44,signoff,0.851,0.000,0.040,42,0,1501935,77086
merge-channel,2026-12-20,8c77904,droute,1.733,0.000,0.080,0,0,1495416,
hand-off-views,2026-12-20,806ee33,views,,,,,,,
full-signoff-5,2026-12-21,3393662,signoff,1.680,0.000,0.074,0,0,1489965,76259
full-signoff-6,2026-12-21,bc25a1c,signoff,1.680,0.000,0.074,0,0,1489965,76259
release-candidate-1,2026-12-21,bc25a1c,signoff,1.680,0.000,0.074,0,0,1489965,76259
extra-drc,2026-12-21,eeca87f,drc,,,,,0,,
full-signoff-7,2026-12-21,7f85ea2,signoff,1.680,0.000,0.074,0,0,1489965,76259
release-1.0,2026-12-21,7f85ea2,signoff,1.680,0.000,0.074,0,0,1489965,76259
views-inputs-alone,2026-12-21,3d0853b,views,,,,,,,
release-with-row,2026-12-21,5d12b3e,signoff,1.680,0.000,0.074,0,0,1489965,76259
full-signoff-8,2026-12-21,3d0853b,signoff,1.680,0.000,0.074,0,0,1489965,76259
eco-trial,2026-12-21,1b26784,signoff,1.573,0.000,0.074,0,0,1489965,76259
full-signoff-9,2026-12-21,98f4a6f,signoff,1.573,0.000,0.074,0,0,1489965,76259
full-signoff-10,2026-12-21,7510b50,signoff,1.573,0.000,0.074,0,0,1489965,76259
release-1.1,2026-12-21,7510b50,signoff,1.573,0.000,0.074,0,0,1489965,76259
full-signoff-11,2026-12-21,0eecc2c,signoff,1.573,0.000,0.074,0,0,1489965,76259
extra-drc-1.1,2026-12-21,0eecc2c,drc,,,,,,,
g125-first-timing,2026-12-21,c95a5d6,place,-0.293,-23.123,,,,,
g125-clock-schedule,2026-12-21,c95a5d6,route,0.124,0.000,0.095,0,0,1498417,
extra-drc-1.1-patience,2026-12-21,21e7ba3,drc,,,,,,,
g125-record,2026-12-21,cc49192,signoff,,,,,,,
full-signoff-12,2026-12-21,215649e,signoff,0.095,0.000,0.081,0,0,1498417,77798
extra-drc-1.1-alone,2026-12-22,b64d4e9,drc,,,,,0,,
release-1.2,2026-12-22,b64d4e9,signoff,0.095,0.000,0.081,0,0,1498417,77798
power-1.1-breakdown,2026-12-22,215649e,power,,,,,,,
lp-power2,2026-12-22,8a5f01c,power,1.148,0.000,0.093,0,0,,
lp-signoff-1,2026-12-22,11daf10,signoff,1.880,0.000,0.076,18,0,1536129,79521
rebuild-1.1,2026-12-22,db3b8d2,gds,,,,,,,
release-1.3,2026-12-22,db3b8d2,signoff,1.880,0.000,0.076,18,0,1536129,79521
extra-drc-g125,2026-12-22,8a5f01c,drc,,,,,0,,
full-signoff-13,2026-12-22,d469e73,signoff,1.880,0.000,0.076,18,0,1536129,79521
extra-drc-lp,2026-12-22,d469e73,drc,,,,,0,,
g125-lp-first-timing,2026-12-22,f7e7a7c,groute,0.144,0.000,0.100,19,,,
g125-lp-channel-30,2026-12-22,f7e7a7c,groute,0.115,0.000,0.100,1,,,
g125-lp-channel-40,2026-12-22,aac3f49,droute,0.079,0.000,0.100,0,0,,
g125-lp-signoff-1,2026-12-22,aac3f49,signoff,0.118,0.000,0.078,0,0,1523637,79496
rebuild-14,2026-12-22,5b7abeb,final,,,,,,,
full-signoff-14,2026-12-22,5b7abeb,signoff,0.118,0.000,0.078,0,0,1523637,79496
signoff-1.2-14,2026-12-22,5b7abeb,signoff,0.095,0.000,0.081,0,0,1498417,77798
extra-drc-g125-lp,2026-12-22,aac3f49,drc,,,,,0,,
lp-eco-findings,2026-12-23,d953744,bench,,,,,,,
lp-eco-1,2026-12-23,9a89d32,final,1.895,0.000,0.095,0,0,1536129,79521
lp-eco-signoff-1,2026-12-23,b11f756,signoff,1.880,0.000,0.076,0,0,1536129,79521
lp-eco-equiv-probe,2026-12-23,b11f756,signoff,,,,,,,
lp-eco-equiv-2,2026-12-23,3db9ee1,signoff,,,,,,,
extra-drc-lp-eco,2026-12-23,9a89d32,drc,,,,,0,,
rebuild-15,2026-12-23,9064ed3,final,,,,,,,
full-signoff-15,2026-12-23,9064ed3,signoff,1.880,0.000,0.076,0,0,1536129,79521
signoff-1.3-15,2026-12-23,ca9c243,signoff,1.880,0.000,0.076,18,0,1536129,79521
ci-26,2026-12-23,ca9c243,ci,,,,,,,
lp16-layout-1,2026-12-23,ae34b17,final,1.664,0.000,0.101,1,0,1522637,
lp16-signoff-1,2026-12-23,405254f,signoff,1.275,0.000,0.073,4,0,1538950,80037
full-signoff-16,2026-12-23,3037d83,signoff,1.275,0.000,0.073,4,0,1538950,80037
ci-30,2026-12-23,3037d83,ci,,,,,,,
ci-31,2026-12-23,35690cb,ci,,,,,,,
lp17-layout-32bit,2026-12-24,01c1d16,final,1.422,0.000,0.094,4,0,1611944,
lp17-signoff-1,2026-12-24,35a5837,signoff,1.236,0.000,0.065,1,0,1562601,80781
lp17-findings,2026-12-24,35a5837,bench,,,,,,,
ci-32,2026-12-24,d7bb4bb,ci,,,,,,,
full-signoff-17,2026-12-24,d7bb4bb,signoff,1.236,0.000,0.065,1,0,1562601,80781
ft-33,2026-12-24,a5fbce4,bench,,,,,,,
ci-34,2026-12-24,907e6e2,ci,,,,,,,
ci-35,2026-12-24,ba3e0f3,ci,,,,,,,
extra-drc-lp17-2,2026-12-24,35a5837,drc,,,,,0,,
ci-36,2026-12-24,ba0f925,ci,,,,,,,
