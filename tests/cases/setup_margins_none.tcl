# Setup margins of zero at every stage. Sourced after the flow's settings
# through CHECK_SETTINGS, it must fail check-wns-prediction on any stage
# whose unchanged paths show optimism, and on nothing else:
#   make check-wns-prediction CHECK_SETTINGS=tests/cases/setup_margins_none.tcl
set setup_margin(place) 0.00
set setup_margin(cts) 0.00
set setup_margin(route) 0.00
set sram_read_margin 0.00
