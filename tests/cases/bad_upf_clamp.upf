# ---------------------------------------------------------------------------
# bad_upf_clamp.upf
# Power intent that leaves lane 3's scan clamps out
# ---------------------------------------------------------------------------

upf_version 2.1

# ===== Supply ports and nets =====
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

create_supply_set always_on -function {power VDD}    -function {ground VSS}
create_supply_set switched  -function {power VDD_SW} -function {ground VSS}

# ===== Power domains =====
# The top, its ring and lanes 0 and 1 stay on VDD. Lanes 2 and 3 share the switched rail.
create_power_domain PD_ALWAYS_ON -include_scope                -supply {primary always_on}
create_power_domain PD_SWITCHED  -elements {u_lane2 u_lane3}   -supply {primary switched}

# ===== Power states =====
# The board regulator turns VDD_SW off, so the design holds no power switch cell.
add_port_state VDD    -state {ON 0.70}
add_port_state VDD_SW -state {ON 0.70} -state {OFF off}
add_port_state VSS    -state {GND 0.00}

create_pst rail_states -supplies         {VDD VDD_SW VSS}
add_pst_state full_rate -pst rail_states -state {ON  ON  GND}
add_pst_state half_rate -pst rail_states -state {ON  OFF GND}

# ===== Isolation =====
# Every output of a switched lane, scan outputs included, already passes a cpr_iso_and clamp in the
# always-on top, so implementation adds no isolation cell. The clamps hold 0 while their enable is low,
# and test_mode keeps every enable high so that the lanes' chains can shift.
set_isolation lane_clamps -domain PD_SWITCHED -applies_to outputs \
    -clamp_value 0 \
    -exclude_elements {u_lane3/scan_out} \
    -isolation_signal u_pwr_ctrl/upper_iso_n -isolation_sense low \
    -isolation_supply_set always_on \
    -location parent

# The clamps of out_data stand in the east strip and take their enable from the output stage's own
# copy of the clamps-open register, so that no enable net crosses the lanes.
set_isolation lane_data_clamps -domain PD_SWITCHED -elements {u_lane2/out_data u_lane3/out_data} \
    -clamp_value 0 \
    -isolation_signal data_iso_n -isolation_sense low \
    -isolation_supply_set always_on \
    -location parent

use_interface_cell lane_clamp_cells -strategy {lane_clamps lane_data_clamps} -domain PD_SWITCHED \
    -lib_cells {AND2x2_ASAP7_75t_R}

# ===== Level shifters =====
# Both rails run at the same voltage.
set_level_shifter no_shift -domain PD_SWITCHED -applies_to both -no_shift
