# ----------------------------------------------------------------------------
# bad_constraints.sed  Ports keep their driver, late derates dropped
# ----------------------------------------------------------------------------
s/^set_timing_derate -late  1.05 /set_timing_derate -late  1.00 /
