# ----------------------------------------------------------------------------
# bad_layout.sed  Faults put into a copy of the placed DEF
# ----------------------------------------------------------------------------
# Record banks flipped to MX (FS in DEF)
/fakeram_256x64 + FIXED/s/ N ;$/ FS ;/
# Reserved M7 tracks left open
/- LAYER M7 RECT/d
# Port pins moved up to M8, above the signal layers
s/^\(        + LAYER \)M4 (/\1M8 (/
