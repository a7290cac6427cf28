# ==========================================================================
# config.mk : layout settings of revision B of the 900 MHz grade
# ==========================================================================
# The grade's settings (flow/f900/config.mk) with hold fixed at its causes:
# the macros' clock plan, scan chains ordered by clock leaf, a repair
# margin taken from measurement that pads only the ends that miss it, and
# SLVT cells taken last but before a larger cell. Settings below the
# include are revision B's own.

include $(PROJECT_DIR)/flow/f900/config.mk

# ==========================================================================
# Clock trees and repair
# ==========================================================================
# Hold margin: the difference between the flow's hold at FF and sign-off's
# on the same path, measured on revision B's layout 11 at sign-off's worst
# end (scan_in[2], flow +8.09 ps, signoff-10 +5.955 ps: 2.1 ps), rounded
# up to 3 ps, plus 6 ps kept for flat timing at the chip. Release 1.3's
# worst ends, 0.2 ps apart, had given 7 ps (f900b-01, runs 1 to 11).
export POST_CTS_TCL        = $(PROJECT_DIR)/flow/f900b/cts_repair.tcl
export HOLD_SLACK_MARGIN   = 9

# Global-route repair takes threshold swaps before larger cells, LVT
# before SLVT (setup_repair.tcl), and pads only the hold ends that miss
# the margin; the ECO stage recovers size and threshold where setup
# allows.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/f900b/grt_repair.tcl

# The ECO stage's threshold recovery keeps 25 ps of setup at SS by its own
# timing, which read 4.8 ps above the stage's final extraction on the
# fourth layout (f900b-01).
export RECOVER_MARGIN = 25
