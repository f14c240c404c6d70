# ----------------------------------------------------------------------------
# checks_tools.mk : simulator command of the project's own checks
# ----------------------------------------------------------------------------

# Four-state run of a small bench on the RTL, on the checks' threads; the
# project's macro models carry no time unit of their own
CHECKS_FOUR_STATE = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --timescale 1ns/1ps
