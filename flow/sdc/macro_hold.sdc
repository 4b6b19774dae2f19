# typical-only macros
# The SRAM macros have a typical view only, and the early derate on their delays
# leaves their 50 ps hold requirement as it is. The requirement is taken with the
# macros' late derate of 1.144, so every macro clock pin gets 7.2 ps of hold
# uncertainty on top of the clock's 10 ps. A pin's uncertainty is given for both
# checks: setup keeps the clock's 40 ps, the same in both modes at both levels.
set macro_clock_pins [get_pins -quiet -hierarchical {*/u_macro/clk */u_macro/rclk */u_macro/wclk}]
if {[llength $macro_clock_pins]} {
  set_clock_uncertainty -setup 40 $macro_clock_pins
  set_clock_uncertainty -hold 17.2 $macro_clock_pins
}
