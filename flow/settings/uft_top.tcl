# ----------------------------------------------------------------------------
# uft_top.tcl : layout settings of the shared top
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- design
set DESIGN_NAME          uft_top
set PLATFORM_DIR         $::env(FLOW_HOME)/platforms/asap7
set VT_FLAVOURS          {R L SL}
set MACRO_LEFS           "$PLATFORM_DIR/lef/fakeram_256x64.lef"
set MACRO_LIBS           "$PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib"
set BLOCK_LEFS           "$::env(BUILD_ROOT)/uft_group/uft_group.lef"
set BLOCK_LIBS           "$::env(BUILD_ROOT)/uft_group/uft_group_@CORNER@.lib"

# ---------------------------------------------------------------- floorplan
set FLOORPLAN_STYLE      groups
set GROUP_MASTER         uft_group
set GROUP_COUNT          4
set GROUP_CHANNEL_UM     10.0
# The result banks stand upright in a west column of 50 um, stacked from
# the north edge down with their pins facing west, so that the column's
# south end and the lane west of them stay free for the command logic, the
# read-back wires and the west pins. In the strip, their 42 um under the
# groups' pin rows had set the strip at 72 um and the aspect at 2.62.
set WEST_COLUMN_UM       50.0
set SOUTH_STRIP_UM       50.0
set EAST_MARGIN_UM       0.0
set NORTH_MARGIN_UM      0.0
set DIE_ASPECT           {2.85 3.15}
set RESULT_MASTER        fakeram_256x64
set RESULT_BANKS         4
set RESULT_PLACE         west
set RESULT_COLUMN_ORIENT R0
set RESULT_CHANNEL_UM    8.0
set RESULT_GAP_UM        2.0
set RESULT_LIFT_UM       2.0
set MACRO_HALO_UM        1.0
set BLOCK_EDGES          "uft_group $::env(BUILD_ROOT)/uft_group/uft_group_edges.tcl"
set MACRO_EVEN_ORIENT    MY
set MACRO_ODD_ORIENT     R0
set TAP_DISTANCE_UM      25
set TAP_ROW_MIN_UM       14.0

# The age interval, which all four groups read, stands under the middle of
# the group row. Beside the command logic, which the banks' CPU port pulls
# west, it was 400 um from the easternmost group and missed setup.
set BROADCAST_REGISTERS  {u_command.age_interval*}
set BROADCAST_REGION_UM  {60.0 20.0}

# ---------------------------------------------------------------- pins
set PIN_PLAN             {south key_ res_ lrn_ west clk rst_n hclk ahb_ irq scan_en test_mode scan_in scan_out}
# The pin groups stand under the groups, and so the hash, as in a die with
# a 25 um column.
set PIN_CENTRES          {key_ 0.44 res_ 0.575 lrn_ 0.807}
set PIN_LAYERS_V         {M5 M3}
set PIN_LAYERS_H         {M4 M6}
set PIN_PITCH_UM         0.432
set PIN_CORNER_UM        2.0

# ---------------------------------------------------------------- grid
set MIN_ROUTING_LAYER    M2
set MAX_ROUTING_LAYER    M7
set SUPPLY_PIN_LAYER     M9
set GRID_RAILS           {M1 M2}
# M8 runs in narrow straps every 5.4 um, so that the strip's M5 straps and the
# groups' M7 straps reach the mesh within 2.7 um, and so that the M6 landing
# of each M5-to-M8 stack stays under the 640 nm height that M6 allows. The via
# arrays keep their cuts 80 nm apart for the 45 nm cut spacing of the deck.
set GRID_STRAPS          {M5 0.120 5.4 0.300  M7 0.544 10.8 2.0  M8 0.600 5.4 1.0  M9 1.600 40.0 10.0}
set GRID_CONNECTS        {M1 M2 -  M2 M5 -  M5 M8 {-cut_pitch {0.08 0.08}}  M7 M8 {-cut_pitch {0.08 0.08}}
                          M8 M9 {-cut_pitch 0.114}}
set GRID_MACROS          {uft_group M6 M7 {-cut_pitch {0.08 0.08}}  fakeram_256x64 M4 M5 -}
set EXTRA_LAYER_RC       {M8 8.4e-3 M9 8.9e-3}

# ---------------------------------------------------------------- scan
set SCAN_CHAINS          {clk 3 hclk 1}
set SCAN_FIRST_PORT      16
set SYNC_PATTERNS        {u_sync_ u_reset_sync}
set SCAN_BAND_UM         5.4

# ---------------------------------------------------------------- placement
set PLACE_DENSITY        0.35
set SCAN_ENABLE_FANOUT   24
set SCAN_ENABLE_BUFFER   BUFx4_ASAP7_75t_R
set SPARE_NEAR           {}
set SPARE_TIE            TIELOx1_ASAP7_75t_R
set SPARE_CELLS          {}

