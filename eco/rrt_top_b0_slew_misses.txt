# Pins of the B0 top over B0's 110 ps slew limit at SS that a pending row
# names, one a line; none stands now. make b0-slew-misses fails when the
# pins over the limit in sign-off's extraction are any others, or include
# a clock pin.
