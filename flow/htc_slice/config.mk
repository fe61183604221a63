# -----------------------------------------------------------------------------
# config.mk  Slice partition flow settings
# -----------------------------------------------------------------------------
include $(PROJECT_ROOT)/flow/common.mk

# SLVT is read so that the clock tree can use it, and the Makefile puts it
# on the slice's dont-use list, so synthesis and repair never place it
export ASAP7_USE_VT = RVT LVT SLVT

# Design
export DESIGN_NAME     = htc_slice
export DESIGN_NICKNAME = htc_slice
export VERILOG_FILES   = $(SLICE_RTL)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/htc_slice.sdc

# Synthesis
# Each bank keeps its own module, so that its read data leaves it as one
# 128-bit word. Flat, ABC merged the staging bypass of distant banks into
# the read crossbar's gates, and about 1,000 nets crossed every bank.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_ROOT)/flow/htc_slice/synth.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 100000000

# The kit's adder map builds counts and compares from HAxp5 and FAx1, cells
# that DONT_USE bars everywhere else for their weak drive. The staging shift
# compare of every bank was such a chain, 632 ps short before repair.
export ADDER_MAP_FILE =

# Banks
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# Outline
# The width is the one set for the slice without scan: banks and their
# halos, plus the logic at 50% of the columns beside them,
#   12 x 16.72 + 14 x 2 + 2 x 8,097 / 84.24 = 420.88 um (7,795 sites)
# Scan flops raised the cell area at global placement to 10,413 um2, 64%
# of those columns, so the core grows north-south only, by rows that run
# the full width above the banks along the command edge. At 360 rows
# (97.20 um) the rows left beside and above the banks and their halos are
#   420.93 x 97.20 - (12 x 16.72 + 14 x 2) x (84.00 + 2) = 21,251 um2
# and the scanned slice takes 49% of them. A 2.16 um margin puts the core
# on both the row and the M4 pitch.
export DIE_AREA  = 0 0 425.25 101.52
export CORE_AREA = 2.16 2.16 423.09 99.36

# Floorplan, pins, banks, grid
export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/htc_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/htc_slice/macros.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/htc_slice/pdn.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export MAX_ROUTING_LAYER   = M6

# The banks stand on the south edge of the core, so only their north side
# and the sides take a halo
export MACRO_PLACE_HALO    = 2 2

# Placement
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/htc_slice/place.tcl
export HTC_BANK_HALO        = $(MACRO_ROWS_HALO_X)
# The output stage's control registers behind wb_ready are placed in a box
# of this side, this far inside the core's east edge, centred on the pin
# (flow/htc_slice/place.tcl)
export HTC_READY_BOX_UM      = 8
export HTC_READY_BOX_EDGE_UM = 2
export PLACE_DENSITY        = 0.60

# Flops of this fanout or more get x4 drive before the resize step's
# buffering (flow/htc_slice/resize.tcl). On the globally placed slice of
# c1d645b that sizes 403 flops, and the step then adds 6,597 buffers where
# it added 9,508, so the slice comes out of it with 166 um2 less
export PRE_RESIZE_TCL       = $(PROJECT_ROOT)/flow/htc_slice/resize.tcl
export HTC_FLOP_SIZE_FANOUT = 16

# The congestion left is the traffic over the banks, on M6 alone, which
# inflating cells in the columns cannot move, so the routability loop
# never reached its target and only cost time.
export GPL_ROUTABILITY_DRIVEN = 0

# Placement is not timing-driven. With scan flops, three timing-driven
# placements diverged in the cells outside the bank regions near an
# overflow of 0.25 (HPWL from 0.5 to 5 m), one of them with the scan-enable
# setup left out of the flow's constraints.
export GPL_TIMING_DRIVEN = 0


# Cells outside the bank regions may have to travel past a bank to the
# next free strip, 27 to 35 um; the stock limit is 500 sites (27 um)
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 100}
export PRE_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/htc_slice/legalize.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/htc_slice/place_repair.tcl

# Corners
# Repair sees setup at SS and hold at FF in one session. The banks have a
# typical view only, which serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
# Repair waits for the tree, so that the port budgets can count from the
# registers' mean clock arrival (flow/lib/post_cts.tcl).
export HTC_SDC_FILE           = $(SDC_FILE)
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/htc_slice/clock.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/lib/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R

# The slice builds its own tree in clock.tcl (flow/htc_slice/clock_tree.tcl)
# and leaves no net to the tree builder. Its H-trees put four to six
# BUFx24 levels above the clock gates and three below them, and reached the
# registers at 569 to 620 ps at SS on the placement (clock wires as M5).
# Every leaf group has at most 40 registers within 35 um (half perimeter):
# on the routed slice of acf3c84 every leaf net within 35 um had at most
# 41.6 ps of clock slew at TT, and the wider ones up to 142.8 ps against
# 60 ps. Two cuts in halves along the strip, taps of up to 24 gates within
# 100 um, and the root at the pin with a repeater halfway along each of its
# two branches came out ahead of one cut in four, three cuts, smaller taps,
# smaller leaves and other root places on trial trees of three placements
# (runs/2026-12-26-slice-tree.rst).
# Leaves hold at most 24 registers, and a group over that is cut into the
# fewest parts that meet it: six leaves of 21 or 22 for a 128-bit entry and
# of 22 or 23 for a bank staging entry's 136. At 34 registers (959e220) the
# routed slice reached 62.3 ps of clock slew at TT against 60. At 32 the
# leaves of the arrival and fill buffers' entries, columns about 10 um wide
# and 22 um tall among the other entries' leaves, were routed on M2 and M3
# through the columns' crowd: on the routed slice of 98f8848's RTL one of
# them reached 72.0 ps at TT in sign-off, and at its global route 12 leaves
# of 27 or 32 registers read 54 to 83 ps at TT while their drivers' own
# slew was 13 to 22 ps, so the wire's resistance sets it.
export HTC_TREE_LEAF_SINKS    = 24
export HTC_TREE_LEAF_SPAN_UM  = 35
export HTC_TREE_LEAF_BUFFER   = BUFx24_ASAP7_75t_SL
export HTC_TREE_GATE_BUFFER   = BUFx4_ASAP7_75t_SL
export HTC_TREE_GATE_MASTER   = ICGx1_ASAP7_75t_SL
export HTC_TREE_TAP           = 24 100 BUFx24_ASAP7_75t_SL
export HTC_TREE_SPLITS        = {2 BUFx24_ASAP7_75t_SL} {2 BUFx24_ASAP7_75t_SL}
export HTC_TREE_ROOT          = BUFx24_ASAP7_75t_SL
export HTC_TREE_ROOT_TO_PIN   = 1 1
export HTC_TREE_ROOT_REPEATER = BUFx24_ASAP7_75t_SL

