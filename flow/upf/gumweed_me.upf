# Power intent of gumweed_me (IEEE 1801-2013, UPF 2.1)
#
# make check-upf reads this file on the top's final netlist with
# checks/upf.tcl. OpenROAD's read_upf takes the domain, isolation and
# interface-cell commands, but it has no supply-network or power-state
# commands and no -instance option, so the check reads those itself. It
# also holds every clamp named below to the netlist. What the read leaves
# unchecked is listed in checks/README.rst under UPF.

upf_version 2.1

# Domains
# ME is the hardened partition on its own rail. Everything else stays on.
create_power_domain PD_AON -elements {.}
create_power_domain PD_ME -elements {u_core}

# Supply ports and nets
create_supply_port VDD_AON
create_supply_port VDD_ME
create_supply_port VSS

create_supply_net VDD_AON -domain PD_AON
create_supply_net VDD_ME -domain PD_ME
create_supply_net VSS -domain PD_AON
create_supply_net VSS -domain PD_ME -reuse

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_ME -ports VDD_ME
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_ME -primary_power_net VDD_ME -primary_ground_net VSS

# Power states
# VDD_ME is switched by a load switch on the board, so the chip holds no
# power switch and VDD_ME simply arrives as a port that can be off.
# add_port_state and add_pst_state are legacy commands in this edition,
# which tools still read.
add_port_state VDD_AON -state {ON 1.2}
add_port_state VDD_ME -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst gumweed_me_pst -supplies {VDD_AON VDD_ME VSS}
add_pst_state me_on -pst gumweed_me_pst -state {ON ON GND}
add_pst_state me_off -pst gumweed_me_pst -state {ON OFF GND}

# Isolation
# Every me_core output that the always-on logic uses is clamped to 0 while
# clamp_n is low, at the parent on VDD_AON. The clamps are kit AND gates
# that the RTL already holds (aon_clamp), so -instance names each one with
# the port that it isolates, and nothing is inserted for this strategy
# (IEEE Std 1801-2013, IEEE Standard for Design and Verification of
# Low-Power Integrated Circuits, clause 6, set_isolation). The names are
# those of the netlists, in which synthesis flattens each clamp's RTL path
# into one escaped name joined by dots. sts_pass and sts_done drive nothing
# and have no clamp.
set_isolation iso_me_outputs -domain PD_ME -applies_to outputs -clamp_value 0 \
  -isolation_signal clamp_n -isolation_sense low -location parent \
  -instance {
    {u_clamp_ready.g_bit[0].u_and u_core/ref_ready}
    {u_clamp_ready.g_bit[1].u_and u_core/cur_ready}
    {u_clamp_ready.g_bit[2].u_and u_core/pvec_ready}
    {u_clamp_vec.g_bit[0].u_and u_core/vec_data[0]}
    {u_clamp_vec.g_bit[1].u_and u_core/vec_data[1]}
    {u_clamp_vec.g_bit[2].u_and u_core/vec_data[2]}
    {u_clamp_vec.g_bit[3].u_and u_core/vec_data[3]}
    {u_clamp_vec.g_bit[4].u_and u_core/vec_data[4]}
    {u_clamp_vec.g_bit[5].u_and u_core/vec_data[5]}
    {u_clamp_vec.g_bit[6].u_and u_core/vec_data[6]}
    {u_clamp_vec.g_bit[7].u_and u_core/vec_data[7]}
    {u_clamp_vec.g_bit[8].u_and u_core/vec_data[8]}
    {u_clamp_vec.g_bit[9].u_and u_core/vec_data[9]}
    {u_clamp_vec.g_bit[10].u_and u_core/vec_data[10]}
    {u_clamp_vec.g_bit[11].u_and u_core/vec_data[11]}
    {u_clamp_vec.g_bit[12].u_and u_core/vec_data[12]}
    {u_clamp_vec.g_bit[13].u_and u_core/vec_data[13]}
    {u_clamp_vec.g_bit[14].u_and u_core/vec_data[14]}
    {u_clamp_vec.g_bit[15].u_and u_core/vec_data[15]}
    {u_clamp_vec.g_bit[16].u_and u_core/vec_data[16]}
    {u_clamp_vec.g_bit[17].u_and u_core/vec_data[17]}
    {u_clamp_vec.g_bit[18].u_and u_core/vec_data[18]}
    {u_clamp_vec.g_bit[19].u_and u_core/vec_data[19]}
    {u_clamp_vec.g_bit[20].u_and u_core/vec_data[20]}
    {u_clamp_vec.g_bit[21].u_and u_core/vec_data[21]}
    {u_clamp_vec.g_bit[22].u_and u_core/vec_data[22]}
    {u_clamp_vec.g_bit[23].u_and u_core/vec_data[23]}
    {u_clamp_vec.g_bit[24].u_and u_core/vec_data[24]}
    {u_clamp_vec.g_bit[25].u_and u_core/vec_data[25]}
    {u_clamp_vec.g_bit[26].u_and u_core/vec_data[26]}
    {u_clamp_vec.g_bit[27].u_and u_core/vec_data[27]}
    {u_clamp_vec.g_bit[28].u_and u_core/vec_data[28]}
    {u_clamp_vec.g_bit[29].u_and u_core/vec_data[29]}
    {u_clamp_vec.g_bit[30].u_and u_core/vec_data[30]}
    {u_clamp_vec.g_bit[31].u_and u_core/vec_data[31]}
    {u_clamp_vec.g_bit[32].u_and u_core/vec_valid}
    {u_clamp_vec.g_bit[33].u_and u_core/vec_last}
    {u_clamp_status.g_bit[0].u_and u_core/sts_busy}
    {u_clamp_status.g_bit[1].u_and u_core/sts_err[0]}
    {u_clamp_status.g_bit[2].u_and u_core/sts_err[1]}
    {u_clamp_status.g_bit[3].u_and u_core/sts_err[2]}
    {u_clamp_scan.g_bit[0].u_and u_core/scan_out[0]}
    {u_clamp_scan.g_bit[1].u_and u_core/scan_out[1]}
    {u_clamp_scan.g_bit[2].u_and u_core/scan_out[2]}
    {u_clamp_scan.g_bit[3].u_and u_core/scan_out[3]}
    {u_clamp_scan.g_bit[4].u_and u_core/scan_out[4]}
    {u_clamp_scan.g_bit[5].u_and u_core/scan_out[5]}
    {u_clamp_scan.g_bit[6].u_and u_core/scan_out[6]}
    {u_clamp_scan.g_bit[7].u_and u_core/scan_out[7]}
  }
use_interface_cell iso_me_cells -domain PD_ME -strategy iso_me_outputs -lib_cells {sg13g2_and2_1 sg13g2_and2_2}
