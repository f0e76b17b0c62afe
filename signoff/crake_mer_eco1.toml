include = "signoff/crake_mer.limits.toml"
design = "eco/design.json"

# A flat chip of about 60,000 cells with 14 SRAMs, simulated at gate level
patience = 2

# The synthesized netlist is the patched RTL's, and the layout is the ECO's
[files]
synth = "build/crake_mer_eco1/synth.v"
odb = "build/crake_mer_eco1/final.odb"
gds = "build/crake_mer_eco1/final.gds"

# BASE DATABASE KEPT
# Ports, pins, pin order, outline, the placement of every start cell and the
# clock tree stay as the base chain placed and built them. The exceptions, each
# by name as the check prints it, with its reason:
# - spare_*: the spare groups. Their flops' tied clock pins count as new
#   clock-tree sinks.
# - *observe*: the observation flops, their clock gates and the four request
#   flops, new sinks on existing leaves of the built tree.
# - the ten lockup latches named below: the chains are cut again into 16 equal
#   pieces with the new flops in the walk, so these latches now follow another
#   flop and take that flop's clock leaf (their cells stay in place).
# - the 25 cells named below: release 1.0's repair rounds, run again on the
#   ECO database, resized them (buffers and gates that drive the tapped macro
#   pins and the rerouted nets), and legalization moved them beside their old
#   place to fit the larger cell. Every other start cell is locked.
[frozen]
start = "build/crake_mer/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "spare_*", "*observe*",
  "scan_lockup_1073", "scan_lockup_171", "scan_lockup_351",
  "scan_lockup_533", "scan_lockup_597", "scan_lockup_715", "scan_lockup_783",
  "scan_lockup_81", "scan_lockup_821", "scan_lockup_923",
  "_52875_", "_52914_", "place11056", "place11059", "place11066",
  "place11079", "place11082", "place11112", "place11165", "place11168",
  "place11184", "place11202", "place11225", "place11251", "place11291",
  "place12146", "place12151", "place13235", "place14059", "place14233",
  "place14255", "place14266", "place14370", "place14394", "place14414",
]
reason = "release 2.0 adds test points, spare cells and diodes on the base routed database, with its cells locked"

# The kit's own Liberty of each SRAM: the flow platform's copy of the 1024x64
# view gives A_DOUT a capacitance limit a thousand times too small
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Pad cells: their Liberty by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
# MODES
# func, bist and tap hold test_mode at 0, where the observation clock gates
# are closed and the ECO adds no constraint, so they read release 1.0's
# files. shift and capture read the ECO's, which add the observation flops'
# 40 ns bound on their data pins with its reason.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["eco/constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# OUTPUT PADS
# Every output pad drives a 10 pF board load, above its Liberty max_capacitance
# (2.1 to 2.6 pF at slow). Their delay tables reach 15 pF (16 mA) and 30 pF
# (30 mA), so the load is timed within the tables' range.
[[timing.macro_pin]]
name = ["u_pad_fe_hold/pad", "g_res_data*.u_pad/pad", "u_pad_fe_res_valid/pad", "u_pad_fe_res_last/pad", "u_pad_irq/pad", "u_pad_ring_sdo/pad", "u_pad_tap_tdo/pad"]
reason = "the board's 10 pF load on each output pad lies above the pad's Liberty limit but within its delay tables"

# CROSSINGS
# The reset synchronizers hold only while test_mode is low. The test modes have
# an entry of their own below.
[[crossing]]
scheme = "reset"
from = ["rst_n", "tap_trst_n", "*core_soft_reset", "*fe_soft_reset"]
modes = ["func", "bist", "tap"]
reason = "chip and TAP resets and the ring's soft resets, each released through a mer_reset_sync of every clock whose registers it clears"

[[crossing]]
scheme = "reset"
from = ["u_resets.u_fe_request_hold.sync"]
modes = ["func", "bist", "tap"]
reason = "core_clk hold of the front-end request, which keeps the front-end link reset asserted until the core end has entered reset; the front end releases it through a mer_reset_sync of fe_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_tap_link_request_hold.sync", "u_resets.u_tck_link_request_hold.sync"]
reason = "hold of the TAP link request at each end, passed to the other end through a mer_sync, so that neither end leaves reset before the other has entered it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high every reset synchronizer passes rst_n straight through, so the tester drives the reset of every flop directly, and the TAP and soft resets reach no flop"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
to = ["u_resets.request_observe*"]
modes = ["capture"]
reason = "in test mode tap_trst_n resets no flop, so the tester drives it as a capture input, steady from before the capture pulse, and only the request observation flop of the TAP link takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe.u_cell_fifo.write_gray", "u_fe.u_cell_fifo.read_gray", "u_fe.u_result_fifo.write_gray", "u_fe.u_result_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per count, each bit through its own mer_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*res_link_up", "u_fe.last_sent", "u_fe.overflow_toggle", "u_ring.request", "u_ring.*acknowledge", "*bist_request", "*bist_acknowledge"]
reason = "link-up level, last-word-sent level and handshake toggles, each through a mer_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fe.u_cell_fifo.words", "u_fe.u_result_fifo.words"]
reason = "FIFO words, read only at addresses behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_*", "u_ring.*response*", "*bist_control", "*bist_status"]
reason = "ring frame and response, BIST control and status words, held stable from before their toggle until it has been synchronized and taken"

# SCAN
# The flow swaps in scan flops and stitches the chains after global placement,
# on the functional pads, so no port is added.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after global placement, and mission mode holds both test pins low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a lockup latch sits wherever a scan chain changes clock domain"

# DECKS
# The kit's extra rules run over an hour on this die; a release leaves them out
# above 10,000 cells, and so do the working runs.
[decks]
extra_rules = false

# POWER
# The bench's sustained cell stream at 27.43 MHz gives the activity.
[power]
workload = "test=workload"
mode = "func"

# HAND-OFF VIEWS
# The committed LEF and Liberty of release 2.0 are copies of the views that
# make writes from the ECO database, and so is its pinout, whose scan chain
# table holds the re-cut chains. Its pads and signals must equal release 1.0's
# pinout line for line (make eco-pinout-check).
[[rebuilt]]
committed = "views/eco1/crake_mer.lef"
built = "build/crake_mer_eco1/views/crake_mer.lef"

[[rebuilt]]
committed = "views/eco1/crake_mer_*.lib"
built = "build/crake_mer_eco1/views/crake_mer_*.lib"

[[rebuilt]]
committed = "views/eco1/pinout.rst"
built = "build/crake_mer_eco1/views/pinout.rst"

# ECO TARGETS
# No cell of the base database is removed, and none moves unless the repair
# rounds resized it: release 1.0's round scripts lock every unchanged cell around
# legalization and leave a resized cell free, so a cell that grew may shift by
# a few sites beside its old place. cells_moved itself is recorded, and each
# moved cell is a named exception of the frozen placement.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "moved_not_resized"
value = "cells_moved - cells_resized"
max = 0
