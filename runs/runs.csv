run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place-01,place,0.0146,0.0,-0.0064,-,-,13300
place-02,place,0.0036,0.0,-0.0066,-,-,13254
place-03,place,-0.0275,-0.1707,-0.0067,-,-,13294
place-04,place,-0.0043,-0.0043,-0.0066,-,-,13348
place-05,place,0.0163,0.0,-0.0067,-,-,13297
place-06,place,0.0192,0.0,-0.0067,-,-,13325
cts-01,cts,0.0147,0.0,0.0051,-,-,13737
route-01,route,0.0285,0.0,0.0062,15,1465,-
route-02,final,0.0327,0.0,0.0102,2,0,13693
signoff-01,signoff,-0.4992,-1.675,0.0102,2,0,13693
route-03,route,0.0289,0.0,0.0102,0,0,-
signoff-02,signoff,0.0362,0.0,0.0085,0,0,13734
signoff-03,signoff,0.0362,0.0,0.0085,0,0,13734
signoff-04,signoff,0.0362,0.0,0.0085,0,0,13734
spares-01,final,0.0462,0.0,0.0094,0,0,13812
signoff-05,signoff,0.0462,0.0,0.0094,0,0,13812
signoff-06,signoff,0.0462,0.0,0.0094,0,0,13812
eco1-01,eco,0.0462,0.0,0.0094,0,0,13812
start-1250,final,-0.0630,-7.974,0.0094,-,-,13812
grade-01,cts,0.0016,0.0,0.0100,2,-,13844
grade-02,final,0.0233,0.0,0.0062,1,0,13836
grade-03,final,0.0169,0.0,0.0042,1,0,-
grade-04,final,0.0255,0.0,0.0046,0,0,13838
timing-1250,final,0.0349,0.0,0.0033,0,0,13838
signoff-08,signoff,0.0349,0.0,0.0033,0,0,13838
signoff-09,signoff,0.0349,0.0,0.0033,0,0,13838
lp-1,final,0.0290,0.0,0.0061,1,0,-
lp-2,final,0.0364,0.0,0.0100,0,0,13684
lp-3,final,0.0276,0.0,0.0099,1,0,13672
lp-4,final,0.0169,0.0,0.0099,0,0,13578
signoff-10,signoff,0.0211,0.0,0.0087,1,0,13552
signoff-11,signoff,0.0211,0.0,0.0087,1,0,13552
portrait-01,signoff,0.0217,0.0,0.0127,0,0,13598
portrait-02,final,0.0153,0.0,0.0128,0,0,13604
portrait-03,signoff,0.0207,0.0,0.0127,0,0,13614
signoff-12,signoff,0.0207,0.0,0.0127,0,0,13614
signoff-13,signoff,0.0207,0.0,0.0127,0,0,13614
map-crossing-01,signoff,0.0379,0.0,0.0094,0,0,13685
signoff-14,signoff,0.0198,0.0,0.0123,0,0,13586
signoff-15,signoff,0.0217,0.0,0.0129,0,0,13546
