run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tile-0a,aca_tile,place,-23.69,-191.88,,,,4334,14060
tile-0b,aca_tile,place,-1.42,-2.84,,,,4324,14060
tile-1,aca_tile,synth,,,,,,1851.6,14251
tile-1,aca_tile,place,-2.93,-7.98,,,,4300,13877
tile-2,aca_tile,place,8.99,0.00,11.17,,,4302,13877
tile-3,aca_tile,place,10.32,0.00,11.77,,,4326,13842
tile-4,aca_tile,place,0.82,0.00,10.84,,,4326,13871
frontend-1,aca_frontend,synth,,,,,,1444.4,9773
frontend-1,aca_frontend,place,-53.65,-417.52,,,,2571,
frontend-2,aca_frontend,place,5.12,0.00,11.02,,,2564,10745
frontend-3,aca_frontend,synth,,,,,,1437.3,9749
frontend-3,aca_frontend,place,4.06,0.00,10.94,,,2562,10777
top-1,aca_top,synth,,,,,,1850.1,12262
top-1,aca_top,floorplan,,,,,,,
top-2,aca_top,place,-137.73,-592.55,11.43,,,39673,
top-3,aca_top,synth,,,,,,1856.9,12455
top-3,aca_top,place,33.27,0.00,11.02,,,39675,12363
frontend-4,aca_frontend,place,0.76,0.00,10.99,,,2565,10757
top-4,aca_top,place,12.24,0.00,10.93,,,39673,12363
tile-5,aca_tile,place,2.35,0.00,10.58,,,4364,14396
tile-tree-1a,aca_tile,cts,-33.8,-285.7,-6.3,,,4443,
tile-tree-1b,aca_tile,cts,-7.3,-20.6,-5.7,,,4424,
tile-route-1,aca_tile,cts,-9.6,-24.1,-4.8,,,4468,
tile-route-1,aca_tile,grt,4.6,0.0,-12.1,0,,4467,
tile-route-1,aca_tile,route,,,,0,0,4467,
tile-route-1,aca_tile,final,-6.0,-19.5,-13.9,0,0,4427,15447
frontend-tree-1,aca_frontend,cts,-103.3,-1379.8,-46.0,,,,
top-tree-1a,aca_top,cts,-25.2,-156.2,-97.6,,,,
top-tree-1b,aca_top,cts,9.6,0.0,-23.7,,,40286,
tile-route-2,aca_tile,route,-1.70,-1.70,-16.38,0,0,4427,15439
frontend-route-1,aca_frontend,cts,0.7,0.0,12.0,,,,
frontend-route-1,aca_frontend,grt,-4.3,-14.6,7.7,0,,,
tile-route-3,aca_tile,cts,3.1,0.0,12.0,,,,
tile-route-3,aca_tile,final,1.6,0.0,7.4,0,0,4426,15464
frontend-route-2,aca_frontend,cts,-13.9,-21.6,12.0,,,,
frontend-route-2,aca_frontend,grt,-15.0,-27.0,10.8,0,,,
frontend-route-2,aca_frontend,route,-10.7,-24.3,7.2,0,0,,
frontend-route-2,aca_frontend,final,0.1,0.0,7.2,0,0,2953,15319
top-route-trial,aca_top,grt,,,,not converged,,,
top-route-1,aca_top,place,23.9,0.0,,,,40208,
top-route-1,aca_top,cts,9.1,0.0,11.8,,,,
top-route-1,aca_top,grt,-2.8,-2.8,12.0,0,,40608,
top-route-1,aca_top,route,,,,0,641 after 3 passes (stopped),,
top-route-2,aca_top,place,19.1,0.0,,,,,
top-route-2,aca_top,cts,11.3,0.0,11.8,,,,
top-route-2,aca_top,grt,7.2,0.0,2.8,0,,,
top-route-2,aca_top,route,,,,0,0,40728,
top-route-2,aca_top,eco,12.4,0.0,-7.8,0,0,,
top-route-2,aca_top,signoff,12.5,0.0,-7.8,0,17483 V6 spacing,2648,
top-route-3,aca_top,place,45.0,0.0,,,,,
top-route-3,aca_top,cts,13.0,0.0,11.6,,,,
top-route-3,aca_top,grt,6.0,0.0,12.0,0,,40657,
top-route-3,aca_top,route,,,,,stopped after pass 2 (1074),,
top-route-4,aca_top,place,36.3,0.0,14.7,,,,
top-route-4,aca_top,cts,9.9,0.0,11.8,,,,
top-route-4,aca_top,grt,5.6,0.0,12.0,0,,40669,
top-route-4,aca_top,route,,,,0,0,40669,
top-route-4,aca_top,signoff,9.5,0.0,9.0,0,0,2589,
b0-tile-1,aca_tile-b0,place,-24.22,-212.50,,,,4593,
b0-tile-1,aca_tile-b0,cts,2.0,0.0,8.9,,,,
b0-tile-1,aca_tile-b0,grt,2.1,0.0,9.0,0,,4738,
top-route-5,aca_top,final,5.9,0.0,1.1,0,0,,
b0-tile-1,aca_tile-b0,route,,,,0,0,,
b0-tile-1,aca_tile-b0,final,4.3,0.0,7.6,0,0,4738,
top-route-6,aca_top,place,54.4,0.0,19.1,,,,
top-route-6,aca_top,cts,12.9,0.0,11.7,,,,
top-route-6,aca_top,grt,8.2,0.0,12.0,0,,40802,
top-route-6,aca_top,route,-20.7,-56.7,8.4,0,0,,
top-route-6,aca_top,final,16.0,0.0,8.4,0,0,,
top-route-7,aca_top,place,54.4,0.0,19.1,,,,
top-route-7,aca_top,cts,12.6,0.0,11.7,,,,
top-route-7,aca_top,grt,7.2,0.0,12.0,0,,40815,
b0-frontend-1,aca_frontend-b0,place,1.2,0.0,11.2,,,,
b0-frontend-1,aca_frontend-b0,cts,-0.8,-1.5,11.9,,,,
b0-frontend-1,aca_frontend-b0,grt,-3.1,-5.8,8.5,0,,3283,
b0-frontend-1,aca_frontend-b0,route,-7.8,-63.5,5.1,0,0,,
b0-frontend-1,aca_frontend-b0,final,0.0,0.0,5.1,0,0,,
b0-top-1,aca_top-b0,place,16.6,0.0,9.0,,,,
b0-top-1,aca_top-b0,cts,10.1,0.0,11.8,,,,
b0-top-1,aca_top-b0,grt,4.7,0.0,12.0,0,,41128,
top-route-7,aca_top,route,10.5,0.0,8.9,0,0,,
top-route-7,aca_top,final,10.5,0.0,8.9,0,0,,
top-route-7,aca_top,signoff,10.5,0.0,8.9,0,0,2735,
b0-top-1,aca_top-b0,route,1.1,0.0,7.9,0,0,,
b0-top-1,aca_top-b0,final,1.1,0.0,7.9,0,0,,
top-route-8,aca_top,cts,12.6,0.0,11.7,,,40842,
top-route-8,aca_top,grt,7.2,0.0,12.0,0,,40852,
top-route-8,aca_top,route,-34.1,-330.6,9.2,0,0,,
top-route-8,aca_top,final,14.9,0.0,9.2,0,0,,
top-route-8,aca_top,signoff,15.1,0.0,9.2,0,0,2772,
b0-top-2,aca_top-b0,cts,7.0,0.0,11.8,,,,
b0-top-2,aca_top-b0,grt,5.1,0.0,12.0,0,,41209,
b0-top-2,aca_top-b0,route,10.1,0.0,7.7,0,0,,
b0-top-2,aca_top-b0,final,10.1,0.0,7.7,0,0,,
b0-top-2,aca_top-b0,signoff,10.5,0.0,7.7,0,0,3128,
clean-1,aca_tile,signoff,1.6,0.0,7.7,0,0,,
clean-1,aca_frontend,signoff,0.3,0.0,7.2,0,0,,
clean-1,aca_top,signoff,15.1,0.0,9.2,0,0,,
clean-1,aca_frontend-b0,cts,-1.0,-1.9,12.0,,,3268,
clean-1,aca_frontend-b0,grt,-2.8,-4.7,10.1,0,,3279,
clean-1,aca_frontend-b0,route,-0.0,-0.0,9.0,0,0,,
clean-1,aca_frontend-b0,final,0.2,0.0,9.0,0,0,,
clean-1,aca_top-b0,cts,3.6,0.0,11.6,,,41229,
clean-1,aca_top-b0,grt,5.4,0.0,11.6,0,,41256,
clean-1,aca_top-b0,route,-28.3,-92.0,8.2,0,0,,
clean-1,aca_top-b0,final,7.5,0.0,7.2,0,0,,
clean-1,aca_tile-b0,signoff,4.2,0.0,7.4,0,0,,
clean-1,aca_frontend-b0,signoff,0.3,0.0,9.0,0,0,,
b0-top-3,aca_top-b0,cts,10.2,0.0,12.0,,,41269,
b0-top-3,aca_top-b0,grt,0.6,0.0,12.0,0,,41292,
b0-top-3,aca_top-b0,route,-26.7,-82.8,6.8,0,0,,
b0-top-3,aca_top-b0,final,1.7,0.0,4.6,0,0,41292,
b0-top-4,aca_top-b0,cts,10.5,0.0,12.0,,,41265,
b0-top-4,aca_top-b0,grt-stopped,-157.2,,,,,,
b0-top-5,aca_top-b0,cts,10.5,0.0,12.0,,,41264,
b0-top-5,aca_top-b0,grt,6.0,0.0,12.0,0,,41292,
b0-top-5,aca_top-b0,route,-13.6,-33.6,7.7,0,0,,
b0-top-5,aca_top-b0,final,2.5,0.0,5.7,0,0,41292,
b0-tile-2,aca_tile-b0,cts,1.9,0.0,12.0,,,4665,
b0-tile-2,aca_tile-b0,grt,0.3,0.0,9.2,0,,4668,
b0-tile-2,aca_tile-b0,final,0.7,0.0,9.3,0,0,,
b0-tile-2,aca_tile-b0,signoff,0.9,0.0,9.3,0,0,,
b0-frontend-2,aca_frontend-b0,cts,-1.0,-1.8,12.0,,,3201,
b0-frontend-2,aca_frontend-b0,grt,-3.6,-7.0,10.3,0,,3206,
b0-frontend-2,aca_frontend-b0,final,1.0,0.0,5.2,0,0,,
b0-frontend-2,aca_frontend-b0,signoff,0.8,0.0,5.2,0,0,,
b0-top-6,aca_top-b0,cts,3.7,0.0,12.0,,,40957,
b0-top-6,aca_top-b0,grt,6.1,0.0,12.0,0,,40960,
b0-top-6,aca_top-b0,final,18.7,0.0,9.4,0,0,,
clean-2,aca_tile,final,1.6,0.0,7.9,0,0,,
clean-2,aca_frontend,final,0.1,0.0,7.2,0,0,,
clean-2,aca_top,final,14.9,0.0,9.2,0,0,,
clean-2,aca_tile-b0,final,1.1,0.0,10.7,0,0,,
clean-2,aca_frontend-b0,final,0.2,0.0,10.1,0,0,,
clean-2-eco68,aca_frontend-b0,final,2.0,0.0,10.1,0,,,
clean-3,aca_tile,signoff,1.6,0.0,7.7,0,0,2178.4,
clean-3,aca_frontend,signoff,1.4,0.0,1.6,0,0,2203.0,
clean-3,aca_tile-b0,signoff,2.8,0.0,10.7,0,0,2385.5,
clean-3,aca_frontend-b0,final,2.9,0.0,-4.7,0,0,,
clean-4,aca_tile,signoff,1.6,0.0,7.7,0,0,2178.4,
clean-4,aca_frontend,signoff,1.4,0.0,1.6,0,0,2203.0,
clean-4,aca_top,signoff,8.2,0.0,6.0,0,0,2796.7,
clean-4,aca_tile-b0,signoff,2.8,0.0,10.7,0,0,2385.5,
clean-4,aca_frontend-b0,signoff,2.7,0.0,2.6,0,0,2436.7,
clean-4,aca_top-b0,signoff,3.2,0.0,9.0,0,0,2889.7,
clean-5,aca_tile,signoff,1.6,0.0,7.7,0,0,2178.4,
clean-5,aca_frontend,signoff,1.4,0.0,1.6,0,0,2203.0,
clean-5,aca_top,signoff,8.2,0.0,6.0,0,0,2796.7,
clean-5,aca_tile-b0,signoff,2.8,0.0,10.7,0,0,2385.5,
clean-5,aca_frontend-b0,signoff,2.7,0.0,2.6,0,0,2436.7,
clean-5,aca_top-b0,signoff,2.9,0.0,9.7,0,0,2890.2,
