run,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (mm2)
r00,a959680,synthesis,-0.48,,,,,3.401
r01a,a959680,3_place,0.172,0.000,,0.0987,,7.798
r01b,a959680,3_place,-1.158,-1.158,,0.0989,,6.998
r02,6dd5f6f,3_place,0.541,0.000,0.413,0.0991,,6.490
r03a,6dd5f6f,4_cts,-1.957,,,0.0991,,6.490
r03b,cc8516c,6_final,0.718,0.000,0.102,0.0986,0,6.490
r03c,279947d,6_final,1.182,0.000,0.146,0.0985,0,6.490
r04,7092e19,signoff,1.114,0.000,0.142,,0,6.490
r05,7092e19,signoff,1.114,0.000,0.142,,0,6.490
r06,95129a9,6_final,0.462,0.000,0.141,0.0992,0,6.490
r07,125b6dd,signoff,0.991,0.000,0.105,0.0992,0,6.490
r08,6984a70,signoff,0.991,0.000,0.105,0.0992,0,6.490
r09,2741b6b,signoff,0.991,0.000,0.105,0.0992,0,6.490
