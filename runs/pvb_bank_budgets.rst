Partition budgets from the placed top: re-closure attempt
=========================================================

The partition budgets document derives, from the top of ``top-signoff-4`` and ``flat-timing-3``,
the input and output delays that the top's boundary paths need: 464.5 ps on ``req_voxel``, 441.0
on ``req_data``, 405.2 on ``req_beat``, 392.0 on ``req_outside``, 510.0 on ``rsp_data``, and a
hold budget of -28.2 ps on ``rsp_data`` and -11.2 ps on ``rsp_valid``, against the 400 ps, 450 ps
and 0 ps of the partition's constraints. These runs rebuilt the partition with its constraints
raised to those figures, to see whether it closes against them. Neither was kept, and the
constraints stay at 400 ps and 450 ps; the difference is an open item of the partition budgets
document.

Both runs are ``make bank`` (8 threads) in a scratch clone of ``c07b7b8`` with only
``constraints/pvb_bank.sdc`` and the partition's port entries in ``signoff/pvb_bank.toml``
changed. The comparison is the partition of ``bank-signoff-5``'s ``make signoff`` (the same
commit with the constraints unchanged).

``bank-budget-1``: each needed figure with about 10 ps of margin, rounded to 5 ps::

    set_input_delay {*}$outside -max 475 [get_ports req_voxel*]
    set_input_delay {*}$outside -max 455 [get_ports req_data*]
    set_input_delay {*}$outside -max 415 [get_ports req_beat*]
    set_input_delay {*}$outside -max 405 [get_ports req_outside*]
    set_output_delay {*}$outside -max 520 [get_ports rsp_data*]
    set_output_delay {*}$outside -min -40 [get_ports rsp_data*]
    set_output_delay {*}$outside -min -25 [get_ports rsp_valid*]

Stopped during detailed routing; global route had read -26.2 ps at SS. The worst paths ran from the response registers
``g_response[1].response_q`` to ``rsp_data``, each with one or two hold buffers: the -40 ps hold
budget asks the output to change no earlier than 48 ps after the reference clock at FF, and the
hold repair's 5 ps margin then put buffers on paths whose setup window at SS closes 174 ps after
it. Hold and setup squeeze the same path from both sides; the hold budget's 12 ps beyond the
need is taken as the cause, which the next run tests.

``bank-budget-2``: as ``bank-budget-1`` with the hold budgets at -30 ps (``rsp_data``) and -15 ps
(``rsp_valid``), 2 and 4 ps beyond the need. The flow stopped at its routed-timing check:

======================  ==========  ==========  ===============
stage                   SS setup    FF hold     comparison
======================  ==========  ==========  ===============
global route            -11.7 ps    +6.9 ps     -8.8 ps, +8.4
detailed route          -16.7 ps    +6.8 ps     +4.0 ps, +8.4
cells after routing     31,981                  30,064
hold buffers            4.49%                   2.79%
SLVT                    16.3%                   14.0%
======================  ==========  ==========  ===============

The flow's report lists the five worst paths, and no boundary path was among them; the port
paths were not reported on their own. The five worst paths all run through the sum SRAMs'
read-modify-write loop, from ``u_mem.g_sum[6]`` read data through the add to the write data of
``u_mem.g_sum[0]``, ``[2]`` and ``[4]``: 239.8 ps of SRAM clock to output and about 376 ps of
logic and wire. That loop is the partition's critical path at every budget, closed at +4.0 ps
after routing in the comparison. The raised budgets make the request and response registers
critical at placement, which pulls them and their logic toward the north edge, and the loop
below lost about 20 ps. The hold buffers grew by 978 on the tighter input and output windows.

What this decided: the partition does not close against the derived budgets without a new
closure of its SRAM loop, which with the top's closure that must follow on the new views does
not fit a release run. The constraints keep 400 ps and 450 ps, flat timing closes the boundary
across both levels (``flat-timing-4``), and the partition budgets document lists the
difference as open. These runs left no committed file changed.
