# The stock post-placement step calls repair_timing without the flow's skip
# settings, and its buffer-removal estimate walks the whole fanout cone of
# every tree buffer. Buffer removal is left out here, as ORFS's
# repair_timing_helper does. Hold is left to the tree step too. With ideal
# clocks the SRAM inputs miss hold by up to 0.63 ns, which their early clock
# branch removes, and the 2,091 hold buffers inserted here overfilled the
# bank channels so that detailed placement failed (DPL-0036).
rename repair_timing stock_repair_timing
proc repair_timing {args} {
  stock_repair_timing {*}$args -setup -skip_buffer_removal
}
