include = "signoff/dfe_900.limits.toml"
design = "eco/dfe_900b_eco2.json"

[files]
synth = "build/dfe_900b_eco2/synth/dfe.v"
def = "build/dfe_900b_eco2/pd/6_final.def"
gds = "build/dfe_900b_eco2/pd/6_final.gds"

# revision B's layout, whose place in the SoC the ECO takes
[frozen]
start = "build/dfe_900b/pd/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "ECO 2 of revision B, laid out again from its synthesis on the revision's floorplan because the write path's mend changes the cones of over 3,600 registers: the same ports, pins, pin orders and outline, with its own netlist, placement and grid"

[[mode]]
name = "func"
sdc = ["constraints/dfe_900_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dfe_900_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_900_shift.sdc"]

# the outline frozen with the RTL (die 407.16 x 101.79 um, derived in the specification)
[[goal]]
figure = "die_width_um"
min = 407.15
max = 407.17

[[goal]]
figure = "die_height_um"
min = 101.78
max = 101.80

# the ECO's own targets
[[goal]]
figure = "bench_max_alarm_cycles"
max = 6

[[goal]]
figure = "bench_max_bist_cycles"
max = 3000

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# the SoC releases the fabric reset on hclk, so it takes the AHB-Lite budget
[[timing.port]]
name = "hresetn"
modes = ["func", "mbist"]
input_ns = [0.0, 1.1]

# inputs that no function needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are handled alike, so only bit 1, which says that a transfer is requested, is read"

[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "every legal write is two beats and an illegal write's beat count comes from awlen, so the last flag carries nothing that the block uses"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable field above bit 13, so the upper write-data bits are not stored"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the core reset is asserted asynchronously; it reaches the two-flop reset synchronizer and the gates that hold the handshake outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_ahb_regs.u_cdc.u_fabric_reset_sync.meta"]
reason = "the fabric reset reaches the core only through a two-flop synchronizer, which holds the core end of the register crossing in reset; in the fabric domain it is an ordinary input timed on hclk"

# the register crossing between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_cdc.request", "u_ahb_regs.u_cdc.ack"]
reason = "request and acknowledge of the four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stable"]
reason = "the synchronized core reset enters the fabric domain through a two-flop synchronizer, which holds the fabric end of the crossing in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_cdc.held_addr", "u_ahb_regs.u_cdc.held_wdata", "u_ahb_regs.u_cdc.held_write"]
reason = "address, write data and write flag are held from the request until the acknowledge, and the core loads them only when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_cdc.response_data", "u_ahb_regs.u_cdc.response_error"]
reason = "read data and error are held from the acknowledge until the request falls, and the fabric end loads them only when its synchronized acknowledge rises"

# pin orders that the router and the back end match, and the abstract, written from the routed layout
[[rebuilt]]
committed = "views/dfe_*_pins.txt"
built = "build/dfe_900b_eco2/views/dfe_*_pins.txt"

[[rebuilt]]
committed = "views/dfe.lef"
built = "build/dfe_900b_eco2/views/dfe.lef"

# safety mechanisms, each disabled by a deliberate bug; the revision's bugs on files that the
# ECO patches are carried over to its copies (make eco2-faults)
[[fault]]
patch = "eco/faults/dfe_900b_eco2/lockstep_dynamic_compare.patch"
fails = "bench:run/test=lockstep"

[[fault]]
patch = "eco/faults/dfe_900b_eco2/lockstep_static_compare.patch"
fails = "bench:run/test=lockstep"

[[fault]]
patch = "tests/faults/read_correction.patch"
fails = "bench:run/test=ecc"

[[fault]]
patch = "eco/faults/dfe_900b_eco2/merge_poison.patch"
fails = "bench:run/test=ecc"

[[fault]]
patch = "eco/faults/dfe_900b_eco2/merge_buffer_correction.patch"
fails = "bench:run/test=ecc"

[[fault]]
patch = "tests/faults/mbist_compare.patch"
fails = "bench:run/test=mbist"

# no port reaches these, so the four-state lockstep self-test plants what they must catch
[[fault]]
patch = "eco/faults/dfe_900b_eco2/eco1_self_test.patch"
command = "make eco2-lockstep-selftest"
says = "FAIL comparator self-test"

[[fault]]
patch = "eco/faults/dfe_900b_eco2/eco1_end_count.patch"
command = "make eco2-lockstep-selftest"
says = "FAIL pattern end count"

[[fault]]
patch = "eco/faults/dfe_900b_eco2/eco1_delay_parity.patch"
command = "make eco2-lockstep-selftest"
says = "FAIL delay-line parity"

[[fault]]
patch = "eco/faults/dfe_900b_eco2/eco1_dynamic_flip.patch"
command = "make eco2-lockstep-selftest"
says = "FAIL dynamic stage"

# the static positions are flipped ahead of their compare, so a lost flip fails the BIST
[[fault]]
patch = "eco/faults/dfe_900b_eco2/static_flip.patch"
fails = "bench:run/test=mbist"

# the quiet phase's steps and the run flag, each lost by a deliberate bug
[[fault]]
patch = "eco/faults/dfe_900b_eco2/eco2_self_test_off.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "eco/faults/dfe_900b_eco2/eco2_insert_flight.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "eco/faults/dfe_900b_eco2/eco2_flag_alone.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "eco/faults/dfe_900b_eco2/eco2_polarity.patch"
fails = "bench:run/test=mbist"

# with the line registers held in block 0 every check still passes, so the self-test
# bench plants a window term of block 6 that only the stepping reaches
[[fault]]
patch = "eco/faults/dfe_900b_eco2/eco2_block_stepping.patch"
command = "make eco2-lockstep-selftest"
says = "FAIL block stepping"