# ---------------------------------------------------------------- clock tree
# The tree balances the groups' clock pins to their own insertion delay,
# which the groups' timing views carry. SLVT tree cells without data-path
# timing: the RVT tree reached the registers after 845 ps at SS and spread
# 99 ps, the timing-driven SLVT tree 85 ps, this one 37 ps (R21).
set REPAIR_CORNERS       {SS TT FF}
set SPEF_CORNERS         {SS TT FF}
set CTS_WIRE_LAYER       M5
set CTS_BUFFERS          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set CTS_ROOT_BUFFER      BUFx12_ASAP7_75t_SL
set CTS_NO_TIMING        1
set CTS_CLUSTER_SIZE     24
set CTS_CLUSTER_DIAMETER 40
# Clock nets keep to plain width and spacing, because the south strip is the
# only room for horizontal wires and its tracks are all needed.
set CTS_NDR              none
set SRAM_MASTERS         fakeram_256x64
set SRAM_CLOCK_PIN       clk
set SRAM_CLOCK_LEAD      10
set SRAM_CLOCK_BUFFER    BUFx4_ASAP7_75t_SL
set SRAM_BUFFER_PS       20
set SRAM_TAP_PS_PER_UM   0.2
set SRAM_TAP_TRIES       16
# The banks take their clock at the arrival of their own registers in the
# strip, at SS and FF alike. Where every tree net near the column comes
# late, a bank gets a branch of its own from an earlier net: repeaters to
# the column, then delay cells of slow and fast thresholds, whose delays
# grow by different ratios from FF to SS, mixed to the registers' ratio.
# A tap or branch loads the tree net that it hangs on. Direct taps up to
# 200 um from their net, and branches whose first wire ran 60 um, made the
# registers below those nets in the west strip 40 ps late on the estimates
# and up to 97 ps once routed (R24). So a direct tap stands within 30 um of
# its net, and a branch starts with a repeater at its source.
set SRAM_TAP_LEAVES      own
set SRAM_TAP_PASSES      2
set SRAM_TAP_TOLERANCE   8
set SRAM_TAP_REACH_UM    30
set SRAM_BRANCH_REACH_UM 300
set SRAM_BRANCH_SOURCES  4
set SRAM_BRANCH_ROUNDS   4
set SRAM_BRANCH_SPACING_UM 60
set SRAM_BRANCH_REPEATER BUFx12_ASAP7_75t_SL
set SRAM_BRANCH_ISOLATE  1
set SRAM_BRANCH_PS_PER_UM {0.8 0.5}
set SRAM_DELAY_STAGES    40
set SRAM_DELAY_CELLS     {HB4xp67_ASAP7_75t_R 20  HB4xp67_ASAP7_75t_SL 24  BUFx2_ASAP7_75t_R 4  BUFx2_ASAP7_75t_SL 4}

# ---------------------------------------------------------------- repair
# Hold is repaired once, on global routes, with delay cells allowed: after
# the tree, setup repair on global routes took out 2,640 buffers and
# resized 16,816 cells, and 2,308 more hold cells followed (R20).
set SETUP_MARGIN         10
set HOLD_AT_CTS          0
set HOLD_MARGIN          15
set HOLD_CELLS           {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set SLEW_MARGIN          10
set CAP_MARGIN           10
set CASE_HOLDS           {scan_en 0 test_mode 0}
set PORT_BUFFER          BUFx4f_ASAP7_75t_SL
set PORT_BUFFER_SKIP     {clk hclk scan_en test_mode}

# ---------------------------------------------------------------- routing
set CLOCK_LAYERS         M4-M7
# With a quarter of each layer held back, 15,500 gcell edges of the strip
# overflowed. Without it 155 did, all on one detour, so the global route
# is allowed to end congested and the detailed router is left to close it.
set ROUTE_ADJUSTMENTS    {M2-M7 0.0}
set ROUTE_OVERFLOW       1
set ROUTE_END_ITERATION  24
# Hold buffers beyond what SS and FF need, each measured alone, come off
# the paths that miss setup on the routed top (flow/hold_trim.tcl). Sign-off
# took as the port budgets' reference a register up to 64 ps later than the
# one that the flow's extraction gives, and the input ports' paths then read
# that much slower there, so the setup target is 100 ps.
set TRIM_SETUP_TARGET    100
set TRIM_HOLD_MARGIN     20
# Port registers whose clock leaf stands more than 25 ps from the mean of
# their clock's port registers move one buffer up, onto the feed of a leaf
# within 40 um, so that the wire added to that net stays short. With a
# reach of 250 um, two registers by the column joined a net 235 um away and
# made its other leaves 40 ps late (R24).
set PORT_SKEW_TARGET     25
set PORT_SKEW_REACH_UM   40
set PORT_SKEW_NET_MOST   4
set PORT_SKEW_SKIP       {clk hclk scan_en test_mode rst_n}
# Ends still under HOLD_FIX_MARGIN on the extracted routes get delay cells
# from the routed database on (flow/hold_fix.tcl). Repaired on global routes
# with 15 ps, some ends of the routed top kept only 0 to 4 ps; setup at SS
# keeps the 40 ps that the targets ask, with 10 ps for the wires to come.
set HOLD_FIX_METHOD       repair
set HOLD_FIX_MARGIN       10
set HOLD_FIX_SETUP_MARGIN 50
set FILL_CELLS           {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# ---------------------------------------------------------------- bumps
# Each rail has a bump every 40 um, modelled as the points of its own M9
# straps under a 16 um pad.
set BUMP_PITCH_UM        40.0
set BUMP_PAD_UM          16.0
set BUMP_POINT_STEP_UM   4.0

# ---------------------------------------------------------------- pictures
set PICTURE_WIDTH        4000
