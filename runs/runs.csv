run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
top-place-1,2026-12-25,43d1a18,top,dpl,-77.7,-510.1,6.9,0.0987,not routed,82473.2
top-place-2,2026-12-25,9f00076+changes,top,dpl,-2.4,-8.2,11.5,0.0987,not routed,82713.8
tile-place-1,2026-12-25,6ac627c,tile,dpl,60.9,0.0,6.1,0.0998,not routed,4067.5
top-place-3,2026-12-25,269308c+changes,top,dpl,44.1,0.0,11.1,0.0983,not routed,82486.8
tile-place-2,2026-12-25,089435f,tile,dpl,50.4,0.0,6.1,0.0993,not routed,4198.5
top-place-4,2026-12-25,7a7e8a4+changes,top,dpl,-11.6,-11.6,11.0,0.0998,not routed,82848.9
tile-place-3,2026-12-25,5ba195f,tile,dpl,57.2,0.0,6.0,0.0986,not routed,4198.9
top-place-5,2026-12-25,0d1bdf3+changes,top,dpl,25.4,0.0,11.3,0.0985,not routed,84753.1
top-route-1,2026-12-25,9e44c08,top,drt,57.5,0.0,7.0,0.0996,528,88024.3
top-route-2,2026-12-25,54e185d,top,drt,70.0,0.0,4.6,0.0996,0,88045.6
top-route-3,2026-12-25,3ec7929,top,eco,1.0,0.0,8.5,0.1000,0,88171.4
top-route-4,2026-12-25,7ca3428,top,drt,61.0,0.0,2.4,0.0998,0,87829.4
tile-route-1,2026-12-25,4d84300,tile,final,236.8,0.0,8.4,0,0,4590.8
tile-balance-1,2026-12-25,1e3ab02,tile,final,231.4,0.0,8.8,0,0,4533.7
top-route-5,2026-12-25,fb58a12,top,eco,10.2,0.0,8.9,0.0998,0,88133.0
top-route-7,2026-12-25,62705d3,top,eco,9.7,0.0,7.7,0.0989,0,87832.6
tile-route-2,2026-12-25,8380ea2,tile,final,231.4,0.0,8.8,0,0,4533.7
top-route-8,2026-12-25,f74875a,top,drt,47.5,0.0,8.5,0.0996,0,87851.5
release-1,2026-12-25,230bff7,tile,final,235.9,0.0,10.7,0,0,4577.9
release-1,2026-12-25,230bff7,top,eco,49.6,0.0,10.1,0.0981,0,87764.6
register-polarity-1,2026-12-25,45d9f02,tile,final,228.9,0.0,10.1,0,0,4506.8
tile-route-3,2026-12-25,22cd755,tile,final,228.9,0.0,10.1,0,0,4506.8
top-route-9,2026-12-25,22cd755,top,eco,17.5,0.0,9.0,0.0998,0,86414.2
release-2,2026-12-26,31935af,tile,final,228.9,0.0,10.1,0,0,4506.8
release-2,2026-12-26,31935af,top,eco,17.5,0.0,9.0,0.0998,0,86414.2
release-3,2026-12-26,2726800,tile,final,228.9,0.0,10.1,0,0,4506.8
release-3,2026-12-26,2726800,top,eco,66.9,0.0,10.0,0.0998,0,86521.8
release-5,2026-12-26,965a98d,tile,final,228.9,0.0,10.1,0,0,4506.8
release-5,2026-12-26,965a98d,top,eco,37.8,0.0,10.9,0.0987,0,86650.0
hold-a,2026-12-26,12a3bea+changes,top,eco,40.3,0.0,13.4,0.0987,0,86652.2
hold-b,2026-12-26,12a3bea+changes,top,eco,38.0,0.0,12.5,0.0987,0,86700.7
hold-c,2026-12-26,12a3bea+changes,top,eco,36.8,0.0,14.5,0.0987,0,86556.4
hold-d,2026-12-26,ad40c3d+changes,top,eco,39.4,0.0,14.8,0.0987,0,86551.6
hold-e,2026-12-26,ad40c3d+changes,top,eco,41.1,0.0,12.7,0.0987,0,86639.4
hold-f,2026-12-26,ad40c3d+changes,top,eco,36.3,0.0,14.8,0.0987,0,86559.2
hold-g,2026-12-26,ad40c3d+changes,top,eco,40.8,0.0,15.2,0.0987,0,86606.4
release-6,2026-12-26,b023890,tile,final,228.9,0.0,10.1,0,0,4506.8
release-6,2026-12-26,b023890,top,eco,40.8,0.0,15.2,0.0987,0,86606.4
release-7,2026-12-27,158f59e,top,eco,28.2,0.0,14.7,0.0995,0,86537.1
release-8,2026-12-27,f8639f6,tile,final,228.9,0.0,10.1,0,0,4506.8
release-8,2026-12-27,f8639f6,top,eco,37.6,0.0,14.7,0.0995,0,86567.0
release-9,2026-12-27,4e9a2f3,tile,final,228.9,0.0,10.1,0,0,4506.8
release-9,2026-12-27,4e9a2f3,top,eco,41.5,0.0,15.1,0.0985,0,86466.3
