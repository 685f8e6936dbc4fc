run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,record
lane-place-1,wdec_lane,placement,0.0,0.0,-9.2,-,-,5877,-,44.5,runs/lane-place-1.rst
top-place-1,wdec_top,placement,-721.0,-3538619.6,30.6,-,-,-,-,-,runs/top-place-1.rst
top-place-2,wdec_top,placement,-160.0,-770.6,2.4,-,-,-,-,-,runs/top-place-1.rst
top-place-3,wdec_top,placement,-57.2,-124.8,11.9,-,-,5977,43036,16.2,runs/top-place-1.rst
lane-equiv-1,wdec_lane,placement,-,-,-,-,-,-,-,-,runs/lane-equiv-1.rst
lane-place-2,wdec_lane,placement,0.0,0.0,-9.3,-,-,5596,33719,44.1,runs/place-2.rst
top-place-4,wdec_top,placement,0.0,0.0,24.7,-,-,5946,42712,16.1,runs/place-2.rst
top-equiv-1,wdec_top,placement,-,-,-,-,-,-,-,-,runs/lane-equiv-1.rst
top-place-5,wdec_top,placement,-180.9,-114901.2,27.8,-,-,6034,43776,-,runs/place-2.rst
top-place-6,wdec_top,placement,-51.9,-83.5,27.2,-,-,-,-,-,runs/place-2.rst
lane-place-3,wdec_lane,placement,0.0,0.0,-9.2,-,-,5617,34065,44.3,runs/place-2.rst
top-place-7,wdec_top,placement,0.0,0.0,28.4,-,-,6264,43081,17.0,runs/place-2.rst
lane-place-4,wdec_lane,placement,0.0,0.0,-9.2,-,-,5677,33633,44.7,runs/lane-route-1.rst
top-place-8,wdec_top,placement,0.0,0.0,21.0,-,-,-,38273,-,runs/top-place-8.rst
lane-route-1,wdec_lane,final,0.0,0.0,6.0,0,0,5939,36490,46.8,runs/lane-route-1.rst
lane-route-2,wdec_lane,final,0.0,0.0,7.1,0,0,5958,36780,46.9,runs/lane-route-1.rst
top-route-1,wdec_top,detailed route,0.0,0.0,6.9,213,0,-,-,-,runs/top-route-1.rst
top-route-2,wdec_top,global route,-,-,-,74,-,-,-,-,runs/top-route-1.rst
top-route-3,wdec_top,final,0.0,0.0,3.3,2,0,5492,44190,-,runs/top-route-1.rst
top-route-4,wdec_top,final,0.0,0.0,0.6,2,0,5204,-,-,runs/top-route-1.rst
lane-signoff-1,wdec_lane,signoff,0.0,0.0,7.1,0,0,5907,35026,51.7,runs/signoff-1.rst
top-route-5,wdec_top,final,0.0,0.0,9.4,8,0,5827,-,-,runs/top-route-2.rst
top-route-6,wdec_top,final,0.0,0.0,7.0,11,0,6003,-,-,runs/top-route-2.rst
top-route-7,wdec_top,final,0.0,0.0,0.4,8,0,5459,-,-,runs/top-route-2.rst
top-route-8,wdec_top,final,0.0,0.0,3.3,1,0,5328,-,-,runs/top-route-2.rst
top-route-9,wdec_top,final,0.0,0.0,3.3,1,0,5328,-,-,runs/top-route-2.rst
top-route-10,wdec_top,final,0.0,0.0,3.1,2,0,5482,-,-,runs/top-route-2.rst
lane-route-3,wdec_lane,final,0.0,0.0,7.1,0,0,5958,36780,46.9,runs/signoff-2.rst
top-route-11,wdec_top,final,0.0,0.0,3.2,5,0,5373,-,-,runs/signoff-2.rst
top-route-12,wdec_top,final,0.0,0.0,3.2,5,0,5347,-,-,runs/signoff-2.rst
top-route-13,wdec_top,final,0.0,0.0,3.1,4,0,5301,-,-,runs/signoff-2.rst
top-route-14,wdec_top,final,0.0,0.0,3.2,3,0,5449,-,-,runs/signoff-2.rst
top-route-15,wdec_top,final,0.0,0.0,3.1,3,0,5531,-,-,runs/signoff-2.rst
top-route-16,wdec_top,final,0.0,0.0,3.1,3,0,5343,-,-,runs/top-route-3.rst
top-route-17,wdec_top,final,0.0,0.0,3.2,2,0,5621,-,-,runs/top-route-3.rst
top-route-18,wdec_top,global route,-,-,-,1,-,-,-,-,runs/top-route-3.rst
top-route-19,wdec_top,final,0.0,0.0,3.1,1,0,5600,-,-,runs/top-route-3.rst
top-route-20,wdec_top,clock tree,-2.2,-,-,-,-,-,-,-,runs/top-route-3.rst
top-route-21,wdec_top,final,0.0,0.0,6.1,0,0,5638,-,-,runs/top-route-3.rst
release-1,wdec_lane,sign-off,0.0,0.0,7.1,-,0,5907,35026,46.9,runs/release-1.rst
release-1,wdec_top,sign-off,0.0,0.0,3.4,-,0,5429,38013,-,runs/release-1.rst
handoff-power-lane,wdec_lane,power,-,-,-,-,-,-,-,-,runs/handoff-1.rst
handoff-power-top,wdec_top,power,-,-,-,-,-,-,-,-,runs/handoff-1.rst
eco1-1,wdec_top,final,0.0,0.0,6.1,-,0,5429,38001,-,runs/eco1-1.rst
eco1-2,wdec_top,final,0.0,0.0,6.1,-,0,5437,-,-,runs/eco1-2.rst
release-2,wdec_top_eco1,sign-off,0.0,0.0,3.4,-,0,5437,-,-,runs/release-2.rst
release-3,wdec_lane,sign-off,0.0,0.0,7.1,-,0,5907,35026,46.9,runs/release-3.rst
release-3,wdec_top,sign-off,0.0,0.0,3.4,-,0,5429,38013,-,runs/release-3.rst
release-3,wdec_top_eco1,sign-off,0.0,0.0,3.4,-,0,5437,-,-,runs/release-3.rst
release-4,wdec_lane,sign-off,0.0,0.0,7.1,-,0,5907,35026,46.9,runs/release-4.rst
release-4,wdec_top,sign-off,0.0,0.0,3.4,-,0,5429,38013,-,runs/release-4.rst
release-4,wdec_top_eco1,sign-off,0.0,0.0,3.4,-,0,5437,-,-,runs/release-4.rst
top8-route-1,wdec_top8,final,0.0,0.0,6.1,15,0,7760,-,-,runs/top8-route-1.rst
top8-full-2,wdec_top8,sign-off,0.0,0.0,4.6,-,0,7581,57817,-,runs/top8-signoff-1.rst
release-5,wdec_lane,sign-off,0.0,0.0,7.1,-,0,5907,35026,46.9,runs/release-5.rst
release-5,wdec_top,sign-off,0.0,0.0,3.4,-,0,5429,38013,-,runs/release-5.rst
release-5,wdec_top_eco1,sign-off,0.0,0.0,3.4,-,0,5437,-,-,runs/release-5.rst
release-5,wdec_top8,sign-off,0.0,0.0,4.6,-,0,7581,57817,-,runs/release-5.rst
release-6,wdec_lane,sign-off,0.0,0.0,8.0,-,0,5926,35503,47.1,runs/release-6.rst
release-6,wdec_top,sign-off,0.0,0.0,2.9,-,0,5222,34707,-,runs/release-6.rst
release-6,wdec_top8,sign-off,0.0,0.0,5.4,-,0,7557,57788,-,runs/release-6.rst
release-6,wdec_top,flat timing,0.0,0.0,6.1,-,-,-,-,-,runs/release-6.rst
release-6,wdec_top8,flat timing,-16.8,-24.6,6.1,-,-,-,-,-,runs/release-6.rst
clock-1,wdec_top,flat timing,22.1,0.0,6.2,-,-,-,-,-,runs/clock-1.rst
clock-1,wdec_top8,flat timing,5.1,0.0,6.2,-,-,-,-,-,runs/clock-1.rst
release-7,wdec_lane,sign-off,0.0,0.0,8.8,-,0,5950,-,-,runs/release-7.rst
release-7,wdec_top,sign-off,0.0,0.0,-1.2,-,0,5244,-,-,runs/release-7.rst
top-eco-1,wdec_top,sign-off slack,0.0,0.0,-0.3,-,-,-,-,-,runs/top-eco-1.rst
top-eco-2,wdec_top,sign-off slack,0.0,0.0,4.2,-,-,-,-,-,runs/top-eco-2.rst
release-8,wdec_lane,sign-off,0.0,0.0,8.8,-,0,5950,-,-,runs/release-8.rst
release-8,wdec_top,sign-off,0.0,0.0,4.2,-,0,5323,-,-,runs/release-8.rst
release-8,wdec_top8,sign-off,0.0,0.0,2.2,-,0,6469,-,-,runs/release-8.rst
release-8,wdec_top,flat timing,19.4,0.0,9.2,-,-,-,-,-,runs/release-8.rst
release-8,wdec_top8,flat timing,5.1,0.0,6.2,-,-,-,-,-,runs/release-8.rst
