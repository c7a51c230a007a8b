set design pud_top
set sdc_file flow/pud_top.sdc
set block_lefs [list build/pud_part/views/pud_part.lef]
proc block_views {corner} {
    return [list build/pud_part/views/pud_part_$corner.lib]
}
set block_libs [block_views $corner]
set cell_estimate 15000

# synthesis
set black_boxes {pud_part}
set abc_delay_ps 750
set max_slvt_pct 32

# floorplan, from the partition's outline and the top's own cell area
set block_master pud_part
set spine_utilization 0.60
set spine_width_min 20.0
set row_channel 4.0
set south_margin 8.0
set core_margin 1.08
set block_halo 2.16

# partitions, as placed about the spine
set partitions {
    u_part0 {north west R0}
    u_part1 {north east MY}
    u_part2 {south west R0}
    u_part3 {south east MY}
}

# pins on the south edge, west to east; bus bits in the direction given
set pin_order {
    {scan_in down} {dm_data down} dm_last dm_valid dm_ready dm_error
    clk
    rst_n llr_ready llr_valid llr_last {llr_data up} scan_en {scan_out up}
}
set clock_port clk
set pin_layers {M5 M7}
set pin_pitch 0.5

# scan chains leave this partition for the top's own flops
set scan_last_block u_part3

# power grid
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0}
set strap_m8 {-width 1.8 -spacing 1.0 -pitch 10.8 -offset 4.0}
set strap_m9 {-width 1.8 -spacing 1.0 -pitch 10.8 -offset 4.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# placement and routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set place_density 0.70
set repair_setup_margin 10.0

# clock tree, and the corners that timing repair works at (margins in ps)
set repair_corners {SS FF}
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 20
set clock_max_wire 40
set clock_balance_tolerance 10.0
set clock_balance_buffers 40
set repair_hold_margin 25
set repair_slew_margin 20
set port_skew_target 12.0
set port_skew_rounds 3
set spine_skew_target 10.0
set spine_skew_rounds 3

# closing on the routed top: partition inputs slower than this (ps, at SS) get a stronger driver or a buffer
set partition_pin_slew 60.0
set partition_pin_buffer BUFx4f_ASAP7_75t_R
set partition_pin_buffer_offset 3.0

# routing and fill
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL}

# the SoC's supply bumps, as feed points on the M9 straps (um); the partition power is an estimate
set bump_layer M9
set bump_pitch 43.2
set bump_pad 16.0
set bump_point_step 2.0
set supply_volts 0.63
set partition_power_mw 30.0
