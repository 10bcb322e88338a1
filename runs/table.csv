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
