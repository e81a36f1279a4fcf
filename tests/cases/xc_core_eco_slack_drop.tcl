# setup uncertainty 0.1 ns above the SDC's on every clock, sourced by the repair stage ahead of its checks
set_clock_uncertainty -setup 0.5 [all_clocks]
