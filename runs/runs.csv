run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,date,record
wga_part-synth-1,wga_part,1_synth,,,,,,7780,49577,uncommitted,2026-12-20,runs/wga_part_synthesis_1.rst
wga_part-synth-2,wga_part,1_synth,,,,,,6787,40978,uncommitted,2026-12-20,runs/wga_part_synthesis_1.rst
wga_part-place-1,wga_part,3_4_detail_place,-24.6,-1694.3,32.8,,,8365,49896,uncommitted,2026-12-20,runs/wga_part_placement_1.rst
wga_part-place-2,wga_part,3_4_detail_place,138.2,0.0,32.1,,,7220,40828,uncommitted,2026-12-20,runs/wga_part_placement_1.rst
wga_part-place-3,wga_part,3_4_detail_place,138.4,0.0,32.1,,,7320,41249,uncommitted,2026-12-20,runs/wga_part_placement_1.rst
wga_part-place-4,wga_part,3_4_detail_place,236.2,0.0,32.1,0,,7320,41248,uncommitted,2026-12-20,runs/wga_part_placement_1.rst
wga_part-place-5,wga_part,3_4_detail_place,254.3,0.0,32.1,,,7323,41296,d1b85e1 with the flow uncommitted,2026-12-20,runs/wga_part_placement_1.rst
wga_top-synth-1,wga_top,1_synth,,,,,,3114,22744,uncommitted,2026-12-20,runs/wga_top_synthesis_1.rst
wga_top-place-1,wga_top,3_4_detail_place,73.2,0.0,51.8,,,3826,24401,uncommitted,2026-12-20,runs/wga_top_placement_1.rst
wga_top-place-2,wga_top,3_4_detail_place,101.7,0.0,44.5,,,3883,24363,uncommitted,2026-12-20,runs/wga_top_placement_2.rst
wga_part-cts-1,wga_part,4_2_repair,183.3,0.0,19.7,,,7764,46310,uncommitted,2026-12-20,runs/wga_part_clock_tree_1.rst
wga_part-route-1,wga_part,5_1_global_route,177.2,0.0,20.0,0,,7768,46369,uncommitted,2026-12-20,runs/wga_part_route_1.rst
wga_part-route-2,wga_part,6_1_final,174.5,0.0,11.5,0,0,7768,46369,uncommitted,2026-12-20,runs/wga_part_route_1.rst
wga_part-signoff-1,wga_part,signoff,170.9,0.0,9.9,0,0,7768,46373,uncommitted,2026-12-20,runs/wga_part_signoff_1.rst
wga_top-place-3,wga_top,3_4_detail_place,-9.7,-11.9,50.7,,,3886,24385,c91d593 with the flow uncommitted,2026-12-20,runs/wga_top_clock_tree_1.rst
wga_top-cts-1,wga_top,4_1_cts,-24.9,-55.4,-30.1,,,4134,25627,c91d593 with the flow uncommitted,2026-12-20,runs/wga_top_clock_tree_1.rst
wga_top-repair-1,wga_top,4_2_repair,-10.6,-13.5,14.9,,,4440,29821,c91d593 with the flow uncommitted,2026-12-20,runs/wga_top_clock_tree_1.rst
wga_top-grt-1,wga_top,5_1_global_route,,,,154,,,,c91d593 with the flow uncommitted,2026-12-20,runs/wga_top_route_1.rst
wga_top-grt-2,wga_top,5_1_global_route,13.0,0.0,14.7,0,,4458,30059,c91d593 with the flow uncommitted,2026-12-20,runs/wga_top_route_1.rst
wga_top-route-1,wga_top,5_2_detail_route,,,,0,48,4458,30059,c91d593 with the flow uncommitted,2026-12-20,runs/wga_top_route_1.rst
wga_top-route-2,wga_top,5_2_detail_route,,,,0,54,4458,30059,c91d593 with the flow uncommitted,2026-12-20,runs/wga_top_route_1.rst
wga_top-final-1,wga_top,6_2_final,32.4,0.0,7.2,0,54,4458,30059,c91d593 with the flow uncommitted,2026-12-20,runs/wga_top_route_1.rst
wga_part-route-3,wga_part,5_1_global_route,187.6,0.0,20.0,0,,7740,45993,3040a48 with the frozen core uncommitted,2026-12-20,runs/wga_part_route_2.rst
wga_part-route-4,wga_part,6_1_final,200.9,0.0,14.4,0,0,7740,45993,3040a48 with the frozen core uncommitted,2026-12-20,runs/wga_part_route_2.rst
wga_part-signoff-2,wga_part,signoff,200.0,0.0,14.4,0,0,7673,45997,3040a48 with the frozen core uncommitted,2026-12-20,runs/wga_part_route_2.rst
wga_part-route-5,wga_part,5_1_global_route,187.8,0.0,18.5,0,,7740,45993,438a3a2,2026-12-20,runs/wga_part_route_3.rst
wga_part-route-6,wga_part,6_1_final,198.9,0.0,14.7,0,0,7740,45993,438a3a2,2026-12-20,runs/wga_part_route_3.rst
wga_part-signoff-3,wga_part,signoff,199.1,0.0,14.7,0,0,7674,45997,438a3a2,2026-12-21,runs/wga_part_route_3.rst
wga_top-route-3,wga_top,5_2_detail_route,13.5,0.0,14.9,0,51,,30205,3040a48 with the flow uncommitted,2026-12-20,runs/wga_top_route_2.rst
wga_top-cts-2,wga_top,5_1_global_route,-57.5,-58.1,15.0,0,,,29879,3040a48 with the flow uncommitted,2026-12-20,runs/wga_top_route_2.rst
wga_top-route-4,wga_top,6_2_final,16.4,0.0,6.6,0,0,,29879,3040a48 with the flow uncommitted,2026-12-20,runs/wga_top_route_2.rst
wga_top-signoff-1,wga_top,signoff (part),22.1,0.0,2.8,0,0,4323,29879,3040a48 with the flow uncommitted,2026-12-20,runs/wga_top_route_2.rst
wga_part-eco-1,wga_part,5_3_eco,,,,,,,,438a3a2 with the stage uncommitted,2026-12-21,runs/wga_part_route_3.rst
wga_part-eco-2,wga_part,6_1_final,198.9,0.0,6.1,0,0,7740,45993,438a3a2 with the stage uncommitted,2026-12-21,runs/wga_part_route_3.rst
wga_part-eco-3,wga_part,6_1_final,198.9,0.0,14.7,0,0,7740,45993,438a3a2 with the stage uncommitted,2026-12-21,runs/wga_part_route_3.rst
wga_part-signoff-4,wga_part,signoff (stopped),,,,,,,,438a3a2 with the stage uncommitted,2026-12-21,runs/wga_part_route_3.rst
wga_part-eco-4,wga_part,6_1_final,198.9,0.0,14.7,0,0,7740,45993,ee42328,2026-12-21,runs/wga_part_route_3.rst
wga_part-signoff-5,wga_part,signoff,199.1,0.0,14.7,0,0,7674,45997,ee42328,2026-12-21,runs/wga_part_signoff_2.rst
wga_top-final-2,wga_top,6_2_final,10.7,0.0,9.0,0,0,,30177,61ab4aa,2026-12-21,runs/wga_top_route_2.rst
wga_top-final-3,wga_top,6_2_final,21.4,0.0,7.6,0,0,,30108,ee42328,2026-12-21,runs/wga_top_route_2.rst
wga_top-signoff-2,wga_top,signoff (stopped in drc),,,,0,0,,30108,ee42328,2026-12-21,runs/wga_top_route_2.rst
wga_top-eco-1,wga_top,5_3_eco,,,,,,,30108,ca13cd5,2026-12-21,runs/wga_top_route_2.rst
wga_top-final-4,wga_top,6_2_final,31.8,0.0,8.2,0,0,,30138,ca13cd5,2026-12-21,runs/wga_top_route_3.rst
wga_top-signoff-3,wga_top,signoff,26.8,0.0,8.2,0,0,4340,30139,86ca4b8,2026-12-21,runs/wga_top_route_3.rst
wga_top-route-5,wga_top,6_2_final,28.1,0.0,7.0,0,0,,30203,9f22c34 with the grid and tree uncommitted,2026-12-21,runs/wga_top_route_4.rst
wga_top-signoff-4,wga_top,signoff (power ir clocks electrical),,,,,,,30203,9f22c34 with the grid and tree uncommitted,2026-12-21,runs/wga_top_route_4.rst
wga_top-route-6,wga_top,6_2_final,20.4,0.0,0.9,0,0,,31203,d37778c with the tree and route changes uncommitted,2026-12-21,runs/wga_top_route_4.rst
wga_top-signoff-5,wga_top,signoff (rtl),,,,,,,31203,d37778c with the tree and route changes uncommitted,2026-12-21,runs/wga_top_route_4.rst
wga_top-route-7,wga_top,6_2_final,17.9,0.0,4.4,0,0,,31765,d37778c with the tree and route changes uncommitted,2026-12-21,runs/wga_top_route_4.rst
wga_top-route-8,wga_top,6_2_final,30.4,0.0,9.5,0,0,,30936,d37778c with the tree and route changes uncommitted,2026-12-21,runs/wga_top_route_4.rst
wga_top-signoff-6,wga_top,signoff,27.7,0.0,-0.1,0,58,4414,30936,d37778c with the tree and route changes uncommitted,2026-12-21,runs/wga_top_route_4.rst
wga_top-route-9,wga_top,6_2_final,-15.2,-23.0,8.9,0,,,30958,d37778c with the tree and route changes uncommitted,2026-12-21,runs/wga_top_route_4.rst
wga_top-route-10,wga_top,6_2_final,30.5,0.0,9.5,0,0,,30936,ecc9258,2026-12-21,runs/wga_top_route_4.rst
wga_top-signoff-7,wga_top,signoff (stopped),,,,,,,30936,ecc9258,2026-12-21,runs/wga_top_route_4.rst
wga_top-signoff-8,wga_top,signoff,27.7,0.0,2.5,0,0,4413,30937,ecc9258,2026-12-21,runs/wga_top_route_4.rst
wga_top-route-11,wga_top,6_2_final,9.6,0.0,10.1,0,0,,30994,61200ea with the gate change and a trunk-first route uncommitted,2026-12-21,runs/wga_top_route_5.rst
wga_top-route-12,wga_top,5_2_detail_route,,,,0,0,,,61200ea with the gate change and trunk keep-outs uncommitted,2026-12-21,runs/wga_top_route_5.rst
wga_part-route-7,wga_part,5_1_global_route,,,,0,,,,61200ea,2026-12-21,runs/wga_part_route_4.rst
wga_part-route-8,wga_part,6_1_final,140.9,0.0,14.3,0,0,7792,46686,61200ea (clean build),2026-12-21,runs/wga_part_route_4.rst
wga_top-route-13,wga_top,6_2_final,-13.0,-13.0,6.7,0,0,,30822,61200ea with top stages of 015a6d4 (clean build),2026-12-21,runs/wga_top_route_6.rst
wga_top-route-14,wga_top,4_1_cts,,,,,,,,015a6d4 with early gates on the register tree uncommitted,2026-12-21,runs/wga_top_route_6.rst
wga_top-route-15,wga_top,4_1_cts,,,,,,,,015a6d4 with early gates behind a BUFx2 uncommitted,2026-12-21,runs/wga_top_route_6.rst
wga_part-signoff-6,wga_part,signoff (stopped: slack and electrical failed),,,-46.7,0,,,,6ef6b0e (clean build),2026-12-21,runs/signoff_clean_1.rst
wga_top-signoff-9,wga_top,signoff (slack electrical clocks only),-6923.8,,-37.9,,,,,a43f4a5 on the database of wga_top-route-13,2026-12-21,runs/signoff_clean_1.rst
wga_part-route-9,wga_part,6_1_final,192.8,0.0,0.2,0,0,7739,46196,c70a323 (clean build),2026-12-21,runs/signoff_clean_1.rst
wga_top-route-16,wga_top,6_2_final,32.7,0.0,6.7,0,0,,30807,05972a4 (clean build),2026-12-21,runs/signoff_clean_1.rst
wga_part-signoff-7,wga_part,signoff (record failed),203.1,0.0,0.2,0,0,5847,46200,05972a4 (clean build),2026-12-21,runs/signoff_clean_1.rst
wga_top-signoff-10,wga_top,signoff (stopped: crossings failed),,,,,,,,05972a4 (clean build),2026-12-21,runs/signoff_clean_1.rst
wga_part-signoff-8,wga_part,signoff (record of four checks),203.1,0.0,0.2,,,,,fc04dc6 (clean build),2026-12-21,runs/signoff_clean_1.rst
wga_part-release-1,wga_part,signoff --release,203.1,0.0,0.2,0,0,5847,46200,fc04dc6 (clean build),2026-12-21,runs/signoff_clean_1.rst
wga_top-signoff-11,wga_top,signoff (stopped: exceptions and constrained failed),25.5,0.0,3.8,,,,,fc04dc6 (clean build),2026-12-21,runs/signoff_clean_1.rst
wga_top-signoff-12,wga_top,signoff --record,25.5,0.0,3.8,0,0,4409,30808,e2f7e09 (clean build),2026-12-21,runs/signoff_clean_1.rst
wga_part-signoff-9,wga_part,signoff (record of four checks again),203.1,0.0,0.2,,,,,e2f7e09 (clean build),2026-12-21,runs/signoff_clean_1.rst
wga_top-release-1,wga_top,signoff --release,25.5,0.0,3.8,0,0,4409,30808,e2f7e09 (clean build),2026-12-21,runs/signoff_clean_1.rst
wga_part-trunk-1,wga_part,5_2 trunk-first route (trial; route of the other nets stopped in the tool),,,,,,,,d5295af (flow/trials),2026-12-21,runs/wga_part_route_5.rst
wga_part-trunk-2,wga_part,5_2 trunk pass (trial),,,,,0,,,194cd6a (flow/trials),2026-12-21,runs/wga_part_route_5.rst
wga_part-trunk-3,wga_part,5_2 trunk pass (trial),,,,,0,,,82c71ce (flow/trials),2026-12-21,runs/wga_part_route_5.rst
wga_part-trunk-4,wga_part,5_2 route of the other nets with the trunk held (trial; two iterations),,,,,,,,82c71ce and pins taken off (flow/trials),2026-12-21,runs/wga_part_route_5.rst
wga_part-trunk-5,wga_part,5_2 trunk pass (trial; stopped unconverged),,,,,3,,,d93ce13 (flow/trials),2026-12-21,runs/wga_part_route_5.rst
wga_part-route-10,wga_part,6_1_final,192.8,0.0,0.2,0,0,7739,46196,a40c763 (clean build 2),2026-12-21,runs/signoff_clean_2.rst
wga_part-signoff-10,wga_part,signoff --record,203.1,0.0,0.2,0,0,5847,46200,a40c763 (clean build 2),2026-12-21,runs/signoff_clean_2.rst
wga_top-route-17,wga_top,6_2_final,28.1,0.0,7.2,0,0,,30813,a40c763 (clean build 2),2026-12-21,runs/signoff_clean_2.rst
wga_top-signoff-13,wga_top,signoff --record (failed: drc and lvs on empty partitions in the GDS; slack on shift hold),21.9,0.0,-23.5,0,,4409,30814,a40c763 (clean build 2),2026-12-21,runs/signoff_clean_2.rst
wga_top-lvs-1,wga_top,signoff --only lvs on a GDS streamed with the partition,,,,,,,,a40c763 with the GDS rule of this record,2026-12-21,runs/signoff_clean_2.rst
wga_top-drc-1,wga_top,signoff --only drc on a GDS streamed with the partition,,,,,0,,,a40c763 with the GDS rule of this record,2026-12-21,runs/signoff_clean_2.rst
wga_top-route-18,wga_top,6_2_final (trial from the placed top of clean build 2),24.2,0.0,7.4,0,0,,30807,749d75d (trial),2026-12-21,runs/wga_top_route_7.rst
wga_top-signoff-14,wga_top,signoff (trial folder; failed levels and record only),19.9,0.0,6.9,0,0,4408,30808,749d75d (trial),2026-12-21,runs/wga_top_route_7.rst
wga_top-route-19,wga_top,6_2_final (trial from the placed top of clean build 2),24.2,0.0,7.4,0,0,,30807,e699eb1 (trial),2026-12-21,runs/wga_top_route_7.rst
wga_top-parasitics-1,wga_top,signoff --only parasitics layout (files for flat timing),,,,,,,,e699eb1 (trial),2026-12-21,runs/wga_top_route_7.rst
wga_part-route-11,wga_part,6_1_final,192.8,0.0,0.2,0,0,7739,46196,e699eb1 (clean build 3),2026-12-21,runs/signoff_clean_3.rst
wga_part-signoff-11,wga_part,signoff --record,203.1,0.0,0.2,0,0,5847,46200,e699eb1 (clean build 3),2026-12-21,runs/signoff_clean_3.rst
wga_top-route-20,wga_top,6_2_final,24.2,0.0,7.4,0,0,,30807,e699eb1 (clean build 3),2026-12-21,runs/signoff_clean_3.rst
wga_top-signoff-15,wga_top,signoff --record,18.5,0.0,7.4,0,0,4408,30808,e699eb1 (clean build 3),2026-12-21,runs/signoff_clean_3.rst
wga_part-release-2,wga_part,signoff --release,203.1,0.0,0.2,0,0,5847,46200,e699eb1 (clean build 3),2026-12-21,runs/signoff_clean_3.rst
wga_top-release-2,wga_top,signoff --release,18.5,0.0,7.4,0,0,4408,30808,e699eb1 (clean build 3),2026-12-21,runs/signoff_clean_3.rst
wga_top-trunk-1,wga_top,5_2 trunk repair by columns (trial; 52 nets break the rule),,,,,0,,,flow/trials/trunk_rip.tcl (earlier variant),2026-12-22,runs/trunk_rip_1.rst
wga_part-trunk-6,wga_part,5_2 trunk repair by columns (trial; stopped with DRT-1231),,,,,,,,flow/trials/trunk_rip.tcl (earlier variant),2026-12-22,runs/trunk_rip_1.rst
wga_top-trunk-2,wga_top,5_2 trunk repair with region blockages (trial; 2 iterations),,,,,40360,,,flow/trials/trunk_rip.tcl (earlier variant),2026-12-22,runs/trunk_rip_1.rst
wga_top-trunk-3,wga_top,5_2 trunk repair with region blockages (trial; 2 iterations; 7 nets break the rule),,,,,19193,,,flow/trials/trunk_rip.tcl (earlier variant),2026-12-22,runs/trunk_rip_1.rst
wga_part-trunk-7,wga_part,5_2 trunk repair with region blockages (trial; 2 iterations; 2 nets break the rule),,,,,166,,,flow/trials/trunk_rip.tcl (earlier variant),2026-12-22,runs/trunk_rip_1.rst
wga_top-trunk-4,wga_top,5_2 trunk repair with region blockages (trial; stopped unconverged),,,,,96,,,flow/trials/trunk_rip.tcl (earlier variant),2026-12-22,runs/trunk_rip_1.rst
wga_top-trunk-5,wga_top,5_2 trunk repair with 0.95 um windows (trial; 32 nets break the rule),,,,,18,,,flow/trials/trunk_rip.tcl (earlier variant),2026-12-22,runs/trunk_rip_1.rst
wga_part-trunk-8,wga_part,5_2 trunk repair with 0.95 um windows (trial; stopped with DRT-1231),,,,,,,,flow/trials/trunk_rip.tcl (earlier variant),2026-12-22,runs/trunk_rip_1.rst
wga_top-trunk-6,wga_top,5_2 trunk repair with windows cut apart (trial; stopped unconverged),,,,,434,,,flow/trials/trunk_rip.tcl,2026-12-22,runs/trunk_rip_1.rst
wga_part-trunk-9,wga_part,5_2 trunk repair driver (trial; trunk step stopped twice with DRT-1231),,,,,,,,flow/trials/trunk_rip.tcl,2026-12-22,runs/trunk_rip_1.rst
wga_part-trunk-10,wga_part,5_2 trunk repair driver (trial; nets step stopped with DRT-1231),,,,,612,,,flow/trials/trunk_rip.tcl,2026-12-22,runs/trunk_rip_1.rst
wga_top-trunk-7,wga_top,5_2 trunk repair driver (trial; nets step stopped with DRT-1231),,,,,767,,,flow/trials/trunk_rip.tcl,2026-12-22,runs/trunk_rip_1.rst
wga_part-route-12,wga_part,6_1_final,192.8,0.0,0.2,0,0,7739,46196,5648b82 (clean build 4),2026-12-22,runs/signoff_clean_4.rst
wga_part-signoff-12,wga_part,signoff --record,203.1,0.0,0.2,0,0,5847,46200,5648b82 (clean build 4),2026-12-22,runs/signoff_clean_4.rst
wga_top-route-21,wga_top,6_2_final,24.2,0.0,7.4,0,0,,30807,5648b82 (clean build 4),2026-12-22,runs/signoff_clean_4.rst
wga_top-signoff-16,wga_top,signoff --record,18.5,0.0,7.4,0,0,4408,30808,5648b82 (clean build 4),2026-12-22,runs/signoff_clean_4.rst
wga_top-trunk-8,wga_top,5_2 trunk routed ahead: stacks and upper part alone (trial; no fault on the trunk alone),,,,,0,,,flow/trials/trunk_ahead.tcl (earlier variant),2026-12-22,runs/trunk_ahead_1.rst
wga_part-trunk-11,wga_part,5_2 trunk routed ahead: stacks and upper part alone (trial; no fault on the trunk alone),,,,,0,,,flow/trials/trunk_ahead.tcl (earlier variant),2026-12-22,runs/trunk_ahead_1.rst
wga_top-trunk-9,wga_top,5_2 signal route with the trunk held as special wiring (trial; clock_layers pass; sign-off routing and extraction fail),,,,,0,,,flow/trials/trunk_ahead.tcl (earlier variant),2026-12-22,runs/trunk_ahead_1.rst
wga_part-trunk-12,wga_part,5_2 signal route with the trunk held as special wiring (trial; clock_layers pass; not taken further),,,,,,,,flow/trials/trunk_ahead.tcl (earlier variant),2026-12-22,runs/trunk_ahead_1.rst
wga_top-trunk-10,wga_top,5_2 signal route with the net wire type FIXED and the trunk wire put back (trial; 32 markers on trunk wire),,,,,,,,flow/trials/trunk_ahead.tcl (earlier variant),2026-12-22,runs/trunk_ahead_1.rst
wga_top-trunk-11,wga_top,5_2 signal route with the net wire type FIXED (trial; 8 faults on 5 trunk nets),,,,,0,,,flow/trials/trunk_ahead.tcl (earlier variant),2026-12-22,runs/trunk_ahead_1.rst
wga_part-trunk-13,wga_part,5_2 signal route with the net wire type FIXED (trial; result lost with the machine),,,,,,,,flow/trials/trunk_ahead.tcl (earlier variant),2026-12-22,runs/trunk_ahead_1.rst
wga_part-trunk-14,wga_part,5_2 signal route with the trunk encoded FIXED (trial; stopped at once on a patch in the trunk wire),,,,,0,,,c946b19 (trial branch; flow/trials/trunk_ahead.tcl),2026-12-22,runs/trunk_ahead_1.rst
wga_part-trunk-15,wga_part,5_2_detail_route with the trunk routed ahead and held fixed (clock_layers PASS: 57.81 um below M5; no fault),,,,0,0,,,9019bb8 (folder of a clean start at fea3db9 up to 5_1),2026-12-22,runs/trunk_ahead_2.rst
wga_part-signoff-13,wga_part,signoff --record (failed: routing; one end-of-line gap in trunk wire),202.1,0.0,2.3,0,3,5847,46200,9019bb8 (as wga_part-trunk-15),2026-12-22,runs/trunk_ahead_2.rst
wga_top-trunk-12,wga_top,6_2_final with the trunk routed ahead and held fixed (clock_layers PASS: 147.29 um below M6; no fault),5.4,0.0,2.1,0,0,,30927,9019bb8 (as wga_part-trunk-15),2026-12-22,runs/trunk_ahead_2.rst
wga_top-signoff-17,wga_top,signoff --record (failed: slack by 0.95 ps at SS; levels),-0.9,0.0,2.1,0,0,4419,30928,9019bb8 (as wga_part-trunk-15),2026-12-22,runs/trunk_ahead_2.rst
wga_part-trunk-16,wga_part,6_1_final with the trunk routed ahead and the gap fill (clock_layers PASS: 57.81 um; no gap; sign-off routing check alone PASS),194.2,0.0,1.8,0,0,7739,46196,14a0ccf gap fill before the TRUNK_AHEAD switch (as wga_part-trunk-15 up to 5_1),2026-12-22,runs/trunk_ahead_2.rst
wga_part-route-13,wga_part,6_1_final,192.8,0.0,0.2,0,0,7739,46196,e56a6f9 (build 5; partition stages at 40ebd4d to 2c59736 with the same inputs),2026-12-23,runs/signoff_clean_5.rst
wga_part-signoff-14,wga_part,signoff --record,203.1,0.0,0.2,0,0,5847,46200,e56a6f9 (build 5),2026-12-23,runs/signoff_clean_5.rst
wga_top-route-22,wga_top,6_2_final,18.9,0.0,7.5,0,0,,31082,e56a6f9 (build 5),2026-12-23,runs/signoff_clean_5.rst
wga_top-signoff-18,wga_top,signoff --record,21.1,0.0,7.5,0,0,4432,31083,e56a6f9 (build 5),2026-12-23,runs/signoff_clean_5.rst
wga_part-trunk-17,wga_part,6_1_final with TRUNK_AHEAD=1 (clock_layers PASS: 57.81 um below M5; no fault),194.2,0.0,1.8,0,0,7739,46196,e56a6f9 (folder of build 5 up to 5_1),2026-12-23,runs/trunk_ahead_3.rst
wga_part-signoff-15,wga_part,signoff with TRUNK_AHEAD=1 (SIGNOFF PASS),202.1,0.0,1.7,0,0,,46200,e56a6f9 (as wga_part-trunk-17),2026-12-23,runs/trunk_ahead_3.rst
wga_top-trunk-13,wga_top,6_2_final with TRUNK_AHEAD=1 (clock_layers PASS: 141.22 um below M6; own spread 64.5 ps),11.7,,-15.3,0,0,,30683,e56a6f9 (as wga_part-trunk-17),2026-12-23,runs/trunk_ahead_3.rst
wga_top-signoff-19,wga_top,signoff with TRUNK_AHEAD=1 (failed: slack; hold -3.95 ps at FF),,,-4.0,0,0,,,e56a6f9 (as wga_part-trunk-17),2026-12-23,runs/trunk_ahead_3.rst
wga_part-route-14,wga_part,6_1_final (port buffer at the clock pin),183.6,0.0,1.8,0,0,7734,46118,37a44e9 (build 6 from an empty folder),2026-12-24,runs/clock_slew_1.rst
wga_part-signoff-16,wga_part,signoff (SIGNOFF PASS; slew_limits pass: clock 52.0 ps at SS),193.9,0.0,1.8,0,0,,46122,37a44e9 (as wga_part-route-14),2026-12-24,runs/clock_slew_1.rst
wga_part-signoff-17,wga_part,signoff --record (SIGNOFF PASS),193.9,0.0,1.8,0,0,,46122,37a44e9 (as wga_part-route-14),2026-12-24,runs/clock_slew_1.rst
wga_top-cts-3,wga_top,4_1_cts trial on views of the placed partition (trunk pins 37.5 ps placed),,,,,,,,c7f7928 (trial folder),2026-12-24,runs/clock_slew_1.rst
wga_top-grt-3,wga_top,5_1_global_route trial (trunk pins 38.2 ps at global route),,,,,,,,c7f7928 (trial folder),2026-12-24,runs/clock_slew_1.rst
wga_top-route-23,wga_top,6_2_final (trunk rebuilt; 18 clock pins over 60 ps),34.6,0.0,-6.7,0,0,,30791,c7f7928 (build 6),2026-12-24,runs/clock_slew_1.rst
wga_top-signoff-20,wga_top,signoff (failed: slack hold -0.08 ps at FF; electrical 151.2 ps data; sdc ring_clk bar),33.8,0.0,-0.1,0,0,,,c7f7928 (copy of wga_top-route-23),2026-12-24,runs/clock_slew_1.rst
wga_top-route-24,wga_top,6_2_final (slew repair at every level; 79.2 ps at a root copy; spread 52.0 ps),20.0,,5.3,0,0,,,f01b18c (build 6),2026-12-24,runs/clock_slew_1.rst
wga_top-cts-4,wga_top,4_1_cts trial on the placement of wga_top-route-24 (worst clock pin 54.7 ps placed),,,,,,,,e2ca215 (trial folder),2026-12-24,runs/clock_slew_1.rst
wga_top-route-25,wga_top,6_2_final (clock pins within 53.0 ps; spread 43.4 ps),18.1,0.0,7.3,0,0,,31226,e2ca215 (build 6),2026-12-24,runs/clock_slew_1.rst
wga_top-signoff-21,wga_top,signoff --record (failed: electrical 150.02 ps at one data pin),7.7,0.0,7.3,0,0,,,e2ca215 (as wga_top-route-25),2026-12-24,runs/clock_slew_1.rst
wga_top-route-26,wga_top,6_2_final (ECO from 5_3: one load to RVT),18.1,0.0,7.3,0,0,,31226,f53ab83 (build 6),2026-12-24,runs/clock_slew_1.rst
wga_top-signoff-22,wga_top,signoff --record (SIGNOFF OPEN: sdc tool row),7.7,0.0,7.3,0,0,,,as wga_top-route-26,2026-12-24,runs/clock_slew_1.rst
wga_top-cts-5,wga_top,4_1_cts trial on the placement of wga_top-route-26 (own pins 388.8-423.2 ps; mean 400.0 against 396.8),,,,,,,,46e5a46 (trial folder),2026-12-24,runs/clock_balance_1.rst
wga_top-grt-4,wga_top,5_1_global_route trial on wga_top-cts-5 (scan inputs 30 ps tighter),-0.2,,14.3,,,69198,30773,46e5a46 (trial folder),2026-12-24,runs/clock_balance_1.rst
wga_top-route-27,wga_top,6_2_final (build 7 from 4_1_cts; own pins 390.4-426.2 ps; mean 400.8 against 397.6),18.4,0.0,9.3,0,,69198,30773,3c3369c (build 7),2026-12-24,runs/clock_balance_1.rst
wga_part-signoff-18,wga_part,signoff --record (SIGNOFF PASS; 28 checks),193.9,0.0,1.8,0,0,,46122,37a44e9 (as wga_part-route-14),2026-12-24,runs/clock_balance_1.rst
wga_top-signoff-23,wga_top,signoff --record (SIGNOFF OPEN: sdc tool row; flat_timing SS +12.1 ps; own spread 35.8 ps),12.7,0.0,9.3,0,0,,,as wga_top-route-27,2026-12-24,runs/clock_balance_1.rst
