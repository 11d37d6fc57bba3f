# ----------------------------------------------------------------------------
# bad_sdc.sed  Hold margin raised and a Tcl variable set
# ----------------------------------------------------------------------------
s/^set_clock_uncertainty -hold  8 /set_clock_uncertainty -hold  18/
/^set_units /a set scan_budget 500
