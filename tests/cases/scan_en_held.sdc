# ==============================================================================
# scan_en_held.sdc
# scan_en held in scan shift, for a failing flat run
# ==============================================================================

# No path then starts at scan_en, so its settling time cannot be given.
set_case_analysis 1 [get_ports scan_en]
