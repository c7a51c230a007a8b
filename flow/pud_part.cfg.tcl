set design pud_part
set sdc_file flow/pud_part.sdc
set block_lefs {}
set block_libs {}
set cell_estimate 26000

# synthesis
set black_boxes {}
set abc_delay_ps 750
set max_slvt_pct 32

# floorplan: the outline is frozen, and the utilization that it gives is reported against the target
set die_size {97.524 146.340}
set target_utilization 0.53
set aspect_ratio 1.5
set core_margin 1.08

# macros, by master and by a name fragment of the instance; columns count from the outer edge
set macro_columns {
    outer {profile fft pilot}
    inner {bank0 bank1}
}
set macro_masters {fakeram7_256x32 fakeregfile_32x46}
set inner_column_offset 30.0
set macro_halo_pins 3.0
set macro_halo_side 1.5
set macro_gap_min 3.0

# pins, north to south on the spine edge; bus bits from the highest index down
set pin_order {
    pt_floor pt_valid pt_energy pt_im pt_re scan_out
    clk
    rst_n scan_en scan_in in_valid in_kind in_last in_data
}
set clock_port clk
set pin_layers {M4 M6}
set pin_corner_keepout 2.0

# power grid
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set macro_strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5}

# placement and routing layers
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set place_density 0.65
set repair_setup_margin 15.0

# scan chains, each through a band of flops in lanes of about this height (um)
set scan_lane_height 2.7

# clock tree, and the corners that timing repair works at (margin in ps)
set repair_corners {SS FF}
set clock_wire_layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
set repair_hold_margin 25

# routing, and fill in every flavour, since a gap takes the filler of the cells beside it
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set fill_cells {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
