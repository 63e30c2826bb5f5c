# ---------------------------------------------------------------------------
# bad_isolation.lef
# Pin directions of the lane for the bad isolation case
# ---------------------------------------------------------------------------

MACRO cpr_lane
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN inn_valid
    DIRECTION OUTPUT ;
  END inn_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
  END out_data[0]
  PIN scan_out
    DIRECTION OUTPUT ;
  END scan_out
END cpr_lane
