# csr_indexer flow settings

# Floorplan
# The die is 1.1 times as wide as it is high, and the spine takes what the
# two slice columns leave of that width.
set aspect_ratio 1.1
set channel_south 20.0
set channel_middle 12.0
set channel_north 12.0
set slice_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# Four rows between core and die keep the edge rails and their vias inside the die.
set die_margin 1.08

# Slices sit on the common pitch of the M4 and M6 tracks, so that their edge
# pins land on the top's tracks in both orientations.
set slice_grid 0.192

# Pins
set edge_bus_span 130.0
set edge_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set test_pin_pitch 0.5
set test_pin_gap 4.0
set corner_margin 1.0

# Power grid
# The slices draw most of the current through their M6 pins, so M7 pairs stand
# every 1.8 um and M8 and M9 take the widest straps that the rules allow.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.288 spacing 0.096 pitch 1.8 offset 2.0}
set m8_strap {width 2.0 spacing 1.2 pitch 6.4 offset 1.0}
set m9_strap {width 2.0 spacing 1.2 pitch 6.4 offset 1.0}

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
set spare_reach 30.0
set spare_port_keepout 4.0
set spare_trunk_keepout 4.0

# Placement
set place_density 0.5
set port_buffer_cell BUFx4_ASAP7_75t_R
set routing_layers M2-M7
set clock_layers M4-M7

# Clock tree
# The trunk and its taps are LVT, under a rule of double width and spacing,
# which the router lays on M6 and M7. A trunk buffer stands every 130 um at most,
# because one stage fewer brought the far slices' pins under the top tree's 270 ps.
# The delay cells are SLVT, whose delay changes less between the corners, which
# keeps the cell-heavy south bands nearer the wire-heavy north ones at FF. RVT
# delay cells at the band heads moved the bands apart at FF by some 10 ps,
# which the request inputs' hold lost in the top's sign-off.
set trunk_cell BUFx16f_ASAP7_75t_L
set clock_tap_cell BUFx12f_ASAP7_75t_L
set clock_delay_cell BUFx4_ASAP7_75t_SL
set clock_band_delay_cell BUFx4_ASAP7_75t_SL
set clock_trim_cells {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_SL}
set trunk_step 130.0
set spine_branches 4
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 25

# Clock arrival aims, at the slow corner with the late derate
# The aims hold at the placement estimate. The router adds more along the
# trunk: 8 ps more at the far pair's pins than at the near pair's, and from
# 9 ps at the south spine band to 27 ps at the north one. The near tap and each
# band are aimed so that all of them land together.
# The neighbours clock their registers at 646 ps, and every sink must stay at
# or below that insertion, so the tree stands as late as that limit allows.
# The far slices' latest register lands about 15 ps after its aim on the
# routed pair, so its aim of 629 ps puts it some 2 ps under the limit. The
# AXI registers' latest sink lands about 40 ps after the aim of their mean,
# whose 722 ps keeps it some 3 ps under the divided clock's 765 ps.
# The two middle bands hold the stations that face the slices. They land 6 ps
# earlier than the slices' mean, so that they capture from a slice earlier
# and launch into one earlier, which the slices' port budgets favour.
set clock_slice_latest 629
set clock_south_bias 8
set clock_band_offsets {10 -4 -4 -8}
set clock_axi_target 722

# Repair margins
# Sign-off reads hold at the fast corner about 10 ps below this flow, which
# loads both corners in one session, so repair keeps 15 ps in hand. Setup at
# the request register's inputs read 11 ps worse in sign-off than here, so
# repair keeps 24 ps of setup in hand as well.
set hold_margin 15
set setup_margin 24

# Hold repair cells
# The kit's longest delay cells give about 40 ps of hold a cell at the fast
# corner, where a BUFx2 gives 18, for a third of its switching energy. The
# first pass of each general hold repair takes them alone, keeping half of the
# setup margin in hand, because they are slow at the slow corner. A second
# pass with buffers mends what is left, as every other repair does.
set hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_barred {BUF*_ASAP7_75t_*}
set hold_setup_margin 12

# Hold padding at the slices' outputs, to the slices' own hold budget
# The slice's mean register is taken at the fast corner's late pin arrival
# and the middle of the view's register window, which read 9 ps earlier than
# flat timing's late arrival of that register on a release 1.4 trial, so
# 7 ps of it is added back.
set slice_hold_budget_margin 15
set slice_reference_offset 7
set slice_hold_pad_cell HB1xp67_ASAP7_75t_R
set slice_hold_pad_limit 3

# Hold padding at the request and ready inputs
# SLVT cells change about 15% less in delay between the corners than RVT ones,
# so each ps of hold padding at the fast corner costs less setup at the slow one.
set window_ports {req_valid req_desc[*] out_ready[*]}
set window_port_buffer BUFx4_ASAP7_75t_SL
set window_pad_cell BUFx2_ASAP7_75t_SL
set window_depth 8
set window_pad_limit 12

# The padding aims at no hold margin, because it is placed on the global
# routes and came out 5 to 10 ps higher once routed, and the final stage can
# slow a pad down but cannot take one out. Each ps of hold over the need costs
# about 2 ps of setup at SS, and these inputs keep only some 15 to 35 ps of
# setup plus twice their hold once the neighbours' clock counts.
set window_hold_target 0

# Hold ECO at the input ports, on the routed wires
set eco_hold_target 8
set eco_setup_floor 8
# The window balance keeps each register's hold this much above its setup.
# Flat timing takes its reference register from every register of both
# levels, which the tree clocks some 9 ps before the top's own mean, so it
# reads the port inputs' hold about that much lower than this flow.
set window_hold_lead 8
# Input ports under this setup slack in the flow take faster cells where their
# hold allows. Sign-off read the ingest and scan inputs 1 to 4 ps below the
# flow in release 1.6's first build.
set eco_setup_target 20
# The ECO walks up to twelve cells from each port, which reaches the padding
# behind the gather ready inputs' logic.
set eco_depth 12
# A slice input is sped up when its spine path comes this close to the pin's
# budget, since flat timing reads it a few ps later than the top's own. The
# top counts from its own registers' mean, which in release 1.5 stands 3 ps
# after the slices' mean, and flat timing also loads the spine's last driver
# with the slice's own wire. Two slice inputs that the top read 16 to 23 ps
# inside their budgets kept only 3.8 and 10.3 ps in flat timing.
set port_budget_margin 25
# The routing stage aims this much further, for what detailed routing adds.
set route_budget_allowance 5
# Drivers of pins whose slew comes within this many ps of the kit's 320 ps
# limit take a faster flavour.
set slew_eco_limit 290

# Routing
# The kit's quarter of every layer is held back, as in its own flow.
set route_adjustment 0.25

# Fill
# Each flavour needs its own fillers, since the flavours differ in implant.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
