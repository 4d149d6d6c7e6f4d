# =============================================================================
# views_shift.sdc: lines of the Liberty views after the shift mode
# =============================================================================

# The views of the shift mode are written from the shift constraints with
# their driving cells left out, followed by these lines.

# =============================================================================
# Scan enable
# =============================================================================

# scan_en reaches the falling-edge flops through a latch on each side of its
# tree. The view writer gave scan_en a setup arc 484 ps looser than flat
# timing of the routed macro at SS, so the views hold scan_en at 1 and leave
# it untimed. Its figures at the pin come from the macro's own shift-mode
# sign-off and from make scan_enable.
set_case_analysis 1 [get_ports scan_en]
