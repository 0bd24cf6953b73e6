run,commit,stage,num_bins,cells,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,core_area_um2,utilization_pct,record
place-first,9ded464,place,4,60177,-26.0,-66.1,,,,42842,50.5,place_bins4.rst
place-fixed,df63e0c,place,4,57544,4.8,0.0,,,,42842,51.9,place_bins4.rst
cts-first,45e4d46,cts,4,,-78.3,-10244.5,-143.7,,,42842,,clock_tree_bins4.rst
cts-levels,859103b,cts,4,,-142.6,-16473.7,-119.0,,,42842,,clock_tree_bins4.rst
cts-balanced,e0f042d,cts,4,63797,-6.6,-8.8,-56.0,,,42842,53.7,clock_tree_bins4.rst
grt-first,e0f042d,global route,4,,,,,0,,42842,,routing_bins4.rst
grt,e0f042d,global route,4,64528,-75.5,-8041.1,-6.8,0,,42842,,routing_bins4.rst
cts-lab-e1,e0f042d+,cts,4,,-69.8,-6016.4,-58.1,,,42842,,clock_tree_bins4.rst
cts-lab-e4,e0f042d+,cts,4,,-201.5,-50259.5,-216.8,,,42842,,clock_tree_bins4.rst
cts-gates-lvt,e0f042d+,cts,4,65855,-10.0,-21.7,-14.9,,,42842,52.7,clock_tree_bins4.rst
route,e17c724,detailed route,4,64528,-36.2,-1067.6,-7.4,0,0,42842,,routing_bins4.rst
signoff-first,99bcc22,signoff,4,64528,-36.2,-1322.0,-16.1,0,0,42842,54.0,signoff_bins4.rst
tree-lab-l8,8582f41,cts,4,,,,,,,42842,,clock_tree_designed.rst
place-second,35c9cf7,place,4,58739,-0.2,-0.2,,,,42842,52.5,second_pass_bins4.rst
cts-designed,8582f41,cts,4,,-41.4,-80.2,10.0,,,42842,,second_pass_bins4.rst
grt-designed,8582f41,global route,4,,-120.7,-6031.0,1.8,0,,42842,,second_pass_bins4.rst
route-stopped,8582f41,detailed route,4,,,,,0,177,42842,,second_pass_bins4.rst
route-second,2449d0e,detailed route,4,,,,,,0,42842,,signoff_second_bins4.rst
eco-vt-second,b5bbb92,routed ECO,4,,0.2,0.0,,,,42842,,signoff_second_bins4.rst
route-third,434a640,detailed route,4,,,,,,0,42842,,third_pass_bins4.rst
eco-lab-incremental,uncommitted (before 434a640),routed ECO,4,,,,,,1545,42842,,third_pass_bins4.rst
eco-third-unrouted,434a640,routed ECO,4,,,,,,0,42842,,third_pass_bins4.rst
eco-third,31a05fd,routed ECO,4,,0.1,0.0,-9.4,0,0,42842,,third_pass_bins4.rst
eco-fourth,3fc54f1,routed ECO,4,,-99.8,-1910.9,-5.2,0,0,42842,,fourth_pass_bins4.rst
mend-fourth-a,3fc54f1,routed ECO mending round,4,,0.1,0.0,7.2,,0,42842,,fourth_pass_bins4.rst
mend-fourth,a8edbcf,routed ECO mending round,4,,0.1,0.0,7.3,,0,42842,,fourth_pass_bins4.rst
release-1.1,14711ea,sign-off,4,63767,0.06,0.0,7.3,,0,42842,54.1,release_1_1.rst
lab-groups-1.1,14711ea,clock analysis,4,63767,,,,,,42842,,release_1_2.rst
cts-balance,46e8b82,tree stage,4,,-34.6,-104.3,9.9,,,42842,,release_1_2.rst
clock-eco-lab-a,uncommitted (before f50ba85),routed clock ECO,4,,-100.1,,5.3,,,42842,,release_1_2.rst
clock-eco-lab-b,uncommitted (before f50ba85),routed clock ECO,4,,-100.1,,10.0,,,42842,,release_1_2.rst
swap-lab-a,uncommitted (before f50ba85),threshold swaps,4,,-4.0,-4.0,5.3,,,42842,,release_1_2.rst
swap-lab-b,uncommitted (before f50ba85),threshold swaps,4,,5.0,0.0,5.3,,,42842,,release_1_2.rst
grt-1.2,f50ba85,global route,4,,,,,0,,42842,,release_1_2.rst
route-1.2,f50ba85,detailed route,4,,,,,,0,42842,,release_1_2.rst
eco-1.2,f50ba85,routed ECO,4,,-73.8,-1954.1,0.2,0,0,42842,,release_1_2.rst
mend-1.2,f50ba85,routed ECO mending round,4,,-74.2,-2134.0,6.8,,0,42842,,release_1_2.rst
clock-eco-1.2,f50ba85,routed clock ECO,4,,-74.2,,6.7,,,42842,,release_1_2.rst
signoff-1.2-first,f50ba85,sign-off,4,,,,,,,42842,,release_1_2.rst
release-1.2,1d9bb27,sign-off,4,63841,4.81,0.0,6.6,,4,42842,54.1,release_1_2.rst
wire-eco-1.2,5f97981,routed wire ECO,4,,5.2,0.0,6.7,,0,42842,,release_1_2.rst
signoff-1.2-wire,5f97981,sign-off,4,63841,4.12,0.0,7.4,,1,42842,54.1,release_1_2.rst
patch-eco-1.2,4368c68,routed wire ECO second pass,4,,5.2,0.0,6.7,,0,42842,,release_1_2.rst
place-1.3,e71ae38,place,4,,-54.1,-474.2,,,,42842,52.3,release_1_3.rst
cts-1.3,e71ae38,cts,4,,-11.4,-18.6,7.4,,,42842,52.9,release_1_3.rst
grt-1.3,e71ae38,global route,4,,-149.7,-5818.8,2.7,0,,42842,53.7,release_1_3.rst
route-1.3,e71ae38,detailed route,4,,-164.9,-1664.6,-19.6,,0,42842,,release_1_3.rst
eco-1.3,e71ae38,routed ECO,4,,-150.0,-2224.6,2.2,0,0,42842,,release_1_3.rst
mend-1.3-first,08493e2,routed ECO mending round,4,,,,,,,42842,,release_1_3.rst
mend-1.3,5ab6c82,routed ECO mending round,4,,-43.6,-396.3,9.8,,0,42842,,release_1_3.rst
clock-eco-1.3,5ab6c82,routed clock ECO,4,,-43.6,-396.3,9.8,,,42842,,release_1_3.rst
swap-1.3,5ab6c82,threshold swaps,4,,-9.5,-17.1,9.8,,,42842,,release_1_3.rst
wire-eco-1.3,5ab6c82,routed wire ECO,4,,-9.5,-17.2,9.7,,0,42842,,release_1_3.rst
patch-eco-1.3,5ab6c82,routed wire ECO second pass,4,,-9.5,-17.2,9.7,,0,42842,,release_1_3.rst
timing-eco-1.3-first,ad9bc40,routed timing ECO,4,,-0.5,-0.5,10.0,,0,42842,,release_1_3.rst
timing-eco-1.3,58d6db3,routed timing ECO,4,,-2.5,-3.0,10.0,,0,42842,,release_1_3.rst
signoff-1.3,ca26178,sign-off,4,63067,-2.45,-3.0,10.0,,0,42842,53.9,release_1_3.rst
vt-eco-1.3,6c1dee0,routed threshold ECO,4,,5.0,0.0,10.0,,0,42842,,release_1_3.rst
signoff-1.3-vt,6c1dee0,sign-off,4,63067,5.18,0.0,10.0,,0,42842,53.9,release_1_3.rst
