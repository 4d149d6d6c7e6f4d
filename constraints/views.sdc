# =============================================================================
# views.sdc: lines of the Liberty views after the functional mode
# =============================================================================

# The views are written from the functional mode with its driving cells left
# out, followed by these lines. A driving cell on clk would be counted into
# every arc of a view, and the top brings its own drivers.

# =============================================================================
# Resets
# =============================================================================

# A Liberty check cannot hold a bound that ignores clock latency, so a view
# would give each reset pin a setup arc that is one insertion delay looser
# than the bound of the functional mode. Both resets are asserted
# asynchronously and released through synchronizers inside the macro, so the
# views leave them untimed. The bound from pin to synchronizer is held by the
# macro's own sign-off.
set_false_path -from [get_ports {rst_n presetn}]

# =============================================================================
# Scan inputs
# =============================================================================

# Five chains take scan_in through a latch at their head. A flat timer lets
# that latch borrow, which no Liberty setup arc can express, so a view and
# flat timing differ by up to 290 ps there. scan_in carries nothing while
# scan_en is low, so the views of the functional mode leave it untimed, and
# shift timing at the top follows the shift constraints.
set_false_path -from [get_ports scan_in*]
