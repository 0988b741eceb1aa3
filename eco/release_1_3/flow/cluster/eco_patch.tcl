# release 1.3: COUNT_FREEZE on the spare cells of the release 1.2 top
# Each entry moves one pin of a spare or start cell onto a net; a net that starts with eco_ is new. The functions
# are written with the nets they read, in the polarities that the layout holds: QN pins carry the complement of
# their register, net8152 is the inverted core reset, net6011 the core reset, net2776 the inverted access strobe,
# net5871 the miss of the LANE_DISABLE address, _16698_ the lane disables' write-or-reset select and _06211_ the
# inverted bit 8 of the command.

set eco_freeze spare_control0_flop_1

set eco_connections {
    {spare_control0_flop_1 D eco_freeze_next}
    {spare_control0_flop_1 QN eco_freeze_n}

    {spare_control0_nor2_1 A net8152}
    {spare_control0_nor2_1 B _06211_}
    {spare_control0_nor2_1 Y eco_freeze_load}
    {spare_control0_nand2_1 A _16698_}
    {spare_control0_nand2_1 B eco_freeze_load}
    {spare_control0_nand2_1 Y eco_freeze_keep}
    {spare_control0_oai21_1 A1 _16698_}
    {spare_control0_oai21_1 A2 eco_freeze_n}
    {spare_control0_oai21_1 B eco_freeze_keep}
    {spare_control0_oai21_1 Y eco_freeze_next}

    {spare_control0_or2_1 A net2776}
    {spare_control0_or2_1 B net5871}
    {spare_control0_or2_1 Y eco_read_miss}
    {spare_control0_nor2_2 A eco_freeze_n}
    {spare_control0_nor2_2 B eco_read_miss}
    {spare_control0_nor2_2 Y eco_read_freeze}
    {spare_control1_or2_1 A _16629_}
    {spare_control1_or2_1 B eco_read_freeze}
    {spare_control1_or2_1 Y eco_read_8}
    {{u_control_registers.read_data\[8\]$_DFFE_PP_} D eco_read_8}

    {spare_control0_inv_1 A eco_freeze_n}
    {spare_control0_inv_1 Y eco_freeze}
    {spare_control0_nand2_2 A eco_freeze}
    {spare_control0_nand2_2 B net6011}
    {spare_control0_nand2_2 Y eco_count_open}

    {spare_control0_and2_1 A _10584_}
    {spare_control0_and2_1 B eco_count_open}
    {spare_control0_and2_1 Y eco_result_enable}
    {u_control_registers.u_result_count_gate.u_icg ENA eco_result_enable}

    {spare_control0_nand2_3 A _10788_}
    {spare_control0_nand2_3 B eco_count_open}
    {spare_control0_nand2_3 Y eco_stall_enable_n}
    {spare_control0_inv_2 A eco_stall_enable_n}
    {spare_control0_inv_2 Y eco_stall_enable}
    {u_control_registers.u_stall_count_gate.u_icg ENA eco_stall_enable}

    {spare_control0_buf4_1 A eco_count_open}
    {spare_control0_buf4_1 Y eco_count_open_far}
    {spare_result1_and2_1 A _10602_}
    {spare_result1_and2_1 B eco_count_open_far}
    {spare_result1_and2_1 Y eco_op_enable}
    {load_slew10206 A eco_op_enable}
}

# The operation counter's enable is cut near the queue end of its long wire, where the wire still runs on M4 and
# below; nearer the counter it climbs to M6. The freeze reaches it over 130 um of M2 to M4 through a buffer, which
# the NAND alone drove too slowly (427 ps against the 320 ps limit at SS).

# scan: the freeze register joins the chain between these two registers of the access clock's leaf, whose clock
# and scan enable it takes
set eco_scan_before {u_control_registers.read_data\[19\]$_DFFE_PP_}
set eco_scan_after {u_control_registers.read_data\[15\]$_DFFE_PP_}
