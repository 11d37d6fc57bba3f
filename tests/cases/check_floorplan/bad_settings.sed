# ----------------------------------------------------------------------------
# bad_settings.sed  Faults put into a copy of the layout settings
# ----------------------------------------------------------------------------
# Utilisation above the specification's start
s/^set utilisation_target .*/set utilisation_target       0.60/
# Straps allowed on M7
s/^set supply_layers .*/set supply_layers            {M1 M2 M7 M8 M9}/
