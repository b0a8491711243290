# vdec_top flow-only constraints, read after vdec_top.sdc by the flow's
# repairs (post_cts.tcl, then the stages that read the written SDC, and
# eco.tcl). Sign-off reads its own files per mode and never this one.

# The codestream inputs take shift mode's minimum input delay of 0 ns in
# place of the functional 1.5 ns, so that hold repair mends both modes. In
# shift mode every flop's scan multiplexer selects its scan input, but the
# codestream input registers' D pins keep their hold checks, and shift
# mode's budget (a quarter of the 40 ns period, minimum 0 ns) left them
# 0.055 ns short at the fast corner on the top of record (make signoff run
# of f2ad133).
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {cs_data* cs_valid cs_sop}]

# The scan controls are held constant by case analysis in both sign-off
# modes (scan_en and scan_mode at 0 in func, at 1 in shift), so sign-off
# times no setup path from them. The flow leaves them free for hold repair,
# and at 0 ns of input delay the global route's setup repair stopped on
# scan_en into the partition's scan_en pin (-0.336 ns, the partition's
# own fan-out tree behind the pin) with 316 endpoints failing, the top's
# routed misses among them. Their setup is not the flow's to repair.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
