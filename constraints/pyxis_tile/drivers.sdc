# ============================================================================
# drivers.sdc  Input drivers for implementation and sign-off
# ============================================================================

# Kept out of views.sdc, because write_timing_model would add the driver's
# delay into every arc of the tile's Liberty views.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
