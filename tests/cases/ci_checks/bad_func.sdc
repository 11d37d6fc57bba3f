# ----------------------------------------------------------------------------
# bad_func.sdc  Functional constraints with two known faults
# ----------------------------------------------------------------------------

source constraints/verdict_engine_func.sdc

# A false path to a port that does not exist
set_false_path -to [get_ports no_such_port]

# The APB clock held still, which leaves its registers untimed
set_case_analysis 0 [get_ports pclk]
