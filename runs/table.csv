run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,slvt_pct,record
bank-place-1,pvb_bank,placement,-72.2,-86503.0,-7.4,not run,not routed,not kept,28267,9.3,pvb_bank_place_repair.rst
bank-place-2,pvb_bank,placement,-36.7,-1921.9,-10.3,not run,not routed,15549,27564,23.5,pvb_bank_place_repair.rst
bank-place-3,pvb_bank,placement,0.4,0.0,-10.3,not run,not routed,15585,28085,24.2,pvb_bank_place_repair.rst
bank-place-4,pvb_bank,placement,-6.9,-18.0,-9.0,0,not routed,15535,27269,22.7,pvb_bank_placed.rst
bank-place-5,pvb_bank,placement,-9.8,-15.9,-9.5,0,not routed,15539,27422,21.7,pvb_bank_port_registers.rst
bank-place-6,pvb_bank,placement,13.2,0.0,-6.8,0,not routed,15643,28708,25.9,pvb_bank_density.rst
top-place-1,pvb,placement,-398.6,-789839.7,25.3,0,not routed,216481,not kept,not kept,pvb_first_place.rst
top-place-2,pvb,placement,-3324.1,-6941024.3,21.4,3171,not routed,219022,not kept,not kept,pvb_placement_regions.rst
top-place-3,pvb,placement,-432.4,-848558.8,26.2,0,not routed,216587,not kept,not kept,pvb_first_place.rst
top-place-4,pvb,placement,-358.7,-745893.9,26.3,not kept,not routed,216676,not kept,not kept,pvb_placed.rst
top-place-5,pvb,placement,-157.3,-14341.0,13.2,0,not routed,213044,not kept,not kept,pvb_first_place.rst
top-place-6,pvb,placement,-137.2,-10553.4,17.2,0,not routed,213042,55887,13.2,pvb_placed.rst
top-place-7,pvb,placement,-140.9,-11799.4,16.1,0,not routed,213031,not kept,not kept,pvb_placed.rst
top-place-8,pvb,placement,-137.4,-8227.5,16.0,0,not routed,212995,55971,12.5,pvb_placed.rst
bank-route-1,pvb_bank,global route,-194.6,-67746,-33.4,0,not routed,not kept,31120,10.0,pvb_bank_crossings.rst
bank-route-2,pvb_bank,detailed route,-97.3,-14175,5.0,0,2,15927,30647,6.7,pvb_bank_crossings.rst
bank-route-3,pvb_bank,detailed route,-11.7,-157.1,10.6,0,0,15983,31279,8.5,pvb_bank_crossings.rst
bank-route-4,pvb_bank,sign-off,-3.1,-20.4,9.8,0,0,16005,30912,14.0,pvb_bank_routed.rst
bank-route-5,pvb_bank,detailed route,-21.5,-1486.1,9.4,0,0,not kept,31779,12.5,pvb_bank_routed.rst
bank-route-6,pvb_bank,detailed route,-19.8,-612.3,5.8,0,not finished,not kept,not kept,not kept,pvb_bank_routed.rst
bank-route-7,pvb_bank,detailed route,-2.3,-5.5,8.8,39,0,15908,30798,14.5,pvb_bank_routed.rst
bank-route-8,pvb_bank,detailed route,-10.3,-43.6,7.7,6,0,15947,31121,14.4,pvb_bank_routed.rst
bank-route-9,pvb_bank,sign-off,5.8,0.0,7.9,34,0,15912,30520,14.7,pvb_bank_routed.rst
top-place-9,pvb,placement,-37.5,-140.2,17.3,0,not routed,213626,60232,16.0,pvb_placed_closing.rst
top-place-10,pvb,placement,-29.3,-64.5,6.4,0,not routed,213345,57805,8.7,pvb_placed_closing.rst
top-place-11,pvb,placement,15.1,0.0,17.6,0,not routed,213162,57037,12.1,pvb_placed_closing.rst
top-place-12,pvb,placement,-126.7,-2998.4,4.0,0,not routed,213081,56770,12.3,pvb_placed_closing.rst
top-place-13,pvb,placement,-85.7,-503.5,24.4,0,not routed,213049,56434,11.0,pvb_placed_closing.rst
top-place-14,pvb,placement,-536.4,-7362.1,-0.1,0,not routed,not kept,not kept,not kept,pvb_placed_closing.rst
top-place-15,pvb,placement,-16.5,-34.9,17.5,0,not routed,213161,57288,11.0,pvb_placed_closing.rst
top-place-16,pvb,placement,-65.4,-129.2,17.0,0,not routed,not kept,not kept,not kept,pvb_placed_closing.rst
top-place-17,pvb,placement,-67.5,-914.7,17.5,0,not routed,212923,55943,10.7,pvb_placed_closing.rst
top-place-18,pvb,placement,-67.0,-612.9,21.9,0,not routed,213177,57430,11.9,pvb_placed_closing.rst
top-place-19,pvb,placement,-100.6,-598.2,22.2,0,not routed,213133,57042,8.8,pvb_placed_closing.rst
top-place-20,pvb,placement,-61.3,-645.1,25.1,0,not routed,213168,57493,8.4,pvb_placed_closing.rst
top-place-21,pvb,placement,-74.0,-1488.2,22.8,0,not routed,213184,57541,9.0,pvb_placed_closing.rst
top-place-22,pvb,placement,7.7,0.0,21.4,0,not routed,213226,57711,9.4,pvb_placed_final_views.rst
bank-signoff-1,pvb_bank,sign-off,5.8,0.0,7.9,34,0,15912,30520,14.7,pvb_bank_signoff.rst
top-cts-1,pvb,clock tree,-64.1,-64.1,6.3,not run,not routed,not kept,64693,24.0,pvb_clock_tree.rst
top-cts-2,pvb,clock tree,-305.3,not kept,-31.2,not run,not routed,not kept,not kept,not kept,pvb_clock_tree.rst
top-cts-3,pvb,clock tree,-40.9,-66.1,6.2,not run,not routed,not kept,65951,22.8,pvb_clock_tree.rst
top-cts-4,pvb,clock tree,-0.7,-0.7,6.2,not run,not routed,213819,64096,14.0,pvb_clock_tree.rst
top-route-1,pvb,global route,-36.5,-73.2,0.9,0,not routed,not kept,83150,24.0,pvb_global_route.rst
top-route-2,pvb,global route,13.5,0.0,6.9,0,not routed,214301,69575,13.5,pvb_global_route.rst
top-route-3,pvb,global route,13.5,0.0,6.9,0,not routed,214300,69621,13.5,pvb_global_route.rst
top-route-4,pvb,global route,6.9,0.0,6.9,0,not routed,214465,68740,23.5,pvb_global_route.rst
top-route-5,pvb,global route,6.9,0.0,6.1,0,not routed,214082,64097,25.2,pvb_global_route.rst
top-route-6,pvb,detailed route,8.8,0.0,-8.5,0,0,214082,64097,25.2,pvb_routed.rst
top-route-7,pvb,detailed route,8.7,0.0,2.6,0,0,214090,64199,25.2,pvb_routed.rst
top-route-8,pvb,detailed route,6.1,0.0,1.0,0,0,213904,64896,13.0,pvb_routed.rst
top-route-9,pvb,detailed route,6.5,0.0,3.0,0,0,not kept,65636,20.5,pvb_top_signoff.rst
top-route-10,pvb,detailed route,3.5,0.0,4.2,0,0,not kept,64235,23.3,pvb_top_signoff.rst
top-route-11,pvb,detailed route,12.4,0.0,2.0,0,0,214142,66398,18.9,pvb_routed.rst
bank-signoff-2,pvb_bank,sign-off,5.8,0.0,7.9,34,0,15912,30520,14.7,pvb_bank_signoff.rst
top-signoff-2,pvb,sign-off,19.7,0.0,-7.5,0,0,214142,66398,18.9,pvb_top_signoff.rst
eco-1,pvb,ECO sign-off check,-7.9,-7.9,0.0,0,0,not kept,66415,18.8,pvb_top_signoff.rst
eco-2,pvb,ECO sign-off check,19.7,0.0,0.5,0,0,214143,66402,18.9,pvb_top_signoff.rst
bank-route-10,pvb_bank,detailed route,-65.0,-5262.4,9.7,45,0,not kept,30955,13.3,pvb_ir_grid.rst
bank-route-11,pvb_bank,detailed route,4.0,0.0,8.4,34,0,not kept,30064,14.0,pvb_ir_grid.rst
bank-signoff-3,pvb_bank,sign-off,4.7,0.0,9.0,not run,0,not kept,30064,14.0,pvb_bank_signoff.rst
top-route-12,pvb,detailed route,-66.1,-66.1,4.2,0,0,214205,not kept,not kept,pvb_closure.rst
top-route-13,pvb,detailed route,1.3,0.0,1.1,0,0,not kept,64245,14.2,pvb_closure.rst
eco-3,pvb,ECO on sign-off's extraction,1.7,0.0,7.0,0,0,214003,66532,13.7,pvb_closure.rst
top-route-14,pvb,detailed route,0.1,0.0,1.9,0,0,not kept,64246,14.0,pvb_closure.rst
eco-4,pvb,ECO on sign-off's extraction,-3.2,-3.2,8.8,0,0,not kept,65633,13.7,pvb_closure.rst
top-route-15,pvb,detailed route,6.2,0.0,3.3,0,0,not kept,66284,23.7,pvb_closure.rst
eco-5,pvb,ECO on sign-off's extraction,10.7,0.0,2.4,0,0,not kept,not kept,not kept,pvb_closure.rst
eco-6,pvb,ECO on sign-off's extraction,10.7,0.0,2.4,0,0,not kept,not kept,not kept,pvb_closure.rst
eco-7,pvb,ECO on sign-off's extraction,10.7,0.0,2.4,0,0,not kept,not kept,not kept,pvb_closure.rst
eco-8,pvb,ECO on sign-off's extraction,10.7,0.0,2.4,0,0,214397,66290,23.7,pvb_closure.rst
bank-signoff-4,pvb_bank,sign-off,4.7,0.0,9.0,not run,0,not kept,30064,14.0,pvb_release.rst
top-signoff-3,pvb,sign-off (stopped),not read,not read,not read,0,not run,214397,66290,23.7,pvb_release.rst
eco-9,pvb,ECO on sign-off's extraction,10.7,0.0,2.4,0,0,214397,66291,23.7,pvb_closure.rst
top-signoff-4,pvb,sign-off,6.9,0.0,2.6,0,0,214397,66291,23.7,pvb_release.rst
flat-timing-3,pvb,flat timing,4.6,0.0,2.6,not run,not run,not kept,not kept,not kept,pvb_release.rst
clock-report-2,pvb,clock report,not read,not read,not read,not run,not run,not kept,not kept,not kept,clock_report.rst
idle-power-2,pvb,idle power,not read,not read,not read,not run,not run,not kept,not kept,not kept,pvb_release.rst
bank-release-1,pvb_bank,release bars,4.7,0.0,9.0,not run,0,not kept,30064,14.0,pvb_release.rst
bank-budget-1,pvb_bank,global route (stopped in detailed route),-26.2,not read,not read,not read,not routed,not kept,not read,not read,pvb_bank_budgets.rst
bank-budget-2,pvb_bank,detailed route,-16.7,-233.6,6.8,not read,0,not kept,31981,16.3,pvb_bank_budgets.rst
bank-signoff-5,pvb_bank,sign-off (release run),4.7,0.0,9.0,not run,0,not kept,30064,14.0,pvb_release.rst
top-signoff-5,pvb,sign-off (release run),6.9,0.0,2.6,0,0,214397,66291,23.7,pvb_release.rst
flat-timing-4,pvb,flat timing (release run),4.6,0.0,2.6,not run,not run,not kept,not kept,not kept,pvb_release.rst
clock-report-3,pvb,clock report (release run),not read,not read,not read,not run,not run,not kept,not kept,not kept,clock_report.rst
idle-power-3,pvb,idle power (release run),not read,not read,not read,not run,not run,not kept,not kept,not kept,pvb_release.rst
bank-release-2,pvb_bank,release bars (release run),4.7,0.0,9.0,not run,0,not kept,30064,14.0,pvb_release.rst
top-release-1,pvb,release bars (release run),6.9,0.0,2.6,0,0,214397,66291,23.7,pvb_release.rst
bank-budget-3,pvb_bank,detailed route,-28.8,not read,5.1,not read,not read,not kept,30718,11.0,pvb_bank_budgets.rst
bank-budget-4,pvb_bank,detailed route,-17.3,not read,-0.9,not read,not read,not kept,30079,14.8,pvb_bank_budgets.rst
bank-budget-5,pvb_bank,detailed route,-9.3,not read,8.5,not read,not read,not kept,29893,15.3,pvb_bank_budgets.rst
bank-budget-6,pvb_bank,detailed route,-12.0,not read,-2.3,not read,not read,not kept,31038,16.7,pvb_bank_budgets.rst
bank-budget-7,pvb_bank,detailed route,-12.1,not read,-4.6,not read,not read,not kept,30836,14.7,pvb_bank_budgets.rst
bank-budget-8,pvb_bank,detailed route,-11.4,not read,2.1,not read,not read,not kept,31315,15.7,pvb_bank_budgets.rst
bank-budget-9,pvb_bank,detailed route,-13.1,not read,3.5,not read,not read,not kept,32064,37.4,pvb_bank_budgets.rst
bank-budget-10,pvb_bank,detailed route,-19.7,not read,-11.7,not read,not read,not kept,29676,17.5,pvb_bank_budgets.rst
bank-budget-11,pvb_bank,detailed route,1.5,not read,-7.5,not read,not read,not kept,29846,14.7,pvb_bank_budgets.rst
bank-budget-12,pvb_bank,global route (stopped),not read,not read,not read,not read,not routed,not kept,not read,not read,pvb_bank_budgets.rst
bank-budget-13,pvb_bank,detailed route,6.3,not read,7.2,not read,0,not kept,31051,15.6,pvb_bank_budgets.rst
bank-signoff-6,pvb_bank,sign-off (stopped after the partition),8.5,0.0,7.2,not run,0,not kept,31051,15.6,pvb_bank_budgets.rst
top-route-16,pvb,detailed route,-40.5,-62.4,5.2,not read,not read,not kept,64718,21.5,pvb_bank_budgets.rst
bank-budget-14,pvb_bank,detailed route,-4.1,not read,-5.9,not read,not read,not kept,30635,15.1,pvb_bank_budgets.rst
bank-budget-15,pvb_bank,ECO on sign-off's extraction,-29.5,-273.3,-6.3,not read,0,not kept,30651,15.1,pvb_bank_budgets.rst
bank-budget-16,pvb_bank,ECO on sign-off's extraction,-26.9,not read,-1.1,not read,0,not kept,not read,not read,pvb_bank_budgets.rst
bank-budget-17,pvb_bank,ECO on sign-off's extraction,-0.4,not read,0.3,not read,0,not kept,not read,not read,pvb_bank_budgets.rst
bank-budget-18,pvb_bank,ECO on sign-off's extraction,1.3,not read,0.3,not read,0,not kept,30635,15.1,pvb_bank_budgets.rst
top-route-17,pvb,ECO on sign-off's extraction,-58.5,not read,2.5,not read,not read,not kept,63813,14.3,pvb_bank_budgets.rst
top-route-18,pvb,global route (stopped),-71.5,not read,0.4,not read,not routed,not kept,not read,not read,pvb_bank_budgets.rst
top-ir-2,pvb,IR drop (--only ir),not read,not read,not read,not run,not run,not kept,not kept,not kept,pvb_release.rst
top-route-19,pvb,clock tree (unchanged; stopped),not read,not read,not read,not run,not run,not kept,not read,not read,pvb_bank_budgets.rst
bank-signoff-7,pvb_bank,sign-off (scratch; record not written),1.6,0.0,7.0,not run,0,not kept,30635,15.1,pvb_bank_budgets.rst
top-route-20,pvb,ECO on sign-off's extraction,12.2,not read,3.4,not read,0,not kept,64218,15.0,pvb_bank_budgets.rst
top-signoff-6,pvb,sign-off (scratch),14.0,0.0,3.4,0,0,not kept,64218,15.0,pvb_bank_budgets.rst
flat-timing-5,pvb,flat timing (scratch),2.4,0.0,3.4,not run,not run,not kept,not kept,not kept,pvb_bank_budgets.rst
idle-power-4,pvb,idle power (scratch),not read,not read,not read,not run,not run,not kept,not kept,not kept,pvb_bank_budgets.rst
clock-report-4,pvb,clock report (scratch),not read,not read,not read,not run,not run,not kept,not kept,not kept,pvb_bank_budgets.rst
bank-signoff-8,pvb_bank,sign-off (release run),1.6,0.0,7.0,not run,0,not kept,30635,15.1,pvb_release.rst
top-signoff-7,pvb,sign-off (release run),14.0,0.0,3.4,0,0,not kept,64218,15.0,pvb_release.rst
flat-timing-6,pvb,flat timing (release run),2.4,0.0,3.4,not run,not run,not kept,not kept,not kept,pvb_release.rst
clock-report-5,pvb,clock report (release run),not read,not read,not read,not run,not run,not kept,not kept,not kept,clock_report.rst
idle-power-5,pvb,idle power (release run),not read,not read,not read,not run,not run,not kept,not kept,not kept,pvb_release.rst
bank-release-3,pvb_bank,release bars (release run),1.6,0.0,7.0,not run,0,not kept,30635,15.1,pvb_release.rst
top-release-2,pvb,release bars (release run),14.0,0.0,3.4,0,0,not kept,64218,15.0,pvb_release.rst
bank-budget-19,pvb_bank,ECO check (scratch),-43.3,-4266.1,-0.4,not read,not read,not kept,not read,not read,pvb_budgets_1.1.rst
bank-budget-20,pvb_bank,sign-off (scratch),10.7,0.0,7.2,not run,0,not kept,30002,not read,pvb_budgets_1.1.rst
budget-view-1,pvb,view timing probe (release 1.0 layouts),not read,not read,not read,not run,not run,not kept,not kept,not kept,pvb_budgets_1.1.rst
budget-view-2,pvb,view timing probe (release 1.0 layouts),not read,not read,not read,not run,not run,not kept,not kept,not kept,pvb_budgets_1.1.rst
top-route-21,pvb,stopped (not read),not read,not read,not read,not read,not read,not kept,not read,not read,pvb_budgets_1.1.rst
top-route-22,pvb,ECO check (scratch),10.3,0.0,1.4,not read,not read,not kept,not read,not read,pvb_budgets_1.1.rst
top-slack-22,pvb,sign-off slack only (scratch),11.5,0.0,1.3,not run,not run,not kept,not read,not read,pvb_budgets_1.1.rst
flat-timing-7,pvb,flat timing and boundary table (scratch),11.2,0.0,1.4,not run,not run,not kept,not kept,not kept,pvb_budgets_1.1.rst
bank-signoff-9,pvb_bank,sign-off (first release run of 1.1),10.7,0.0,7.2,not run,0,not kept,30002,not read,pvb_release_1.1.rst
top-signoff-8,pvb,sign-off (first release run of 1.1; failed port skew),11.5,0.0,1.3,0,0,not kept,65289,not read,pvb_release_1.1.rst
flat-timing-8,pvb,flat timing and boundary table (first release run of 1.1),11.2,0.0,1.4,not run,not run,not kept,not kept,not kept,pvb_release_1.1.rst
clock-report-6,pvb,clock report (first release run of 1.1),not read,not read,not read,not run,not run,not kept,not kept,not kept,clock_report.rst
idle-power-6,pvb,idle power (first release run of 1.1),not read,not read,not read,not run,not run,not kept,not kept,not kept,pvb_release_1.1.rst
top-route-23,pvb,ECO check (scratch; port-register ECO),9.8,0.0,2.4,not read,not read,not kept,not read,not read,pvb_release_1.1.rst
top-clocks-23,pvb,sign-off slack and clocks only (scratch; failed clock slew at TT),not read,not read,not read,not run,not run,not kept,not read,not read,pvb_release_1.1.rst
bank-signoff-10,pvb_bank,sign-off (second release run of 1.1; same partition as bank-signoff-9),10.7,0.0,7.2,not read,not read,not kept,30002,not read,pvb_release_1.1.rst
top-route-24,pvb,ECO check (second release run of 1.1; stopped the run),-0.2,-0.2,1.9,not read,not read,not kept,not read,not read,pvb_release_1.1.rst
top-slack-24,pvb,sign-off slack and electrical only (scratch; ECO repair at 2 ps),-2.6,-2.6,2.0,not run,not run,not kept,not read,not read,pvb_release_1.1.rst
top-route-25,pvb,ECO check (scratch; enable copied beside its clock gate),7.9,0.0,1.9,not read,0,not kept,67971,17.3,pvb_release_1.1.rst
top-signoff-9,pvb,sign-off (fourth release run of 1.1; netlist readers refused a name),4.8,0.0,2.0,not read,0,not kept,67971,not read,pvb_release_1.1.rst
bank-signoff-11,pvb_bank,sign-off (release run of 1.1),10.7,0.0,7.2,not read,0,not kept,30002,17.4,pvb_release_1.1.rst
top-signoff-10,pvb,sign-off (release run of 1.1),4.8,0.0,2.0,not read,0,not kept,67971,17.3,pvb_release_1.1.rst
bank-release-4,pvb_bank,release bars (release run of 1.1),10.7,0.0,7.2,not read,0,not kept,30002,17.4,pvb_release_1.1.rst
top-release-3,pvb,release bars (release run of 1.1),4.8,0.0,2.0,not read,0,not kept,67971,17.3,pvb_release_1.1.rst
flat-timing-9,pvb,flat timing and boundary table (release run of 1.1),4.6,0.0,1.9,not run,not run,not kept,not kept,not kept,pvb_release_1.1.rst
clock-report-7,pvb,clock report (release run of 1.1),not read,not read,not read,not run,not run,not kept,not kept,not kept,clock_report.rst
idle-power-7,pvb,idle power (release run of 1.1),not read,not read,not read,not run,not run,not kept,not kept,not kept,pvb_release_1.1.rst
bank-signoff-12,pvb_bank,sign-off (make signoff at e1b403a; same partition as bank-signoff-11),10.7,0.0,7.2,not read,0,not kept,30002,17.4,pvb_release_1.1.rst
top-signoff-11,pvb,sign-off (make signoff at e1b403a; same top as top-signoff-10),4.8,0.0,2.0,not read,0,not kept,67971,17.3,pvb_release_1.1.rst
top-route-26,pvb,ECO check (scratch; mended RTL of 7bcc1e0),3.9,0.0,1.6,not read,0,not kept,66921,not read,pvb_release_1.2.rst
bank-signoff-13,pvb_bank,sign-off (first release run of 1.2; same partition as bank-signoff-12),10.7,0.0,7.2,not read,0,not kept,30002,17.4,pvb_release_1.2.rst
top-signoff-12,pvb,sign-off (first release run of 1.2),1.8,0.0,1.5,not read,0,not kept,66921,17.9,pvb_release_1.2.rst
flat-timing-10,pvb,flat timing (first release run of 1.2; hold missed at FF),1.8,0.0,-0.8,not run,not run,not kept,not kept,not kept,pvb_release_1.2.rst
clock-report-8,pvb,clock report (first release run of 1.2),not read,not read,not read,not run,not run,not kept,not kept,not kept,pvb_release_1.2.rst
idle-power-8,pvb,idle power (first release run of 1.2),not read,not read,not read,not run,not run,not kept,not kept,not kept,pvb_release_1.2.rst
top-route-27,pvb,ECO check (scratch; port hold margin of 5bc6f20),3.9,0.0,5.0,not read,0,not kept,66934,not read,pvb_release_1.2.rst
bank-release-5,pvb_bank,release bars (release run of 1.2),10.7,0.0,7.2,not read,0,not kept,30002,17.4,pvb_release_1.2.rst
top-signoff-13,pvb,sign-off (release run of 1.2),1.8,0.0,5.0,not read,0,not kept,66934,17.9,pvb_release_1.2.rst
flat-timing-11,pvb,flat timing and boundary table (release run of 1.2),1.8,0.0,5.0,not run,not run,not kept,not kept,not kept,pvb_release_1.2.rst
clock-report-9,pvb,clock report (release run of 1.2),not read,not read,not read,not run,not run,not kept,not kept,not kept,clock_report.rst
idle-power-9,pvb,idle power (release run of 1.2),not read,not read,not read,not run,not run,not kept,not kept,not kept,pvb_release_1.2.rst
top-release-4,pvb,release bars (release run of 1.2),1.8,0.0,5.0,not read,0,not kept,66934,17.9,pvb_release_1.2.rst
