# FLOORPLAN
# The band height comes from routing. Global routes of the first layouts
# carry about 3,200 wires across the cuts at the middle of the band, where
# the crossbar's four buses meet its own wiring, and a link or free-list
# macro closes M2 and M4 over 28 to 34 um of the height.
set site asap7sc7p5t
set core_margin 2.16
set width_step 1.728
set height_step 4.32
set partition_channel 8.64       ;# between partitions, under the 12 um limit
set partition_side_gap 8.64      ;# west of the first and east of the last
set band_height 138.24
set south_strip_height 4.32      ;# rows for the south port buffers, under the partitions

# MACROS
set macro_halo 2.0
set band_macro_gap 12.96         ;# between the top edge of the band and its macros
set pin_escape_height 12.96      ;# lowest rows of the band, kept free of cells
set pin_escape_margin 2.0        ;# closed strip beyond the crossbar pins on each side
set band_macro_channel 10.8      ;# between facing link or free-list macros
set macro_track_offset 0.006     ;# east of an M5 track

# PINS
set port_buffer_cell BUFx4_ASAP7_75t_R
set west_buffer_depth 10.8       ;# strip at the west edge for the buffers of the partitions' scan ports
set east_register_depth 21.6     ;# strip at the east edge for the descriptor and pointer return registers
set east_registers {east_desc_* u_writer.g_destination*.u_free_list.return1_*}
set south_layer M5
set side_layer M4
set pin_length 0.5
set side_min_pitch 0.096
set pin_edge_margin 4.0

# GRID
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m8_strap_width 2.0            ;# the layer's widest
set m8_strap_spacing 1.0
set m8_strap_pitch 6.0
set m9_strap_width 3.0
set m9_strap_spacing 1.0
set m9_strap_pitch 8.0            ;# two straps of each rail under every 16 um pad
set partition_m7_strap_pitch 5.4  ;# over the partitions, clear of the band's crossbar columns
set register_file_m5_strap_pitch 0.54
set register_file_m7_strap_pitch 2.7

# SCAN
set scan_chain_count 4              ;# the partitions' chains pass the band on their own ports
set scan_band_height 4.32        ;# sixteen rows a band of the serpentine

# PLACEMENT
# The legs between the partitions' north pins and the middle of the band,
# and the wires to the side ports, run up to 650 um on the upper layers.
set long_net_layers M4-M7
set long_net_block_pins {xbo_* xbi_* sch_* lnk_* reg_* bist_* rst_n enable}
set long_net_ports {desc* fptr* axi_* rst_n ctl_rst_n}
set tap_distance 25
set place_density 0.62
set min_layer M2
set max_layer M7

# CLOCK TREE
set clock_insertion_target 650    ;# every register, slow corner
set clock_insertion_limit 710
set sram_clock_lead 50
set sram_group_span 20            ;# facing macros share one clock driver
set sram_branch_estimate 100      ;# the two buffers from a branch of the tree to a group
set sram_branch_reach 80
set clock_trunk_layers {M6 M7}
set clock_repeater_distance 220
set control_trunk_offset 6.0      ;# ctl_clk's copy of the trunk runs this far north of it, out and back
set branch_offset 6.0             ;# the band's copy of a partition branch runs this far south of the trunk
set band_port_registers {east_*}  ;# the east port registers hang on the east node
set clock_pad_length 120          ;# wire pads, one trunk repeater a line
set clock_pad_row 20.0            ;# north of the trunk
set clock_wire_pad_estimate 42    ;# ps a wire pad, routed, slow corner
# Fast over slow corner delay on the routed top of 39ac9cf: leaf tree,
# BUFx2 SLVT pad and a 129 um trunk stage.
set clock_tree_ratio 0.645
set clock_pad_ratio 0.58
set clock_wire_ratio 0.76
set clock_trunk_growth 0.15       ;# ps a micron of trunk that routing adds to the placement estimate
set clock_trunk_cell BUFx24_ASAP7_75t_SL
set clock_tap_cell BUFx12f_ASAP7_75t_SL
set clock_drop_cell BUFx24_ASAP7_75t_SL
set clock_file_cell BUFx16f_ASAP7_75t_SL
set clock_branch_cell BUFx4f_ASAP7_75t_SL
set clock_pad_cell BUFx4f_ASAP7_75t_SL    ;# the tree's own flavour, so pads follow the corner as its cells do
set clock_pad_estimate 18
set clock_trim_cell BUFx2_ASAP7_75t_SL
set clock_trim_estimate 24
set clock_tree_cells {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# ROUTING
# The global router counts the tracks as they are. Its own estimate of what
# detailed routing can fill is what the floorplan was judged by, and a cut of
# 5% only moved a few gcell edges over the reduced count without freeing
# the crowded places.
set global_route_adjustment 0.0

# Hold is repaired after the tree and again on extracted wires, not on
# global routes: there the clock trunk reads up to 250 ps later at the
# partitions than after the tree, and hold repair on those figures put in
# 7,000 buffers.
set global_route_repairs {design setup}

# The scan inputs are held at 0 in func mode, so their hold is repaired in
# a read of shift mode.
set input_hold_margins {shift scan_in* 40}   ;# as the partition's, for the gap between estimates and extraction

# The scan inputs are held by case analysis in func mode, the mode that
# the flow repairs for setup, yet they run up to 1,100 um along the band to the
# partitions' chains. Their nets are repaired as well.
set repair_case_ports 1
set case_port_buffers {scan_in*}
