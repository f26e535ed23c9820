# FLOORPLAN
set site asap7sc7p5t
set utilization 0.62             ;# cells, taps and macros over the core
set core_margin 2.16
set width_step 1.728             ;# common step of the site, M5 and M6 tracks
set height_step 4.32             ;# common step of the rows, M5 and M6 tracks

# MACROS
# The bank macros face each other in pairs across a channel that holds the
# 534 pins of both and the vertical wires of the row above. Backs abut at two
# halos, since the macros have no pins there.
set macro_halo 2.0
set bank_channel 12.96
set bank_back_gap 4.0
set bank_row_gap 4.32
set write_strip 38.88            ;# write buffers and ECC encoder north of the banks
set read_strip 25.92             ;# read mux and ECC decode south of the banks
set gather_channel 16.2
set west_column_min 48.0

# PINS
set pin_layer M5
set pin_length 0.5
set pin_min_pitch 0.096          ;# two M5 tracks
set pin_edge_margin 2.0
set clock_gap 4.0                ;# keeps signal pins clear of the clock pin
set reset_region_size 10.8       ;# square at the rst_n pin that holds the units' reset registers
set status_pin_pitch 0.48        ;# link ports, spread over the read path's output register
set status_region_depth 21.6     ;# register block under the register and BIST pins

# GRID
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set channel_max_rows 16.0        ;# widest row span between two macros that gets straps at both ends
# The channel straps are drawn once the cells stand. In the floorplan they
# changed the placement, and the tree on that placement came out 16 ps
# slower at the tree stage.
set grid_after_placement 1
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set register_file_m5_strap_pitch 1.08   ;# a gather register file draws about 12 mW on 234 um2

# SCAN
set scan_chain_count 8
set scan_band_height 2.16        ;# eight rows a band of the serpentine

# PLACEMENT
set tap_distance 25
set place_density 0.68
set min_layer M2
set max_layer M6

# CLOCK TREE
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_min_layer M5
set clock_max_layer M6
set clock_sink_slew 60           ;# ps at register clock pins, slow corner

# REPAIR
# Hold margins of some inputs (mode, ports, ps), repaired on placement
# estimates. Sign-off read 7 ps less wire delay than the flow on the MAC
# words' 80 um from their pins. The repair stops where their setup binds.
# The scan inputs are timed in shift mode only, and their first registers
# read up to 30 ps apart between placement estimates and extraction.
set input_hold_margins {
  func mac_* 25
  shift scan_in* 40
}
# The repair on extracted wires keeps 12 ps of hold in hand. Sign-off's
# extraction read the late registers' clocks about 8 ps later against the
# mean arrival than the flow's, and flat timing reads hold inside a block
# 4 to 6 ps worse than the block alone.
set routed_hold_margin 12
set held_port_buffers {lnk_rsp_* egr_req_* mac_*}   ;# ports whose buffers the repairs removed
