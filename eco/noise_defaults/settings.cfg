# ---------------------------------------------------------------------------
# settings.cfg
# Settings of the noise-settings ECO
# ---------------------------------------------------------------------------

# ===== Registers =====
export ECO_REGISTERS  = 22

# ===== New cells =====
export ECO_SET_GATE   = OR2x2_ASAP7_75t_R
export ECO_CLEAR_GATE = AND2x2_ASAP7_75t_R
export ECO_INVERTER   = INVx2_ASAP7_75t_R
