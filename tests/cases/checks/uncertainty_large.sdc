# setup and hold uncertainty beyond every period
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 20000 $clock
    set_clock_uncertainty -hold 20000 $clock
}
