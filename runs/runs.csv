run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells
place-1,2026-12-25,uncommitted,3_place,-0.141,-0.288,-0.226,n/a,n/a,1065775,68657
place-2,2026-12-25,uncommitted,3_place,-0.633,-2.097,-0.306,n/a,n/a,925839,58632
place-3,2026-12-25,590e2bf,3_place,-0.205,-0.265,-0.654,n/a,n/a,960268,60897
cts-1,2026-12-25,uncommitted,4_cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a
grid-1,2026-12-25,uncommitted,2_4_floorplan_pdn,n/a,n/a,n/a,n/a,n/a,n/a,n/a
cts-2,2026-12-25,uncommitted,4_cts,0.004,0.000,0.050,n/a,n/a,1055250,63626
grt-1,2026-12-25,uncommitted,5_1_grt,-0.067,-0.101,-0.002,0,n/a,1065630,64271
route-1,2026-12-25,uncommitted,5_2_route,n/a,n/a,n/a,0,0,n/a,n/a
route-2,2026-12-25,uncommitted,6_final,-1.354,-120.9,-0.071,0,0,1065810,64303
grt-2,2026-12-25,4a2ccf8,5_1_grt,-2.14,-35.11,n/a,0,n/a,n/a,n/a
grt-3,2026-12-25,d218790,5_1_grt,0.000,0.000,n/a,0,n/a,n/a,n/a
route-3,2026-12-25,d218790,6_final,0.274,0.000,0.033,0,0,1056788,63687
eco-1,2026-12-25,52bf215,6_final,0.275,0.000,0.033,0,0,1057050,63705
rebuild-1,2026-12-26,08d04cb,6_final,0.320,0.000,0.035,0,0,1056230,62986
release-1,2026-12-26,c7f3a21,6_final,0.243,0.000,0.022,0,0,1057625,63006
rebuild-2,2026-12-26,d83e763,6_final,0.243,0.000,0.022,0,0,1057625,63006
eco1-1 (before the round),2026-12-26,67fb718,6_final,-0.359,-0.359,n/a,0,0,n/a,n/a
eco1-1,2026-12-26,736c3fe,6_final,0.197,0.000,0.019,0,0,n/a,n/a
clean-1,2026-12-26,2989c43,6_final,0.243,0.000,0.022,0,0,1057625,63006
clean-2,2026-12-27,dc45fb3,6_final,0.243,0.000,0.022,0,0,1057625,63006
clean-2 (ECO 1),2026-12-27,dc45fb3,6_final,0.197,0.000,0.019,0,0,1065437,63577
clean-3,2026-12-27,e17a215,6_final,0.243,0.000,0.022,0,0,1057625,63006
clean-3 (ECO 1),2026-12-27,e17a215,6_final,0.197,0.000,0.019,0,0,1065437,63577
eco2-1,2026-12-27,uncommitted,5_1_grt,0.001,n/a,n/a,0,n/a,n/a,n/a
eco2-2,2026-12-27,71d988c,5_route,-0.000,-0.000,n/a,0,0,n/a,n/a
clean-4,2026-12-27,71d988c,6_final,0.243,0.000,0.022,0,0,n/a,n/a
eco2-3,2026-12-28,d522958,6_final,0.168,0.000,0.020,0,0,1067120,63426
eco2-4,2026-12-28,4dd0cdc,6_final,0.146,0.000,0.004,0,0,1066370,63483
eco2-5,2026-12-28,ea36c17,6_final,0.236,0.000,0.009,0,0,1066360,63482
