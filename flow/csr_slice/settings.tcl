# csr_slice settings

# Floorplan
set site asap7sc7p5t
set core_util 0.63
set row_step 2.16
set width_step 1.728
set macro_grid 0.432
# Channel rows of 14.04 um between the 0.216 um macro halos, since shorter
# rows beside a macro get no taps.
set bank_pin_channel 14.472
set strip_least 17.0
set macro_halo {0.216 0.54}
set pointer_gap 1.152

# Pins, south to north on the east edge
set pin_layers {M4 M6}
set pin_step 0.192
set pin_groups {
    8.0   {in_valid in_ready in_data* in_last}
    60.0  {evt_nonzero* evt_bank_stall*}
    63.0  {cfg_threshold*}
    92.5  {clk}
    93.0  {rst_n}
    95.0  {scan_en test_mode scan_in* scan_out*}
    110.0 {req_valid req_ready req_desc*}
    125.0 {out_valid out_ready out_data*}
}

# Power grid
set rail_width 0.018
# M5 straps carry the channel rows' current up to 21 um from the nearest M6 feed
# in the bank rows, so they are wider than M6 straps.
set m5_width 0.312
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set bank_m5_width 0.408
set bank_m5_pitch 2.16
set feed_points {0.25 0.75}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set route_adjustment 0.25

# Fill
# Each flavour needs its own fillers, since the flavours differ in implant.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# Scan
set scan_chains 8

# Spare cells
# Each group holds the small fixes' cells, RVT kinds that the netlists
# already use, one scan flop of the design's type and both tie levels. Groups
# stand so that every placed cell lies within the reach of one, Manhattan.
set spare_cells {
    {tiehi TIEHIx1_ASAP7_75t_R}
    {inv_0 INVx2_ASAP7_75t_R}
    {inv_1 INVx2_ASAP7_75t_R}
    {nand2_0 NAND2x1_ASAP7_75t_R}
    {nand2_1 NAND2x1_ASAP7_75t_R}
    {nor2_0 NOR2x1_ASAP7_75t_R}
    {nor2_1 NOR2x1_ASAP7_75t_R}
    {aoi22 AOI22x1_ASAP7_75t_R}
    {oai22 OAI22x1_ASAP7_75t_R}
    {xor2 XOR2x1_ASAP7_75t_R}
    {buf BUFx8_ASAP7_75t_R}
    {flop SDFHx1_ASAP7_75t_R}
    {tielo TIELOx1_ASAP7_75t_R}
}
set spare_reach 20.0
set spare_port_keepout 4.0

# Placement
set place_density 0.70
set port_buffer BUFx4_ASAP7_75t_R
# Placement repair aims at zero slack. Aimed at 20 ps, it gave a clock tree
# about 30 ps later, and the top's clock balance rests on the slice's insertion.
set place_setup_margin 0

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 30
# The tree's cells may stand up to 120 um apart, since its wires run on M5.
# With the builder's own spacing, release 1.5's placement took a seventh
# level, which put the registers about 25 ps later and widened the view's
# register window by 10 ps. At 120 um it builds six, as in release 1.4.
set cts_buffer_distance 120
# Setup repair from the tree on aims 20 ps past zero, because the paths from
# the SRAMs rest on a typical-only timing view.
set setup_margin 20
set hold_margin 10

# Power recovery
# Recovery aims 5 ps past the setup margin, since the repair after the reroute
# would otherwise buy back with buffers what the swaps gave away.
set recover_setup_margin 25
