# vdec_top flow constraints, read after vdec_top.sdc by the flow's repairs
# only (post_cts.tcl, eco.tcl): the codestream inputs take shift mode's
# minimum input delay of 0 ns in place of the functional 1.5 ns, so that
# hold repair mends both modes. In shift mode every flop's scan multiplexer
# selects its scan input, but the codestream input registers' D pins keep
# their hold checks, and shift mode's budget (a quarter of the 40 ns period,
# minimum 0 ns) left them 0.055 ns short at the fast corner on the top of
# record (make signoff run of f2ad133). Sign-off reads its own files per mode.
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {cs_data* cs_valid cs_sop}]