# Tree cells of these masters are centred on a supply via stack pair with
# another pair on each side within their row. Placed at their loads' centre,
# the taps over a bank were legalized into the last sites of a row beside it,
# past the rail's last via stack, and had the worst static drop of the
# routed slice (runs/2026-12-26-slice-ir.rst).
export HTC_TREE_ON_STACKS     = BUFx24_ASAP7_75t_SL

# The gate copies share the test enable, 604 pins. Left to repair, it ended
# on nets of up to 85 pins over 50 by 84 um, and on the routed slice of
# 191a180 the six of 40 to 85 pins read 1.3 to 2.0 times the slew of their
# placement estimate, up to 346 ps at SS against 320, where those of at
# most 30 pins stayed at 243 ps or less. The test enable is therefore
# rebuilt as a tree (flow/htc_slice/test_enable.tcl): leaves of {pins
# span_um master} and taps of {leaves span_um master}. The taps hang on
# the gate of test_mode and scan_en, and the repair in the same hook
# buffers that net.
export HTC_TEST_ENABLE_LEAF   = 16 70 BUFx2_ASAP7_75t_R
export HTC_TEST_ENABLE_TAP    = 8 150 BUFx4_ASAP7_75t_R

# The trim delays branches that arrive more than the tolerance ahead of
# the latest sink. On the tree builder's own tree a tolerance of 40 ps took
# 1,682 buffers and moved the latest sink from 626 to 686 ps, and 50 took
# 326 buffers and kept it.
export HTC_CLOCK_TRIM_PS      = 50

# Repair after the tree works through the worst
# tenth of the failing endpoints. At all of them it took about a second for
# each of the 5,917 endpoints that the tree left failing.
export TNS_END_PERCENT        = 10

# Slew is repaired to 20% under the Liberty limit of 320 ps. On the routed
# slice of runs/2026-12-26-slice-tree.rst, 113 pins on 11 nets were over
# the limit by up to 43 ps, each net 77 to 117 um long or an x1 driver on
# 32 loads, which the global route's repair had passed on its estimate.
export SLEW_MARGIN = 20

# Hold is repaired 10 ps past zero, because a block's hold read 4 to 6 ps
# worse in the top's flat timing than alone
export HOLD_SLACK_MARGIN = 10

# Setup is repaired 25 ps past zero: the routed slice of e98f651 read
# -11.6 ps at its global route and -35.8 ps in sign-off on the extracted
# wires, the worst paths running from a bank's read select into the output
# FIFO's data word
export SETUP_SLACK_MARGIN = 25

# Routing
# The global route's own repair pass runs on the routes' parasitics at the
# slow and fast corners: on the slice routed without it (whole sign-off of
# acf3c84) hold failed by 32.8 ps at FF, 155 pins failed slew at SS, and
# setup failed by 236.5 ps, none of which the repair after the tree saw.
export PRE_GLOBAL_ROUTE_TCL    = $(PROJECT_ROOT)/flow/htc_slice/route.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# Overflow left after the rounds goes to the detailed router, which has the
# capacity that the adjustments above hold back
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose

# Post-route ECO
# The repair round after detailed routing (make slice-eco) works through
# every failing setup endpoint. A hold endpoint that it leaves gets a delay
# cell only where its setup slack has this much room for one.
export HTC_ECO_TNS_END_PERCENT     = 100
export HTC_ECO_HOLD_SETUP_ROOM_PS  = 60
# Setup repair may swap the cells of a failing path to SLVT, which needs no
# new route. The port paths from wb_ready (840 ps budget) were the last
# misses on the routed slice of 212abf5's RTL, and sizing alone left 11 ps.
export HTC_ECO_SLVT                = 1

# Scan
# Flops become scan flops after the floorplan; chains are stitched by
# location after global placement, whose own hook then runs from there.
# HTC_SCAN = 0 builds the slice without scan.
HTC_SCAN ?= 1
ifeq ($(HTC_SCAN),1)
export POST_FLOORPLAN_TCL    = $(PROJECT_ROOT)/flow/lib/scan_replace.tcl
export HTC_SCAN_PLACE_TCL   := $(POST_GLOBAL_PLACE_TCL)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/scan_stitch.tcl
export HTC_SCAN_MAX_LENGTH   = 600
endif
# 1 lets the round buffer nets too (design repair, setup buffering and gate
# cloning); at 0 setup repair keeps every routed net (flow/lib/eco_timing.tcl)
export HTC_ECO_BUFFERS             = 0
