run,commit,stage reached,WNS (ns),TNS (ns),hold (ns),global placement density overflow,global route overflow (tracks over adjusted capacity),global route edges short of tracks,DRC count,area (mm2)
r00,a959680,synthesis,-0.48,,,,not run,not run,,3.401
r01a,a959680,3_place,0.172,0.000,,0.0987,not run,not run,,7.798
r01b,a959680,3_place,-1.158,-1.158,,0.0989,not run,not run,,6.998
r02,6dd5f6f,3_place,0.541,0.000,0.413,0.0991,not run,not run,,6.490
r03a,6dd5f6f,4_cts,-1.957,,,0.0991,not run,not run,,6.490
r03b,cc8516c,6_final,0.718,0.000,0.102,0.0986,not recorded,not recorded,0,6.490
r03c,279947d,6_final,1.182,0.000,0.146,0.0985,3731,0,0,6.490
r04,7092e19,signoff,1.114,0.000,0.142,,not recorded,not recorded,0,6.490
r05,7092e19,signoff,1.114,0.000,0.142,,not recorded,not recorded,0,6.490
r06,95129a9,6_final,0.462,0.000,0.141,0.0992,not recorded,not recorded,0,6.490
r07,125b6dd,signoff,0.991,0.000,0.105,0.0992,3030,0,0,6.490
r08,6984a70,signoff,0.991,0.000,0.105,0.0992,3030,0,0,6.490
r09,2741b6b,signoff,0.991,0.000,0.105,0.0992,3030,0,0,6.490
r10,6e62591,6_final,0.528,0.000,0.136,0.0999,8094,0,0,6.490
r11,661ad3c,6_final,0.579,0.000,0.140,0.0999,8483,0,0,6.490
r12,a7d9bcd,6_final,0.376,0.000,0.138,0.0997,2835,0,0,6.490
r13,a7d9bcd,signoff,1.041,0.000,0.114,0.0997,2835,0,0,6.490
r14,fd0a244,release,1.041,0.000,0.114,0.0997,2835,0,0,6.490
r15,de8781f,signoff,0.787,0.000,0.116,0.0993,1920,0,0,6.490
r16,0b4e749,release,0.787,0.000,0.116,0.0993,1920,0,0,6.490
r17,fbfdfff,figures of 6_final,0.209 (flow),,0.110 (flow),0.0993,1920,0,0,6.490
r19,1dd6079,ECO on 1.1 (partial sign-off),0.787,0.000,0.116,,,,0,6.490
r20,758a608,figures of the ECO's 6_final,0.208 (flow),,0.110 (flow),,,,0,6.490
r21,1dd6079,ECO whole sign-off (stopped in faults),0.787,0.000,0.116,,,,0,6.490
r22,258d042,ECO whole sign-off with --record (SIGNOFF PASS),0.787,0.000,0.116,,,,0,6.490
r23,f10ce2c,release 1.2 (SIGNOFF PASS with --release),0.787,0.000,0.116,,,,0,6.490
r24,e7370cc,power breakdown of r22 (no layout),,,,,,,,6.490
r25,e7370cc,bench spans at seed 4 (RTL simulation),,,,,,,,
r26,e7370cc,flat timing of release 1.2's hand-off views,0.968,,0.099 (ff),,,,,6.490
r27,e7370cc,release 1.2 rebuilt from its frozen sources (sha256 equal),0.208 (flow),,0.110 (flow),,,,0,6.490
r28 g1,draft before fd1b6e5,1.3 trial of the RTL before the review (sign-off slack and power),0.268 (flow),,0.122 (flow),,,,0,6.490
r28 g6,d989699,1.3 trial (sign-off slack 72 of 72),-0.080 (flow; 0.700 sign-off),-0.477 (flow),0.122 (flow; 0.144 sign-off),,,,0,6.490
r28,9360275,1.3 whole sign-off with --record (SIGNOFF PASS),0.700,0.000,0.144,,,,0,6.490
r28 g9,36d6e43,1.3 trial with 1.2's pins (sign-off slack 72 of 72),-0.276 (flow),,0.144 (flow),,,,0,6.490
r29,d635054,1.3 whole sign-off with --record (SIGNOFF PASS),0.667,0.000,0.130,,,,0,6.490
r30,c408e10,1.3 with the fault mends: whole sign-off with --record (SIGNOFF PASS),0.069,0.000,0.120,,,,0,6.490
