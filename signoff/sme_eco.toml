include = "signoff/sme.limits.toml"
design = "eco/design.json"

# The 1.067 GHz part: release 1.2's design with the engine-idle mend, the frozen RTL and bench with the patches of
# eco/ applied in the copy that make writes, synthesized and laid out again at 937.5 ps in its own build folder (make
# part-1067-eco).
[files]
synth = "build/g1067/synth/sme.v"
def = "build/g1067/eco/sme.def"
gds = "build/g1067/eco/sme.gds"

# SLOT OF THE 1.067 GHZ PART
# The part is a new layout of the same block, so only what the chip sees of the slot is held to release 1.1's final
# layout, whose die, pins and supply mesh release 1.2 kept.
[frozen]
start = "build/eco/sme.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the part fills release 1.2's slot: the chip floorplan, the pins and the supply mesh on M8 and M9 stay as releases 1.1 and 1.2 have them, and the cells, the clock tree and the signal wires are laid out anew with the engine-idle mend"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sme_shift.sdc"]

# SRAM MACROS
# The kit's fakeregfile model has other ports than its LEF and Liberty, and 64x256 comes with an empty stub.
[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into eight chains after global placement; the RTL ties scan_out low and reads no scan_in"

# CROSSINGS: REGISTER HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.reg_req", "u_ahb.reg_tag"]
reason = "request and its sequence tag from the AHB slave into clk, each through a two-flop sme_sync in sme_regs"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_ack", "u_regs.reg_ack_tag"]
reason = "acknowledge and its echoed tag back into hclk, each through a two-flop sme_sync in sme_ahb, which the fabric reset no longer clears"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.reg_addr", "u_ahb.reg_write", "u_ahb.reg_wdata"]
reason = "held without reset, loaded only while the request and the synchronised acknowledge are low, and held until the acknowledge; the core reads them only once the synchronised request is up"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata"]
reason = "held by the core before it raises the acknowledge; the slave takes it only on a synchronised acknowledge with its own tag"

# CROSSINGS: RESET STATUS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ready"]
reason = "core reset status into hclk through sme_sync, so that the slave answers ERROR while the core is in reset"

# CROSSINGS: CORE RESET
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan modes test_mode takes the reset synchroniser out of the path, so rst_n reaches the core flops directly and is held inactive while shifting"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["*.u_gate.u_icg"]
modes = ["func"]
reason = "the core reset holds every clock gate open so that gated flops see it; it takes rst_n straight from the pin only when test_mode is high, and in this mode, with test_mode held at 0, it comes from the last flop of sme_reset_sync, asserts and releases on clk, and its path into the gate's enable is timed like any clk path"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_queue.ready_q", "u_queue.evt_instr", "u_queue.skid_count*", "u_queue.skid_write", "u_regs.reg_rdata[0]"]
modes = ["func"]
reason = "these flops read disp_ready or disp_idle, whose gate takes rst_n straight from the pin only when test_mode is high; in this mode test_mode is held at 0, the gate comes from the last flop of sme_reset_sync, and the path is an ordinary timed clk path"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "clears the first two flops of sme_reset_sync at once; three more clk flops resolve it, so the core reset and the gate of the handshake outputs assert and release on clk"

# FAULTS
# Each breaks a rule that a review finding rests on, and the bench run named must catch it. The patches apply to
# the frozen RTL, from which make writes the patched copy again.
[[fault]]
patch = "tests/cases/fault_idle_skid.patch"
build = "make eco-sources"
fails = "bench:run/test=chains"

[[fault]]
patch = "tests/cases/fault_reset_async_gate.patch"
build = "make eco-sources"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/fault_read_data_reset.patch"
build = "make eco-sources"
fails = "bench:run/test=handshake"

# HANDSHAKE ACROSS A FABRIC RESET
# The fix held in part: the request survives the fabric reset, but the next access loads its fields at once. The
# white-box monitor of the handshake cases must see a load under a live request.
[[fault]]
name = "hold_request_load_ungated"
build = "make eco-sources && patch -d build/patched -p1 < tests/cases/fault_hold_req_ungated.patch"
command = "make eco-case-fields"
says = "held fields loaded"

# The fix without its third part: the fabric reset still clears the acknowledge synchronizers, so a transfer taken
# right after it loads under an acknowledge that is still up in the core.
[[fault]]
name = "acknowledge_synchronizers_reset"
build = "make eco-sources && patch -d build/patched -p1 < tests/cases/fault_ack_sync_reset.patch"
command = "make eco-case-fields"
says = "held fields loaded"

# Release 1.1's planted early request, on the fix: the slave raises the request without waiting for the
# acknowledge of the last access to fall. A stale acknowledge reaches the slave in the request's wait only after a
# core reset of a cycle or two has let the core perform an access that the slave ended with ERROR, so the fixed
# bench cases never see it. The random probe reaches it at a 2.5 ns clk, and its four-phase rule must fail.
[[fault]]
name = "request_raised_under_acknowledge"
build = "make eco-sources && patch -d build/patched -p1 < tests/cases/eco_mutant_reg_req_early.patch"
command = "make eco-four-phase"
says = "request raised under acknowledge"

# Survivor 95 of the release draw of release 1.2: the request no longer holds itself, so a fabric reset drops it as
# in release 1.1. The main bench runs at 0.9375 ns, where that does no harm; at 10 ns the next access loads under the
# request that the core's synchronizer still holds, and the monitor must see it.
[[fault]]
name = "request_without_hold"
build = "make eco-sources && patch -d build/patched -p1 < tests/cases/eco_mutant_reg_req_hold.patch"
command = "make eco-case-fields"
says = "held fields loaded"

# MUTANT SURVIVORS
# Mutants that the sign-off draws left standing in release 1.1. They cannot be seen at the ports, or only after
# 65,536 events of one counter, so the white-box check of the clock gates, the macro layout and the counters must
# fail on each.

[[fault]]
patch = "tests/cases/mutant_accum_gate_open.patch"
build = "make eco-sources"
command = "make whitebox DESIGN_JSON=eco/design.json"
says = "open while its unit is idle"

[[fault]]
patch = "tests/cases/mutant_row_gate_open.patch"
build = "make eco-sources"
command = "make whitebox DESIGN_JSON=eco/design.json"
says = "open while its unit is idle"

[[fault]]
patch = "tests/cases/mutant_tile_count_bit2.patch"
build = "make eco-sources"
command = "make whitebox DESIGN_JSON=eco/design.json"
says = "tile rows not at their stated place"

[[fault]]
patch = "tests/cases/mutant_tile_count_bit3.patch"
build = "make eco-sources"
command = "make whitebox DESIGN_JSON=eco/design.json"
says = "tile rows not at their stated place"

[[fault]]
patch = "tests/cases/mutant_staging_address_bit3.patch"
build = "make eco-sources"
command = "make whitebox DESIGN_JSON=eco/design.json"
says = "tile rows not at their stated place"

[[fault]]
patch = "tests/cases/mutant_accum_row_bit0.patch"
build = "make eco-sources"
command = "make whitebox DESIGN_JSON=eco/design.json"
says = "accumulator rows not at their stated place"

[[fault]]
patch = "tests/cases/mutant_word_gate_open.patch"
build = "make eco-sources"
command = "make whitebox DESIGN_JSON=eco/design.json"
says = "open while its unit is idle"

[[fault]]
patch = "tests/cases/mutant_credit_count_carry.patch"
build = "make eco-sources"
command = "make whitebox DESIGN_JSON=eco/design.json"
says = "counters off their event count"

[[fault]]
patch = "tests/cases/mutant_credit_count_bit8.patch"
build = "make eco-sources"
command = "make whitebox DESIGN_JSON=eco/design.json"
says = "counters off their event count"

# POWER
[power]
workload = "test=workload"

# PORTS THAT NO GATE READS
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "AHB-Lite fields that the slave ignores: only word transfers are taken, BUSY is answered like IDLE, and each beat of a burst stands alone"

[[allow]]
what = "unread_input"
names = ["disp_instr[49]", "disp_instr[50]", "disp_instr[51]", "disp_instr[52]", "disp_instr[53]", "disp_instr[54]", "disp_instr[55]", "disp_instr[56]", "disp_instr[57]", "disp_instr[58]", "disp_instr[59]", "disp_instr[60]", "disp_instr[61]", "disp_instr[62]", "disp_instr[63]"]
reason = "reserved instruction bits, which the dispatcher keeps at zero and the engine ignores"
