# constraints of the functional mode, tightened for what synthesis cannot see of the floorplan
source constraints/pvb_func.sdc

# Placed paths along the band came out up to 110 ps slower than the synthesis estimate, from the
# partitions' response pins, the broadcast and the slews of long nets, so synthesis builds for
# 60 ps less than the period gives.
set_clock_uncertainty -setup 80 [get_clocks clk]

# The grid stream pins stand about 190 um from the band, over the north partitions where no
# buffer can stand, and that wire takes about 100 ps on the placement's estimate. Only the inputs
# are tightened, as every grid output leaves a register directly.
set grid_inputs [get_ports {gin_tdata[*] gin_tvalid gin_tlast gout_tready}]
set_input_delay {*}$core -max 480 $grid_inputs
