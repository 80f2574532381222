# Settings of the top's ECO: the released top's, and the ECO's own cells

source flow/settings/lbt_top.tcl
set sdc_file constraints/lbt_top.sdc

# Result stream under a core reset
set eco_announce_register {u_core_reset.rst_announce$_DFF_P_}
set eco_buffer_cell BUFx2_ASAP7_75t_L
set eco_gate_cell AND2x2_ASAP7_75t_SL
set eco_fill_window 3.0
