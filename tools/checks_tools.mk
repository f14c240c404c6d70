# ----------------------------------------------------------------------------
# checks_tools.mk : simulator command of the project's own checks
# ----------------------------------------------------------------------------

# Four-state run of a small bench on the RTL, four threads at most; the
# project's macro models carry no time unit of their own
CHECKS_FOUR_STATE = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps
