include = "signoff/lyttelton_amo.limits.toml"
design = "designs/lyttelton_amo.json"
# the top holds eight routed banks, about 400,000 cells flat: every tool gets three times its time
patience = 3

[vars]
bank_views = "build/amo_bank/views_final"

[files]
synth = "build/lyttelton_amo/results/asap7/lyttelton_amo/base/1_2_yosys.v"
odb = "build/lyttelton_amo/results/asap7/lyttelton_amo/base/6_final.odb"
gds = "build/lyttelton_amo/results/asap7/lyttelton_amo/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0, "amo_bank/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches sixteen chains through the top's scan flops, the banks' chains and lockup latches after global placement; with scan_en low every bank ignores its scan_in, which the RTL ties low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches (DLLx1) on every bank scan output, so that a chain keeps half a cycle of hold margin where it leaves a bank"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "amo_bank"
lef = "build/amo_bank/results/asap7/amo_bank/base/amo_bank.lef"
gds = "build/amo_bank/results/asap7/amo_bank/base/6_final.gds"
lib = { slow = "$bank_views/amo_bank_slow.lib", fast = "$bank_views/amo_bank_fast.lib", typical = "$bank_views/amo_bank_typ.lib" }

[[mode]]
name = "func"
sdc = ["flow/lyttelton_amo/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lyttelton_amo/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and each enters a two-stage synchronizer on core_clk, whose output drives the synchronous resets of its domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan shift the synchronizer flops take their scan inputs and the tester holds both reset pins inactive"
